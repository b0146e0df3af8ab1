module vlsu_store_column #(
  parameter int UPPER_BANK = 0,
  parameter int LOWER_BANK = 4
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [511:0] row_data,

  input  logic         fill_valid,
  input  logic [63:0]  fill_upper_word,
  input  logic [63:0]  fill_lower_word,

  output logic [511:0] st_data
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

endmodule
