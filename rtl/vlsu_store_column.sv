module vlsu_store_column #(
  parameter int UPPER_BANK = 0,
  parameter int LOWER_BANK = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   bank_hash,

  input  logic [12:0]  row_base,
  input  logic [12:0]  row_stride,
  input  logic [3:0]   row_lane_count,
  input  logic [2:0]   row_number,
  input  logic         row_valid,
  input  logic [511:0] row_data,

  input  logic         fill_valid,
  input  logic [63:0]  fill_upper_word,
  input  logic [63:0]  fill_lower_word,

  output logic [7:0]   st_upper_valid,
  output logic [7:0]   st_lower_valid,
  output logic [2:0]   st_row,
  output logic [511:0] st_data
);

  // The row's fields are taken every cycle, a cycle ahead of its data, and
  // are read only in the cycle after a transfer.
  logic [12:0]  base;
  logic [12:0]  stride;
  logic [3:0]   lane_count;
  logic [2:0]   row;
  logic [103:0] lane_offset;
  logic [63:0]  matrix;

  always_ff @(posedge clk) begin
    base <= row_base;
    stride <= row_stride;
    lane_count <= row_lane_count;
    row <= row_number;
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_offset[13*l +: 13] = 13'(l) * stride;
    end
  end

  vlsu_row_banks u_row_banks (
    .row_base    (base),
    .lane_offset (lane_offset),
    .lane_count  (lane_count),
    .bank_hash   (bank_hash),
    .matrix      (matrix)
  );

  // a fill word travels on the lane of its own bank
  logic [511:0] next_data;

  always_comb begin
    next_data = row_data;
    if (fill_valid) begin
      next_data[64*UPPER_BANK +: 64] = fill_upper_word;
      next_data[64*LOWER_BANK +: 64] = fill_lower_word;
    end
  end

  logic data_clock;

  vlsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (row_valid | fill_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    st_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_upper_valid <= 8'd0;
      st_lower_valid <= 8'd0;
    end else if (fill_valid) begin
      st_upper_valid <= 8'd1 << UPPER_BANK;
      st_lower_valid <= 8'd1 << LOWER_BANK;
    end else if (row_valid) begin
      st_upper_valid <= matrix[8*UPPER_BANK +: 8];
      st_lower_valid <= matrix[8*LOWER_BANK +: 8];
    end else begin
      st_upper_valid <= 8'd0;
      st_lower_valid <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      st_row <= row;
    end
  end

endmodule
