module vlsu_sequencer #(
  parameter int STORE_QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_enable,

  input  logic        rf_op_valid,
  output logic        rf_op_ready,
  input  logic        rf_op_store,
  input  logic [12:0] rf_op_base,
  input  logic [12:0] rf_op_stride,
  input  logic [6:0]  rf_op_length,

  input  logic        dma_fill_valid,
  output logic        dma_fill_ready,
  input  logic [9:0]  dma_fill_line,
  input  logic        dma_drain_valid,
  output logic        dma_drain_ready,
  input  logic [9:0]  dma_drain_line,

  input  logic [7:0]  bank_hash,
  input  logic        hash_hold,
  input  logic        fill_room,
  input  logic        rows_owed_any,
  input  logic        drain_room,
  input  logic [4:0]  entry_next,
  input  logic        row_ready,
  input  logic        tag_release,
  input  logic        row_sent,

  output logic        load_accept,
  output logic        store_accept,
  output logic        fill_accept,
  output logic        drain_accept,
  output logic [2:0]  load_tag,
  output logic        row_order_issue,
  output logic        idle,

  output logic [7:0]  slot_valid,
  output logic [1:0]  slot_kind,
  output logic [23:0] slot_lane,
  output logic [23:0] slot_row,
  output logic [2:0]  slot_tag,
  output logic [12:0] slot_base,
  output logic [12:0] slot_stride,
  output logic [9:0]  slot_line,
  output logic [7:0]  steer_valid,
  output logic [23:0] steer_bank,

  output logic [7:0]  st_read,
  output logic [39:0] st_entry,
  output logic [3:0]  entries_released,
  output logic [7:0]  write_valid,
  output logic [23:0] write_lane,

  output logic        drain_line_valid,
  output logic [9:0]  drain_line
);

  localparam int QUEUE_DEPTH = 8;

  localparam logic [1:0] KIND_LOAD  = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_FILL  = 2'd2;
  localparam logic [1:0] KIND_DRAIN = 2'd3;

  // acceptance
  logic       queue_room;
  logic       load_ok;
  logic       tags_free;
  logic       rows_room;
  logic       load_room;
  logic       op_fair;
  logic       store_ready;
  logic       load_ready;
  logic       dma_fair;
  logic       fill_turn;
  logic       fill_go;
  logic       dma_priority;
  logic       fill_priority;
  logic       op_waiting;
  logic       load_waiting;
  logic       fill_waiting;
  logic       dma_waiting;
  logic       accept_enable;
  logic [3:0] tags_used;
  logic [2:0] tag_next;

  // A request refused for want of room at a far end (a load without a tag or
  // without room for its rows on rf_ld, a line without room for its data) does
  // not count as waiting, so that it cannot hold the other side. Nor does a
  // load behind a store that still owes rows, which only rf_st can free.
  assign accept_enable = ready_enable & ~hash_hold;
  assign tags_free = tags_used != 4'd8;
  assign load_room = tags_free & rows_room;
  assign fill_turn = fill_waiting & (fill_priority | ~op_waiting);
  assign fill_go = accept_enable & queue_room & dma_fair & fill_turn & fill_room;
  assign op_fair = accept_enable & queue_room & ~(dma_priority & dma_waiting);
  assign dma_fair = ~(load_waiting & ~dma_priority);

  // rf_op_store selects between answers taken from flops alone, because the
  // path from rf_op_store to rf_op_ready has little more than a gate's time
  assign store_ready = op_fair & ~fill_turn;
  assign load_ready = op_fair & ~fill_go & load_ok & load_room;
  assign rf_op_ready = rf_op_store ? store_ready : load_ready;
  assign dma_fill_ready = fill_go;
  assign dma_drain_ready = accept_enable & queue_room & dma_fair & drain_room;

  assign store_accept = rf_op_valid & rf_op_ready & rf_op_store;
  assign load_accept = rf_op_valid & rf_op_ready & ~rf_op_store;
  assign fill_accept = dma_fill_valid & dma_fill_ready;
  assign drain_accept = dma_drain_valid & dma_drain_ready;
  assign load_tag = tag_next;

  // fairness between operations and lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_priority <= 1'b0;
      fill_priority <= 1'b0;
      op_waiting <= 1'b0;
      load_waiting <= 1'b0;
      fill_waiting <= 1'b0;
      dma_waiting <= 1'b0;
    end else begin
      // an operation and a line taken together leave the line as the later one
      if (fill_accept | drain_accept) begin
        dma_priority <= 1'b0;
      end else if (load_accept | store_accept) begin
        dma_priority <= 1'b1;
      end
      if (fill_accept) begin
        fill_priority <= 1'b0;
      end else if (load_accept | store_accept) begin
        fill_priority <= 1'b1;
      end
      op_waiting <= rf_op_valid & ~rf_op_ready & (rf_op_store | load_room);
      load_waiting <= rf_op_valid & ~rf_op_store & ~rf_op_ready & load_room & ~rows_owed_any;
      fill_waiting <= dma_fill_valid & ~dma_fill_ready;
      dma_waiting <= (dma_fill_valid & ~dma_fill_ready & fill_room) | (dma_drain_valid & ~dma_drain_ready & drain_room);
    end
  end

  // Rows of accepted loads not yet sent on rf_ld. In a stream of 64-element
  // loads with rf_ld_ready high, 22 rows are owed after the cycle before each
  // acceptance, so a load waits while more are owed and the rows held back by
  // rf_ld_ready low never delay a later load past its latency.
  logic [6:0] rows_owed;
  logic [6:0] rows_owed_next;
  logic [3:0] load_rows;

  assign load_rows = (rf_op_length == 7'd0 || rf_op_length[6]) ? 4'd8 : {1'b0, rf_op_length[5:3]} + {3'd0, rf_op_length[2:0] != 3'd0};
  assign rows_owed_next = rows_owed + (load_accept ? {3'd0, load_rows} : 7'd0) - {6'd0, row_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_owed <= 7'd0;
      rows_room <= 1'b1;
    end else begin
      rows_owed <= rows_owed_next;
      rows_room <= rows_owed_next <= 7'd22;
    end
  end

  // load tags, used in round-robin order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_used <= 4'd0;
      tag_next <= 3'd0;
    end else begin
      tags_used <= tags_used + {3'd0, load_accept} - {3'd0, tag_release};
      if (load_accept) begin
        tag_next <= tag_next + 3'd1;
      end
    end
  end

  // east input registers, pushed behind anything accepted before them
  logic       fill_pending;
  logic       drain_pending;
  logic [9:0] fill_pending_line;
  logic [4:0] fill_pending_entry;
  logic [9:0] drain_pending_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      fill_pending <= fill_accept;
      drain_pending <= drain_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (dma_fill_ready) begin
      fill_pending_line <= dma_fill_line;
      fill_pending_entry <= entry_next;
    end
    if (dma_drain_ready) begin
      drain_pending_line <= dma_drain_line;
    end
  end

  assign drain_line_valid = drain_pending;
  assign drain_line = drain_pending_line;

  // issue queue in acceptance order
  logic [1:0]  queue_kind [QUEUE_DEPTH];
  logic [12:0] queue_base [QUEUE_DEPTH];
  logic [12:0] queue_stride [QUEUE_DEPTH];
  logic [6:0]  queue_length [QUEUE_DEPTH];
  logic [2:0]  queue_tag [QUEUE_DEPTH];
  logic [9:0]  queue_line [QUEUE_DEPTH];
  logic [4:0]  queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  queue_ops;
  logic [3:0]  queue_fills;
  logic [2:0]  drain_write;
  logic [2:0]  op_write;
  logic        op_accept;
  logic        dispatch;
  logic        load_dispatch;
  logic        store_dispatch;
  logic [3:0]  count_without_op;
  logic [3:0]  count_with_op;
  logic [3:0]  queue_count_next;
  logic [3:0]  ops_kept;
  logic [3:0]  fills_kept;

  assign op_accept = load_accept | store_accept;
  assign drain_write = queue_write + {2'd0, fill_pending};
  assign op_write = drain_write + {2'd0, drain_pending};
  assign count_without_op = queue_count + {3'd0, fill_pending} + {3'd0, drain_pending} - {3'd0, dispatch};
  assign count_with_op = count_without_op + 4'd1;
  assign queue_count_next = op_accept ? count_with_op : count_without_op;
  assign ops_kept = queue_ops - {3'd0, dispatch & ~queue_kind[queue_read][1]};
  assign fills_kept = queue_fills + {3'd0, fill_pending} - {3'd0, dispatch & (queue_kind[queue_read] == KIND_FILL)};

  always_ff @(posedge clk) begin
    if (fill_pending) begin
      queue_kind[queue_write] <= KIND_FILL;
      queue_line[queue_write] <= fill_pending_line;
      queue_entry[queue_write] <= fill_pending_entry;
    end
    if (drain_pending) begin
      queue_kind[drain_write] <= KIND_DRAIN;
      queue_line[drain_write] <= drain_pending_line;
    end
    // the next free entry takes the port every cycle and counts only once accepted
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_room && op_write == 3'(i)) begin
        queue_kind[i] <= rf_op_store ? KIND_STORE : KIND_LOAD;
        queue_base[i] <= rf_op_base;
        queue_stride[i] <= rf_op_stride;
        queue_length[i] <= rf_op_length;
        queue_tag[i] <= tag_next;
        queue_entry[i] <= entry_next;
      end
    end
  end

  // The queue's room is a register, taken from the next count and the lines
  // that this cycle accepts, so that the three readies leave flops through an
  // AND alone (the count's adder cost dma_drain_ready 78 ps, run vlsu_16).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      queue_room <= 1'b1;
      queue_ops <= 4'd0;
      queue_fills <= 4'd0;
    end else begin
      queue_write <= op_accept ? op_write + 3'd1 : op_write;
      queue_read <= queue_read + {2'd0, dispatch};
      queue_count <= queue_count_next;
      queue_room <= queue_count_next + {3'd0, fill_accept} + {3'd0, drain_accept} <= 4'(QUEUE_DEPTH - 2);
      queue_ops <= op_accept ? ops_kept + 4'd1 : ops_kept;
      queue_fills <= fills_kept;
    end
  end

  // decode of the queue head
  logic [1:0]  head_kind;
  logic [12:0] head_base;
  logic [12:0] head_stride;
  logic [6:0]  head_length;
  logic [5:0]  head_last;
  logic [9:0]  head_line;
  logic [4:0]  head_entry;
  logic [3:0]  head_zeros;
  logic        head_mode;
  logic        head_class;
  logic [1:0]  head_shift;
  logic [2:0]  head_sigma;
  logic [5:0]  head_start;
  logic [5:0]  head_step;
  logic [2:0]  head_xor;
  logic [23:0] head_lane_bank;
  logic [23:0] head_lane_offset;
  logic        head_down;
  logic [10:0] head_step_size;
  logic [9:0]  head_edge;
  logic [16:0] head_reach;
  // only the region crossings are used
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] head_walk;
  // verilator lint_on UNUSEDSIGNAL
  logic        head_span_ok;
  logic [7:0]  head_walk_ok;
  logic        head_uniform;
  logic        head_aligned;
  logic [63:0] head_matrix;
  logic [3:0]  head_lanes;
  logic [12:0] head_next_base;
  logic [103:0] head_offset;
  logic        head_store_engine;

  assign head_kind = queue_kind[queue_read];
  assign head_base = queue_base[queue_read];
  assign head_stride = queue_stride[queue_read];
  assign head_length = (queue_length[queue_read] == 7'd0) ? 7'd64 : queue_length[queue_read];
  assign head_last = 6'(head_length - 7'd1);
  assign head_line = queue_line[queue_read];
  assign head_entry = queue_entry[queue_read];
  assign head_store_engine = head_kind == KIND_STORE || head_kind == KIND_FILL;

  always_comb begin
    head_zeros = 4'd13;
    for (int i = 12; i >= 0; i--) begin
      if (head_stride[i]) begin
        head_zeros = 4'(i);
      end
    end
  end

  assign head_mode = bank_hash[head_base[12:10]];
  assign head_class = head_mode ? (head_zeros >= 4'd3 && head_zeros <= 4'd5) : (head_zeros <= 4'd3);
  assign head_shift = head_mode ? 2'(head_zeros - 4'd3) : head_zeros[1:0];
  assign head_sigma = 3'(head_stride >> head_zeros);
  assign head_start = head_mode ? head_base[8:3] : head_base[5:0];
  assign head_step = head_mode ? head_stride[8:3] : head_stride[5:0];
  assign head_xor = head_mode ? head_base[2:0] : 3'd0;

  // permutation tables f(l) and T(l)[5:3+j]
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [5:0] position;
      logic [2:0] high_mask;
      position = head_start + 6'(l) * head_step;
      high_mask = 3'((4'd1 << head_shift) - 4'd1);
      head_lane_bank[3*l +: 3] = head_xor ^ position[2:0] ^ (position[5:3] & high_mask);
      head_lane_offset[3*l +: 3] = 3'(position >> (3 + head_shift));
    end
  end

  // region walk on the stride's magnitude, -s taken as ~s + 1
  assign head_down = head_stride[12];
  assign head_step_size = head_down ? ~head_stride[10:0] : head_stride[10:0];
  assign head_edge = head_down ? ~head_base[9:0] : head_base[9:0];
  assign head_reach = 17'(head_last * head_step_size) + (head_down ? {11'd0, head_last} : 17'd0);
  assign head_walk = head_reach + {7'd0, head_edge};
  assign head_span_ok = (head_down ? (head_stride >= 13'h1c00) : (head_stride <= 13'd1024)) && (head_reach < 17'd8192);
  assign head_uniform = bank_hash == {8{head_mode}};

  // mode 1 small powers on a group of eight take one slot a row
  always_comb begin
    case (head_stride)
      13'h0001: head_aligned = head_base[2:0] == 3'd0;
      13'h0002: head_aligned = head_base[3:0] == 4'd0;
      13'h0004: head_aligned = head_base[4:0] == 5'd0;
      13'h1fff: head_aligned = head_base[2:0] == 3'd7;
      13'h1ffe: head_aligned = head_base[3:0] == 4'd14;
      13'h1ffc: head_aligned = head_base[4:0] == 5'd28;
      default:  head_aligned = 1'b0;
    endcase
    head_aligned = head_aligned & head_mode;
  end

  // bit c: every region up to c crossings away keeps the mode
  always_comb begin
    logic [2:0] region;
    logic       same;
    same = 1'b1;
    head_walk_ok[0] = 1'b1;
    for (int c = 1; c < 8; c++) begin
      region = head_down ? head_base[12:10] - 3'(c) : head_base[12:10] + 3'(c);
      same = same & (bank_hash[region] == head_mode);
      head_walk_ok[c] = same;
    end
  end

  assign head_lanes = (head_length >= 7'd8) ? 4'd8 : head_length[3:0];
  assign head_next_base = head_base + {head_stride[9:0], 3'd0};

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_offset[13*l +: 13] = 13'(l) * head_stride;
    end
  end

  vlsu_row_banks u_head_banks (
    .row_base    (head_base),
    .lane_offset (head_offset),
    .lane_count  (head_lanes),
    .bank_hash   (bank_hash),
    .matrix      (head_matrix)
  );

  // Loads and drains issue through the load engine, stores and fills through
  // the store engine, each holding at most one item. The head waits for its own
  // engine, so items leave the queue in order.
  logic        load_active;
  logic        load_started;
  logic        load_decide;
  logic        load_free;
  logic        load_known;
  logic [3:0]  load_remaining;
  logic        load_near_end;
  logic        load_row_order;
  logic        load_line_item;
  logic [1:0]  load_kind;
  logic [2:0]  load_item_tag;
  logic [12:0] load_base;
  logic [12:0] load_stride;
  logic [9:0]  load_line;
  logic [7:0]  load_bank_valid;
  logic [23:0] load_bank_lane;
  logic [23:0] load_bank_row;
  logic [7:0]  load_lane_valid;
  logic [23:0] load_lane_source;
  logic        load_first_allowed;

  logic        store_active;
  logic        store_decide;
  logic        store_could_decide;
  logic        store_steady;
  logic        store_finish;
  logic        store_finish_early;
  logic        store_free;
  logic        store_known;
  logic [3:0]  store_remaining;
  logic        store_row_order;
  logic [2:0]  store_last_row;
  logic        store_line_item;
  logic [1:0]  store_kind;
  logic [12:0] store_base;
  logic [12:0] store_stride;
  logic [9:0]  store_line;
  logic [7:0]  store_bank_valid;
  logic [23:0] store_bank_lane;
  logic [23:0] store_bank_row;
  logic [7:0]  store_lane_valid;
  logic [23:0] store_lane_row;
  logic        store_first_allowed;
  logic [6:0]  rows_available;

  assign load_dispatch = (queue_count != 4'd0) & ~head_store_engine & load_free;
  assign store_dispatch = (queue_count != 4'd0) & head_store_engine & store_free;
  assign dispatch = load_dispatch | store_dispatch;

  // verilator lint_off PINCONNECTEMPTY
  vlsu_issue_engine #(
    .STORES (1'b0)
  ) u_load_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_hash        (bank_hash),
    .dispatch         (load_dispatch),
    .head_line_item   (head_kind[1]),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_length      (head_length),
    .head_last_row    (head_last[5:3]),
    .head_tag         (queue_tag[queue_read]),
    .head_line        (head_line),
    .head_class       (head_class),
    .head_shift       (head_shift),
    .head_sigma       (head_sigma),
    .head_lane_bank   (head_lane_bank),
    .head_lane_offset (head_lane_offset),
    .head_span_ok     (head_span_ok),
    .head_crossings   (head_walk[13:10]),
    .head_walk_ok     (head_walk_ok),
    .head_uniform     (head_uniform),
    .head_aligned     (head_aligned),
    .head_matrix      (head_matrix),
    .head_next_base   (head_next_base),
    .head_offset      (head_offset),
    .first_allowed    (load_first_allowed),
    .rows_in          (7'd0),
    .row_arriving     (1'b0),
    .active           (load_active),
    .started          (load_started),
    .decide           (load_decide),
    .could_decide     (),
    .steady           (),
    .finish           (),
    .finish_early     (),
    .free             (load_free),
    .known            (load_known),
    .remaining        (load_remaining),
    .near_end         (load_near_end),
    .row_order_start  (load_row_order),
    .last_row         (),
    .kind             (load_kind),
    .line_item        (load_line_item),
    .tag              (load_item_tag),
    .base             (load_base),
    .stride           (load_stride),
    .line             (load_line),
    .bank_valid       (load_bank_valid),
    .bank_lane        (load_bank_lane),
    .bank_row         (load_bank_row),
    .lane_valid       (load_lane_valid),
    .lane_row         (),
    .lane_source      (load_lane_source)
  );

  vlsu_issue_engine #(
    .STORES (1'b1)
  ) u_store_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_hash        (bank_hash),
    .dispatch         (store_dispatch),
    .head_line_item   (head_kind[1]),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_length      (head_length),
    .head_last_row    (head_last[5:3]),
    .head_tag         (queue_tag[queue_read]),
    .head_line        (head_line),
    .head_class       (head_class),
    .head_shift       (head_shift),
    .head_sigma       (head_sigma),
    .head_lane_bank   (head_lane_bank),
    .head_lane_offset (head_lane_offset),
    .head_span_ok     (head_span_ok),
    .head_crossings   (head_walk[13:10]),
    .head_walk_ok     (head_walk_ok),
    .head_uniform     (head_uniform),
    .head_aligned     (head_aligned),
    .head_matrix      (head_matrix),
    .head_next_base   (head_next_base),
    .head_offset      (head_offset),
    .first_allowed    (store_first_allowed),
    .rows_in          (rows_available),
    .row_arriving     (row_ready),
    .active           (store_active),
    .started          (),
    .decide           (store_decide),
    .could_decide     (store_could_decide),
    .steady           (store_steady),
    .finish           (store_finish),
    .finish_early     (store_finish_early),
    .free             (store_free),
    .known            (store_known),
    .remaining        (store_remaining),
    .near_end         (),
    .row_order_start  (store_row_order),
    .last_row         (store_last_row),
    .kind             (store_kind),
    .line_item        (store_line_item),
    .tag              (),
    .base             (store_base),
    .stride           (store_stride),
    .line             (store_line),
    .bank_valid       (store_bank_valid),
    .bank_lane        (store_bank_lane),
    .bank_row         (store_bank_row),
    .lane_valid       (store_lane_valid),
    .lane_row         (store_lane_row),
    .lane_source      ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign row_order_issue = load_row_order | store_row_order;

  // Order between the engines. A store-engine slot reaches the slot register
  // three cycles after its decision and a load-engine slot one cycle after, so
  // a load-engine item starts three cycles after an older store-engine item's
  // last decision, and a store-engine item starts once an older load-engine
  // item is making its last two decisions.
  logic       store_older;
  logic [1:0] store_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_older <= 1'b0;
      store_recent <= 2'd0;
    end else begin
      if (load_dispatch) begin
        store_older <= store_active & ~store_finish_early;
      end else if (store_dispatch) begin
        store_older <= 1'b0;
      end
      store_recent <= {store_recent[0], store_decide};
    end
  end

  assign load_first_allowed = ~(store_active & store_older) & (store_recent == 2'd0);
  assign store_first_allowed = ~load_active | store_older | (load_decide & load_near_end);

  // Store rows in the lane buffers and not yet issued. The row on rf_st and a
  // row-order store's last decision both arrive late, so they only choose
  // between counts that are ready.
  logic [6:0] rows_kept;
  logic       store_consumes;

  assign rows_kept = rows_available - ({4'd0, store_last_row} + 7'd1);
  assign store_consumes = store_finish & ~store_line_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_available <= 7'd0;
    end else begin
      case ({row_ready, store_consumes})
        2'b00:   rows_available <= rows_available;
        2'b10:   rows_available <= rows_available + 7'd1;
        2'b01:   rows_available <= rows_kept;
        default: rows_available <= rows_kept + 7'd1;
      endcase
    end
  end

  // entry of each row of the store-engine item
  logic [4:0] entry_table [8];

  always_ff @(posedge clk) begin
    if (store_dispatch) begin
      for (int r = 0; r < 8; r++) begin
        logic [5:0] sum;
        sum = {1'b0, head_entry} + 6'(r);
        entry_table[r] <= (sum >= 6'(STORE_QUEUE_DEPTH)) ? 5'(sum - 6'(STORE_QUEUE_DEPTH)) : sum[4:0];
      end
    end
  end

  // lane read register, two cycles ahead of the store slot
  logic [3:0] store_rows;

  assign store_rows = store_line_item ? 4'd1 : {1'b0, store_last_row} + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_read <= 8'd0;
      entries_released <= 4'd0;
    end else begin
      st_read <= store_decide ? store_lane_valid : 8'd0;
      entries_released <= store_finish ? store_rows : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_active) begin
      for (int l = 0; l < 8; l++) begin
        st_entry[5*l +: 5] <= entry_table[store_lane_row[3*l +: 3]];
      end
    end
  end

  // store slot delay registers
  logic        delay_decided [2];
  logic [7:0]  delay_valid [2];
  logic [1:0]  delay_kind [2];
  logic [23:0] delay_lane [2];
  logic [23:0] delay_row [2];
  logic [12:0] delay_base [2];
  logic [12:0] delay_stride [2];
  logic [9:0]  delay_line [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_decided[0] <= 1'b0;
      delay_decided[1] <= 1'b0;
      delay_valid[0] <= 8'd0;
      delay_valid[1] <= 8'd0;
    end else begin
      delay_decided[0] <= store_decide;
      delay_decided[1] <= delay_decided[0];
      delay_valid[0] <= store_decide ? store_bank_valid : 8'd0;
      delay_valid[1] <= delay_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (store_active) begin
      delay_kind[0] <= store_kind;
      delay_lane[0] <= store_bank_lane;
      delay_row[0] <= store_bank_row;
      delay_base[0] <= store_base;
      delay_stride[0] <= store_stride;
      delay_line[0] <= store_line;
    end
    if (delay_decided[0]) begin
      delay_kind[1] <= delay_kind[0];
      delay_lane[1] <= delay_lane[0];
      delay_row[1] <= delay_row[0];
      delay_base[1] <= delay_base[0];
      delay_stride[1] <= delay_stride[0];
      delay_line[1] <= delay_line[0];
    end
  end

  // the store crossbar's select is registered beside its stage
  assign write_valid = delay_valid[1];
  assign write_lane = delay_lane[1];

  // slot register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
      steer_valid <= 8'd0;
    end else begin
      if (load_decide) begin
        slot_valid <= load_bank_valid;
      end else begin
        slot_valid <= delay_valid[1];
      end
      steer_valid <= (load_decide & ~load_line_item) ? load_lane_valid : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_decide) begin
      slot_kind <= load_kind;
      slot_lane <= load_bank_lane;
      slot_row <= load_bank_row;
      slot_tag <= load_item_tag;
      slot_base <= load_base;
      slot_stride <= load_stride;
      slot_line <= load_line;
      steer_bank <= load_lane_source;
    end else if (delay_decided[1]) begin
      slot_kind <= delay_kind[1];
      slot_lane <= delay_lane[1];
      slot_row <= delay_row[1];
      slot_base <= delay_base[1];
      slot_stride <= delay_stride[1];
      slot_line <= delay_line[1];
    end
  end

  // Loads are accepted only when their first slot leaves by cycle 4. The bound
  // is taken from the items ahead after this cycle's decisions: a store-engine
  // item's slots come three cycles after its decisions, and a load-engine item
  // behind it waits for them. Counts are only used when known, so a count of
  // zero stands for an engine with no item left. The store engine's decision
  // in this cycle is taken pessimistically, from its own state alone, to keep
  // the load engine's decision out of this path.
  logic       load_known_after;
  logic [3:0] load_count_after;
  logic       load_fresh_after;
  logic       load_after;
  logic       store_known_after;
  logic [3:0] store_count_after;
  logic       store_first_after;
  logic       store_after;
  logic [1:0] gap;
  logic [3:0] load_wait;
  logic [3:0] drains_next;
  logic       queue_known;
  logic       ok_alone;
  logic       ok_one_drain;

  assign load_known_after = load_dispatch ? head_kind == KIND_DRAIN : (~load_active | load_known);
  assign load_count_after = load_dispatch ? 4'd1 : (load_active ? load_remaining - {3'd0, load_decide} : 4'd0);
  assign load_fresh_after = load_dispatch | (load_active & ~load_started & ~load_decide);
  assign load_after = load_count_after != 4'd0;

  assign store_known_after = store_dispatch ? head_kind == KIND_FILL : (~store_active | store_known);
  assign store_count_after = store_dispatch ? 4'd1 : (store_active ? store_remaining - {3'd0, store_steady} : 4'd0);
  assign store_first_after = ~store_dispatch & (load_dispatch | store_older);
  assign store_after = store_count_after != 4'd0;

  // cycles that a load-engine item not yet started still waits for the store engine
  assign gap = store_could_decide ? 2'd2 : (store_recent[0] ? 2'd1 : 2'd0);

  always_comb begin
    if (load_after) begin
      load_wait = (load_fresh_after ? {2'd0, gap} : 4'd0) + load_count_after;
    end else begin
      load_wait = (gap == 2'd2) ? 4'd2 : 4'd1;
    end
  end

  // all queued items are drains when the queue is known
  assign drains_next = count_without_op;
  assign queue_known = (ops_kept == 4'd0) & (fills_kept == 4'd0) & load_known_after & store_known_after;

  // first decision of a load accepted next cycle, from this cycle: at most 4
  always_comb begin
    if (!store_after) begin
      ok_alone = load_wait + drains_next <= 4'd3;
      ok_one_drain = load_wait + drains_next <= 4'd2;
    end else if (store_first_after || !load_after) begin
      ok_alone = (store_count_after == 4'd1) && !load_after && (drains_next == 4'd0);
      ok_one_drain = 1'b0;
    end else begin
      ok_alone = (store_count_after == 4'd1) && (!load_fresh_after || gap == 2'd0) && (load_count_after <= 4'd2) && (drains_next == 4'd0);
      ok_one_drain = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ok <= 1'b0;
    end else if (op_accept || fill_accept) begin
      load_ok <= 1'b0;
    end else if (drain_accept) begin
      load_ok <= queue_known & ok_one_drain;
    end else begin
      load_ok <= queue_known & ok_alone;
    end
  end

  // empty once the last slot has left every pipeline
  logic [3:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 4'd0;
    end else if (load_decide | store_decide) begin
      quiet <= 4'd0;
    end else if (quiet != 4'd15) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign idle = ~load_active & ~store_active & ~fill_pending & ~drain_pending & (queue_count == 4'd0) & (quiet == 4'd15) & (tags_used == 4'd0);

`ifndef SYNTHESIS
  logic reset_seen;

  vlsu_reset_seen u_reset_seen (
    .clk     (clk),
    .reset_n (rst_n),
    .seen    (reset_seen)
  );

  logic [7:0] lane_rows_in;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_rows_in[l] = {4'd0, store_lane_row[3*l +: 3]} < rows_available + {6'd0, row_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(load_decide && delay_decided[1]))
        else $error("a load-engine slot and a store-engine slot meet in the slot register");
      assert (!(store_decide && !store_line_item && (store_lane_valid & ~lane_rows_in) != 8'd0))
        else $error("a lane read names a store row that is not yet in the lane buffers");
    end
  end
`endif

endmodule
