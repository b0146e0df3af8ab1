module vlsu_dma_port #(
  parameter int RETURN_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_accept,
  input  logic [9:0]   dma_fill_line,
  input  logic [511:0] dma_fill_data,
  input  logic         drain_accept,
  input  logic [9:0]   dma_drain_line,
  input  logic [7:0]   bank_hash,

  output logic         fill_valid,
  output logic [511:0] fill_words,

  input  logic         line_arrives,
  input  logic [511:0] ld_data,

  output logic         drain_room,
  output logic         dma_return_valid,
  input  logic         dma_return_ready,
  output logic [511:0] dma_return_data,
  output logic         idle
);

  // fill input register
  logic         fill_clock;
  logic [511:0] fill_data;
  logic [2:0]   fill_xor;

  vlsu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= dma_fill_data;
  end

  // word w of line n lies in bank w ^ c
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_xor <= dma_fill_line[2:0] ^ (bank_hash[dma_fill_line[9:7]] ? dma_fill_line[5:3] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_accept;
    end
  end

  // each bank's own word, sent to that bank's column only
  logic [2:0] fill_source [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_source[b] = 3'(b) ^ fill_xor;
      fill_words[64*b +: 64] = fill_data[64*fill_source[b] +: 64];
    end
  end

  // c of every drain in flight, in acceptance order
  localparam int POINTER = $clog2(RETURN_DEPTH);

  logic [2:0]         drain_xor [RETURN_DEPTH];
  logic [POINTER-1:0] drain_write;
  logic [POINTER-1:0] drain_read;

  always_ff @(posedge clk) begin
    if (drain_accept) begin
      drain_xor[drain_write] <= dma_drain_line[2:0] ^ (bank_hash[dma_drain_line[9:7]] ? dma_drain_line[5:3] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_write <= '0;
      drain_read <= '0;
    end else begin
      if (drain_accept) begin
        drain_write <= (drain_write == POINTER'(RETURN_DEPTH - 1)) ? '0 : drain_write + 1'b1;
      end
      if (line_arrives) begin
        drain_read <= (drain_read == POINTER'(RETURN_DEPTH - 1)) ? '0 : drain_read + 1'b1;
      end
    end
  end

  // A drain line comes straight from the banks into a register at the east end
  // of the spine, in bank order, and word w is taken from bank w ^ c on the way
  // to the return queue.
  logic         capture_clock;
  logic         capture_valid;
  logic [511:0] capture_data;
  logic [2:0]   capture_xor;
  logic [2:0]   capture_bank [8];
  logic [511:0] captured_line;

  vlsu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (line_arrives),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= ld_data;
  end

  always_ff @(posedge clk) begin
    if (line_arrives) begin
      capture_xor <= drain_xor[drain_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= line_arrives;
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      capture_bank[w] = 3'(w) ^ capture_xor;
      captured_line[64*w +: 64] = capture_data[64*capture_bank[w] +: 64];
    end
  end

  // return queue, credited at acceptance
  logic [3:0] credits_used;

  assign drain_room = credits_used < 4'(RETURN_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + {3'd0, drain_accept} - {3'd0, dma_return_valid & dma_return_ready};
    end
  end

  vlsu_output_queue #(
    .WIDTH (512),
    .DEPTH (RETURN_DEPTH)
  ) u_return_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (capture_valid),
    .push_data (captured_line),
    .out_valid (dma_return_valid),
    .out_ready (dma_return_ready),
    .out_data  (dma_return_data)
  );

  assign idle = credits_used == 4'd0;

endmodule
