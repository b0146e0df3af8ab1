module vlsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         rf_op_valid,
  output logic         rf_op_ready,
  input  logic         rf_op_store,
  input  logic [12:0]  rf_op_base,
  input  logic [12:0]  rf_op_stride,
  input  logic [4:0]   rf_op_vreg,
  input  logic [6:0]   rf_op_length,

  input  logic         rf_st_valid,
  output logic         rf_st_ready,
  input  logic [511:0] rf_st_data,

  output logic         rf_ld_valid,
  input  logic         rf_ld_ready,
  output logic [511:0] rf_ld_data,
  output logic [7:0]   rf_ld_mask,
  output logic [4:0]   rf_ld_vreg,
  output logic [2:0]   rf_ld_row,

  input  logic         dma_fill_valid,
  output logic         dma_fill_ready,
  input  logic [9:0]   dma_fill_line,
  input  logic [511:0] dma_fill_data,

  input  logic         dma_drain_valid,
  output logic         dma_drain_ready,
  input  logic [9:0]   dma_drain_line,

  output logic         dma_return_valid,
  input  logic         dma_return_ready,
  output logic [511:0] dma_return_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  // registers are eight bits wide
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // the top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // Equal to vlsu_bank's default, since the partitions take no parameter. A
  // mismatch shows in simulation as a lane buffer read beyond its depth or of
  // an entry never written, or as wrong store data.
  localparam int STORE_QUEUE_DEPTH = 24;

  // resets
  logic       core_sync_n;
  logic       core_reset_n;
  logic       port_sync_n;
  logic       port_reset_n;
  logic       ready_enable;
  logic [7:0] bank_reset_n;

  vlsu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .rst_sync_n  (core_sync_n),
    .rst_logic_n (core_reset_n)
  );

  vlsu_reset_sync u_port_reset (
    .clk         (clk_reg),
    .rst_in_n    (rst_reg_n),
    .rst_sync_n  (port_sync_n),
    .rst_logic_n (port_reset_n)
  );

  assign ready_enable = core_sync_n & core_reset_n;

  // one reset register for each partition, placed beside its pins
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      bank_reset_n[n] <= core_reset_n;
    end
  end

  // sequencer
  logic        load_accept;
  logic        store_accept;
  logic        fill_accept;
  logic        drain_accept;
  logic        drain_line_valid;
  logic [9:0]  drain_line;
  logic [2:0]  load_tag;
  logic        row_order_issue;
  logic        sequencer_idle;
  logic [7:0]  slot_valid;
  logic [1:0]  slot_kind;
  logic [23:0] slot_lane;
  logic [23:0] slot_row;
  logic [2:0]  slot_tag;
  logic [12:0] slot_base;
  logic [12:0] slot_stride;
  logic [9:0]  slot_line;
  logic [7:0]  steer_valid;
  logic [23:0] steer_bank;
  logic [7:0]  st_read;
  logic [39:0] st_entry;
  logic [3:0]  entries_released;
  logic [7:0]  write_valid;
  logic [23:0] write_lane;
  logic [7:0]  bank_hash;
  logic        hash_hold;
  logic        fill_room;
  logic        rows_owed_any;
  logic        drain_room;
  logic [4:0]  entry_next;
  logic        row_ready;
  logic        tag_release;
  logic        row_sent;

  assign row_sent = rf_ld_valid & rf_ld_ready;

  vlsu_sequencer #(
    .STORE_QUEUE_DEPTH (STORE_QUEUE_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .ready_enable     (ready_enable),
    .rf_op_valid      (rf_op_valid),
    .rf_op_ready      (rf_op_ready),
    .rf_op_store      (rf_op_store),
    .rf_op_base       (rf_op_base),
    .rf_op_stride     (rf_op_stride),
    .rf_op_length     (rf_op_length),
    .dma_fill_valid   (dma_fill_valid),
    .dma_fill_ready   (dma_fill_ready),
    .dma_fill_line    (dma_fill_line),
    .dma_drain_valid  (dma_drain_valid),
    .dma_drain_ready  (dma_drain_ready),
    .dma_drain_line   (dma_drain_line),
    .bank_hash        (bank_hash),
    .hash_hold        (hash_hold),
    .fill_room        (fill_room),
    .rows_owed_any    (rows_owed_any),
    .drain_room       (drain_room),
    .entry_next       (entry_next),
    .row_ready        (row_ready),
    .tag_release      (tag_release),
    .row_sent         (row_sent),
    .load_accept      (load_accept),
    .store_accept     (store_accept),
    .fill_accept      (fill_accept),
    .drain_accept     (drain_accept),
    .load_tag         (load_tag),
    .row_order_issue  (row_order_issue),
    .idle             (sequencer_idle),
    .slot_valid       (slot_valid),
    .slot_kind        (slot_kind),
    .slot_lane        (slot_lane),
    .slot_row         (slot_row),
    .slot_tag         (slot_tag),
    .slot_base        (slot_base),
    .slot_stride      (slot_stride),
    .slot_line        (slot_line),
    .steer_valid      (steer_valid),
    .steer_bank       (steer_bank),
    .st_read          (st_read),
    .st_entry         (st_entry),
    .entries_released (entries_released),
    .write_valid      (write_valid),
    .write_lane       (write_lane),
    .drain_line_valid (drain_line_valid),
    .drain_line       (drain_line)
  );

  // store intake and lane feeds
  logic         fill_valid;
  logic [511:0] fill_words;
  logic         st_push;
  logic [511:0] st_push_data;
  logic         intake_idle;

  vlsu_store_intake #(
    .STORE_QUEUE_DEPTH (STORE_QUEUE_DEPTH)
  ) u_store_intake (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .ready_enable     (ready_enable),
    .scan_en          (scan_en),
    .rf_st_valid      (rf_st_valid),
    .rf_st_ready      (rf_st_ready),
    .rf_st_data       (rf_st_data),
    .store_accept     (store_accept),
    .op_length        (rf_op_length),
    .fill_accept      (fill_accept),
    .fill_valid       (fill_valid),
    .fill_words       (fill_words),
    .entries_released (entries_released),
    .st_push          (st_push),
    .st_push_data     (st_push_data),
    .entry_next       (entry_next),
    .fill_room        (fill_room),
    .rows_owed_any    (rows_owed_any),
    .row_ready        (row_ready),
    .idle             (intake_idle)
  );

  // store crossbar
  logic [511:0] st_read_data;
  logic [511:0] write_data;

  vlsu_store_crossbar u_store_crossbar (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_lane   (write_lane),
    .st_read_data (st_read_data),
    .write_data   (write_data)
  );

  // partitions
  logic [7:0]   ld_valid;
  logic [23:0]  ld_tag;
  logic [23:0]  ld_row;
  logic [511:0] ld_data;
  logic [7:0]   top_valid;
  logic [23:0]  top_tag;
  logic [23:0]  top_row;
  logic [511:0] top_data;
  logic         rob_read;
  logic [2:0]   rob_tag;
  logic [2:0]   rob_row;
  logic         west_read;
  logic [511:0] west_data;
  logic         drain_read;
  logic [511:0] drain_data;

  vlsu_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .slot_valid   (slot_valid[0]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[2:0]),
    .slot_row     (slot_row[2:0]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[63:0]),
    .st_read      (st_read[0]),
    .st_entry     (st_entry[4:0]),
    .st_read_data (st_read_data[63:0]),
    .write_data   (write_data[63:0]),
    .ld_valid     (ld_valid[0]),
    .ld_tag       (ld_tag[2:0]),
    .ld_row       (ld_row[2:0]),
    .ld_data      (ld_data[63:0]),
    .lane_valid   (top_valid[0]),
    .lane_tag     (top_tag[2:0]),
    .lane_row     (top_row[2:0]),
    .lane_data    (top_data[63:0]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[63:0]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[63:0])
  );

  vlsu_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .slot_valid   (slot_valid[1]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[5:3]),
    .slot_row     (slot_row[5:3]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[127:64]),
    .st_read      (st_read[1]),
    .st_entry     (st_entry[9:5]),
    .st_read_data (st_read_data[127:64]),
    .write_data   (write_data[127:64]),
    .ld_valid     (ld_valid[1]),
    .ld_tag       (ld_tag[5:3]),
    .ld_row       (ld_row[5:3]),
    .ld_data      (ld_data[127:64]),
    .lane_valid   (top_valid[1]),
    .lane_tag     (top_tag[5:3]),
    .lane_row     (top_row[5:3]),
    .lane_data    (top_data[127:64]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[127:64]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[127:64])
  );

  vlsu_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .slot_valid   (slot_valid[2]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[8:6]),
    .slot_row     (slot_row[8:6]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[191:128]),
    .st_read      (st_read[2]),
    .st_entry     (st_entry[14:10]),
    .st_read_data (st_read_data[191:128]),
    .write_data   (write_data[191:128]),
    .ld_valid     (ld_valid[2]),
    .ld_tag       (ld_tag[8:6]),
    .ld_row       (ld_row[8:6]),
    .ld_data      (ld_data[191:128]),
    .lane_valid   (top_valid[2]),
    .lane_tag     (top_tag[8:6]),
    .lane_row     (top_row[8:6]),
    .lane_data    (top_data[191:128]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[191:128]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[191:128])
  );

  vlsu_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .slot_valid   (slot_valid[3]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[11:9]),
    .slot_row     (slot_row[11:9]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[255:192]),
    .st_read      (st_read[3]),
    .st_entry     (st_entry[19:15]),
    .st_read_data (st_read_data[255:192]),
    .write_data   (write_data[255:192]),
    .ld_valid     (ld_valid[3]),
    .ld_tag       (ld_tag[11:9]),
    .ld_row       (ld_row[11:9]),
    .ld_data      (ld_data[255:192]),
    .lane_valid   (top_valid[3]),
    .lane_tag     (top_tag[11:9]),
    .lane_row     (top_row[11:9]),
    .lane_data    (top_data[255:192]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[255:192]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[255:192])
  );

  vlsu_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_reset_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .slot_valid   (slot_valid[4]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[14:12]),
    .slot_row     (slot_row[14:12]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[319:256]),
    .st_read      (st_read[4]),
    .st_entry     (st_entry[24:20]),
    .st_read_data (st_read_data[319:256]),
    .write_data   (write_data[319:256]),
    .ld_valid     (ld_valid[4]),
    .ld_tag       (ld_tag[14:12]),
    .ld_row       (ld_row[14:12]),
    .ld_data      (ld_data[319:256]),
    .lane_valid   (top_valid[4]),
    .lane_tag     (top_tag[14:12]),
    .lane_row     (top_row[14:12]),
    .lane_data    (top_data[319:256]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[319:256]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[319:256])
  );

  vlsu_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_reset_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .slot_valid   (slot_valid[5]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[17:15]),
    .slot_row     (slot_row[17:15]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[383:320]),
    .st_read      (st_read[5]),
    .st_entry     (st_entry[29:25]),
    .st_read_data (st_read_data[383:320]),
    .write_data   (write_data[383:320]),
    .ld_valid     (ld_valid[5]),
    .ld_tag       (ld_tag[17:15]),
    .ld_row       (ld_row[17:15]),
    .ld_data      (ld_data[383:320]),
    .lane_valid   (top_valid[5]),
    .lane_tag     (top_tag[17:15]),
    .lane_row     (top_row[17:15]),
    .lane_data    (top_data[383:320]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[383:320]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[383:320])
  );

  vlsu_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_reset_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .slot_valid   (slot_valid[6]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[20:18]),
    .slot_row     (slot_row[20:18]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[447:384]),
    .st_read      (st_read[6]),
    .st_entry     (st_entry[34:30]),
    .st_read_data (st_read_data[447:384]),
    .write_data   (write_data[447:384]),
    .ld_valid     (ld_valid[6]),
    .ld_tag       (ld_tag[20:18]),
    .ld_row       (ld_row[20:18]),
    .ld_data      (ld_data[447:384]),
    .lane_valid   (top_valid[6]),
    .lane_tag     (top_tag[20:18]),
    .lane_row     (top_row[20:18]),
    .lane_data    (top_data[447:384]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[447:384]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[447:384])
  );

  vlsu_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_reset_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .slot_valid   (slot_valid[7]),
    .slot_kind    (slot_kind),
    .slot_lane    (slot_lane[23:21]),
    .slot_row     (slot_row[23:21]),
    .slot_tag     (slot_tag),
    .slot_base    (slot_base),
    .slot_stride  (slot_stride),
    .slot_line    (slot_line),
    .st_push      (st_push),
    .st_push_data (st_push_data[511:448]),
    .st_read      (st_read[7]),
    .st_entry     (st_entry[39:35]),
    .st_read_data (st_read_data[511:448]),
    .write_data   (write_data[511:448]),
    .ld_valid     (ld_valid[7]),
    .ld_tag       (ld_tag[23:21]),
    .ld_row       (ld_row[23:21]),
    .ld_data      (ld_data[511:448]),
    .lane_valid   (top_valid[7]),
    .lane_tag     (top_tag[23:21]),
    .lane_row     (top_row[23:21]),
    .lane_data    (top_data[511:448]),
    .rob_read     (rob_read),
    .rob_tag      (rob_tag),
    .rob_row      (rob_row),
    .west_read    (west_read),
    .west_data    (west_data[511:448]),
    .drain_read   (drain_read),
    .drain_data   (drain_data[511:448])
  );

  // load crossbar
  vlsu_load_crossbar u_load_crossbar (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .steer_valid (steer_valid),
    .steer_bank  (steer_bank),
    .ld_valid    (ld_valid),
    .ld_tag      (ld_tag),
    .ld_row      (ld_row),
    .ld_data     (ld_data),
    .top_valid   (top_valid),
    .top_tag     (top_tag),
    .top_row     (top_row),
    .top_data    (top_data)
  );

  // writeback
  logic writeback_idle;

  vlsu_writeback u_writeback (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .load_accept (load_accept),
    .load_tag    (load_tag),
    .op_length   (rf_op_length),
    .op_vreg     (rf_op_vreg),
    .top_valid   (top_valid),
    .top_tag     (top_tag),
    .top_row     (top_row),
    .rob_read    (rob_read),
    .rob_tag     (rob_tag),
    .rob_row     (rob_row),
    .west_read   (west_read),
    .west_data   (west_data),
    .rf_ld_valid (rf_ld_valid),
    .rf_ld_ready (rf_ld_ready),
    .rf_ld_data  (rf_ld_data),
    .rf_ld_mask  (rf_ld_mask),
    .rf_ld_vreg  (rf_ld_vreg),
    .rf_ld_row   (rf_ld_row),
    .tag_release (tag_release),
    .idle        (writeback_idle)
  );

  // DMA port
  logic drain_slot;
  logic dma_idle;

  assign drain_slot = slot_valid[0] & (slot_kind == 2'd3);

  vlsu_dma_port u_dma_port (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .fill_ready       (dma_fill_ready),
    .fill_accept      (fill_accept),
    .dma_fill_data    (dma_fill_data),
    .drain_accept     (drain_accept),
    .drain_line_valid (drain_line_valid),
    .drain_line       (drain_line),
    .bank_hash        (bank_hash),
    .drain_slot       (drain_slot),
    .fill_valid       (fill_valid),
    .fill_words       (fill_words),
    .drain_read       (drain_read),
    .drain_data       (drain_data),
    .drain_room       (drain_room),
    .dma_return_valid (dma_return_valid),
    .dma_return_ready (dma_return_ready),
    .dma_return_data  (dma_return_data),
    .idle             (dma_idle)
  );

  // register port
  logic        cross_request;
  logic        cross_write;
  logic [9:0]  cross_address;
  logic [7:0]  cross_wdata;
  logic        cross_acknowledge;
  logic [31:0] cross_rdata;
  logic        trim_write;
  logic [1:0]  trim_value;
  logic [1:0]  sensor_trim;
  logic [9:0]  sensor_code;
  logic [9:0]  code_captured;
  logic        unit_idle;

  assign unit_idle = sequencer_idle & intake_idle & writeback_idle & dma_idle;

  vlsu_register_block u_register_block (
    .clk_reg           (clk_reg),
    .rst_sync_n        (port_sync_n),
    .rst_n             (port_reset_n),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata[7:0]),
    .reg_rdata         (reg_rdata),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_rdata       (cross_rdata)
  );

  vlsu_register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_rdata       (cross_rdata),
    .unit_idle         (unit_idle),
    .load_accept       (load_accept),
    .store_accept      (store_accept),
    .fill_accept       (fill_accept),
    .drain_accept      (drain_accept),
    .row_order_issue   (row_order_issue),
    .bank_hash         (bank_hash),
    .hash_hold         (hash_hold),
    .trim_write        (trim_write),
    .trim_value        (trim_value),
    .trim              (sensor_trim),
    .code              (code_captured)
  );

  // sensor
  vlsu_sensor_interface u_sensor_interface (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .trim_write    (trim_write),
    .trim_value    (trim_value),
    .trim          (sensor_trim),
    .code          (sensor_code),
    .code_captured (code_captured)
  );

  thermal_droop_sensor u_sensor (
    .clk  (clk),
    .trim (sensor_trim),
    .code (sensor_code)
  );

  // the top's own chains are stitched after placement
  assign scan_out[20:16] = 5'd0;

endmodule
