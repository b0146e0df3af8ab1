module vlsu_store_intake #(
  parameter int STORE_QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_enable,
  input  logic         scan_en,

  input  logic         rf_st_valid,
  output logic         rf_st_ready,
  input  logic [511:0] rf_st_data,

  input  logic         store_accept,
  input  logic [6:0]   op_length,
  input  logic         fill_accept,
  input  logic         fill_valid,
  input  logic [511:0] fill_words,
  input  logic [3:0]   entries_released,

  output logic         st_push,
  output logic [511:0] st_push_data,
  output logic [4:0]   entry_next,
  output logic         fill_room,
  output logic         rows_owed_any,
  output logic         row_ready,
  output logic         idle
);

  // The accepts and the rows on rf_st arrive late in the cycle, so an accepted
  // store or fill is held for one cycle in the pending registers before it
  // enters the counts, and the readies look at both.
  logic       pending_store;
  logic       pending_fill;
  logic [3:0] pending_step;
  logic [3:0] op_rows;
  logic       transfer;

  // a length of 0 is 64
  assign op_rows = 4'(6'(op_length - 7'd1) >> 3) + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_store <= 1'b0;
      pending_fill <= 1'b0;
      pending_step <= 4'd0;
    end else begin
      pending_store <= store_accept;
      pending_fill <= fill_accept;
      if (store_accept) begin
        pending_step <= op_rows;
      end else begin
        pending_step <= {3'd0, fill_accept};
      end
    end
  end

  // rows owed to accepted stores
  logic [6:0] rows_owed;
  logic [6:0] owed_count;
  logic       owed;

  assign owed_count = rows_owed + (pending_store ? {3'd0, pending_step} : 7'd0);
  assign owed = (rows_owed != 7'd0) | pending_store;
  assign rows_owed_any = owed;

  logic [6:0] rows_owed_next;

  assign rows_owed_next = transfer ? owed_count - 7'd1 : owed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_owed <= 7'd0;
    end else begin
      rows_owed <= rows_owed_next;
    end
  end

  // Entries are handed out in acceptance order, one a row and one a fill line,
  // and every lane buffer takes one entry for each, so one pointer serves all.
  logic [4:0] entry_base;
  logic [5:0] entry_sum;

  assign entry_sum = {1'b0, entry_base} + {2'd0, pending_step};
  assign entry_next = (entry_sum >= 6'(STORE_QUEUE_DEPTH)) ? 5'(entry_sum - 6'(STORE_QUEUE_DEPTH)) : entry_sum[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_base <= 5'd0;
    end else begin
      entry_base <= entry_next;
    end
  end

  // entries written or on their way, until their last read
  logic [4:0] occupancy;
  logic [5:0] occupancy_seen;
  logic       room;

  assign occupancy_seen = {1'b0, occupancy} + {5'd0, pending_fill};
  assign room = occupancy_seen < 6'(STORE_QUEUE_DEPTH);

  logic [4:0] occupancy_kept;

  assign occupancy_kept = 5'(occupancy_seen - {2'd0, entries_released});

  logic [4:0] occupancy_next;

  assign occupancy_next = transfer ? occupancy_kept + 5'd1 : occupancy_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 5'd0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // The fill room is a register, taken from the counts' next values, so that
  // dma_fill_ready leaves flops through an AND alone. Its reset also holds a
  // fill off for the first cycle, because the partitions leave reset two
  // cycles after the top and a fill pushes one cycle after its acceptance.
  logic fill_room_next;

  assign fill_room_next = (rows_owed_next == 7'd0) & ~store_accept
                        & ({1'b0, occupancy_next} + {5'd0, fill_accept} < 6'(STORE_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_room <= 1'b0;
    end else begin
      fill_room <= fill_room_next;
    end
  end

  assign rf_st_ready = ready_enable & owed & room;
  assign transfer = rf_st_valid & rf_st_ready;
  assign row_ready = transfer;

  // west input register
  logic         input_clock;
  logic         row_valid;
  logic [511:0] row_data;

  vlsu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rf_st_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    row_data <= rf_st_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= transfer;
    end
  end

  // lane n of the row or word n of the fill line, to partition n
  assign st_push = row_valid | fill_valid;
  assign st_push_data = (row_data & {512{row_valid}}) | fill_words;

  assign idle = ~owed & ~pending_fill & (occupancy == 5'd0);

`ifndef SYNTHESIS
  logic reset_seen;

  vlsu_reset_seen u_reset_seen (
    .clk     (clk),
    .reset_n (rst_n),
    .seen    (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (occupancy_seen + {5'd0, transfer} >= {2'd0, entries_released})
        else $error("lane buffer entries released beyond those taken");
      assert (32'(occupancy_seen) + 32'(transfer) + 32'(fill_accept) - 32'(entries_released) <= STORE_QUEUE_DEPTH)
        else $error("lane buffer entries taken beyond the depth");
      assert (!(row_valid && fill_valid))
        else $error("a store row and a fill word pushed in the same cycle");
    end
  end
`endif

endmodule
