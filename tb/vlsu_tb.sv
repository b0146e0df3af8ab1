`timescale 1ns/1ps

module vlsu_tb;

  typedef struct {
    int            id;
    bit            store;
    logic [12:0]   base;
    logic [12:0]   stride;
    logic [4:0]    vreg;
    int            length;
    logic [6:0]    length_field;
    logic [4095:0] data;
    longint        not_before;
    bit            rows_queued;
  } operation_t;

  typedef struct {
    int           id;
    logic [9:0]   line;
    logic [511:0] data;
    longint       not_before;
  } line_t;

  typedef struct {
    int           load;
    logic [4:0]   vreg;
    logic [2:0]   row;
    logic [7:0]   mask;
    logic [7:0]   known;
    logic [511:0] data;
    bit           last;
  } load_row_t;

  typedef struct {
    int           drain;
    logic [9:0]   line;
    logic [7:0]   known;
    logic [511:0] data;
  } return_line_t;

  typedef struct {
    int id;
    int rows_left;
  } store_rows_t;

  typedef struct {
    logic [511:0] data;
    int           lanes;
    longint       not_before;
  } store_row_t;

  localparam int LATENCY_LIMIT = 29;
  localparam int ISSUE_LIMIT = 8;
  localparam int STORE_QUEUE_DEPTH = 24;
  localparam int LOAD_TAGS = 8;
  localparam int ROWS_OWED_LIMIT = 22;
  localparam int DRAIN_DEPTH = 7;
  localparam int RETURN_EDGE_DEPTH = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  // the kit's flop model updates both synchronizer flops on one edge in this simulator, so only the two
  // plain reset flops are counted after a release
  localparam int RELEASE_EDGES = 2;

  localparam logic [11:0] BANK_HASH = 12'h000;
  localparam logic [11:0] SENSOR_TRIM = 12'h004;
  localparam logic [11:0] SENSOR_CODE = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] LOAD_COUNT = 12'h010;
  localparam logic [11:0] STORE_COUNT = 12'h014;
  localparam logic [11:0] FILL_COUNT = 12'h018;
  localparam logic [11:0] DRAIN_COUNT = 12'h01c;
  localparam logic [11:0] ROW_ORDER_COUNT = 12'h020;

  // run settings
  real   period_ns = 1.0;
  real   register_period_ns = 10.0;
  real   register_offset_ns = 0.37;
  int    seed = 1;
  string test_name = "random";

  // ports
  logic         clk = 0;
  logic         clk_reg = 0;
  logic         rst_n = 1;
  logic         rst_reg_n = 1;
  logic         rf_op_valid = 0;
  logic          rf_op_ready = 0;
  logic         rf_op_store = 0;
  logic [12:0]  rf_op_base = 0;
  logic [12:0]  rf_op_stride = 0;
  logic [4:0]   rf_op_vreg = 0;
  logic [6:0]   rf_op_length = 0;
  wire          rf_st_valid;
  logic          rf_st_ready = 0;
  wire  [511:0] rf_st_data;
  logic          rf_ld_valid = 0;
  logic         rf_ld_ready = 1;
  logic  [511:0] rf_ld_data = 0;
  logic  [7:0]   rf_ld_mask = 0;
  logic  [4:0]   rf_ld_vreg = 0;
  logic  [2:0]   rf_ld_row = 0;
  logic         dma_fill_valid = 0;
  logic          dma_fill_ready = 0;
  logic [9:0]   dma_fill_line = 0;
  logic [511:0] dma_fill_data = 0;
  logic         dma_drain_valid = 0;
  logic          dma_drain_ready = 0;
  logic [9:0]   dma_drain_line = 0;
  logic          dma_return_valid = 0;
  logic         dma_return_ready = 1;
  logic  [511:0] dma_return_data = 0;
  logic         reg_req = 0;
  logic          reg_ack = 0;
  logic         reg_write = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic  [31:0]  reg_rdata = 0;
  logic         scan_en = 0;
  logic [20:0]  scan_in = 0;
  wire  [20:0]  scan_out;

  // outputs of the unit, and their values captured mid-cycle: the kit's flop model can change a net within
  // the clock edge, so every process judges the values held before the edge
  wire dut_rf_op_ready;
  wire dut_rf_st_ready;
  wire dut_rf_ld_valid;
  wire [511:0] dut_rf_ld_data;
  wire [7:0] dut_rf_ld_mask;
  wire [4:0] dut_rf_ld_vreg;
  wire [2:0] dut_rf_ld_row;
  wire dut_dma_fill_ready;
  wire dut_dma_drain_ready;
  wire dut_dma_return_valid;
  wire [511:0] dut_dma_return_data;
  wire dut_reg_ack;
  wire [31:0] dut_reg_rdata;

  function automatic void capture_core_outputs();
    rf_op_ready = dut_rf_op_ready;
    rf_st_ready = dut_rf_st_ready;
    rf_ld_valid = dut_rf_ld_valid;
    rf_ld_data = dut_rf_ld_data;
    rf_ld_mask = dut_rf_ld_mask;
    rf_ld_vreg = dut_rf_ld_vreg;
    rf_ld_row = dut_rf_ld_row;
    dma_fill_ready = dut_dma_fill_ready;
    dma_drain_ready = dut_dma_drain_ready;
    dma_return_valid = dut_dma_return_valid;
    dma_return_data = dut_dma_return_data;
  endfunction

  function automatic void capture_register_outputs();
    reg_ack = dut_reg_ack;
    reg_rdata = dut_reg_rdata;
  endfunction

  always @(negedge clk)
    capture_core_outputs();

  always @(negedge clk_reg)
    capture_register_outputs();

  vlsu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .rf_op_valid      (rf_op_valid),
    .rf_op_ready      (dut_rf_op_ready),
    .rf_op_store      (rf_op_store),
    .rf_op_base       (rf_op_base),
    .rf_op_stride     (rf_op_stride),
    .rf_op_vreg       (rf_op_vreg),
    .rf_op_length     (rf_op_length),
    .rf_st_valid      (rf_st_valid),
    .rf_st_ready      (dut_rf_st_ready),
    .rf_st_data       (rf_st_data),
    .rf_ld_valid      (dut_rf_ld_valid),
    .rf_ld_ready      (rf_ld_ready),
    .rf_ld_data       (dut_rf_ld_data),
    .rf_ld_mask       (dut_rf_ld_mask),
    .rf_ld_vreg       (dut_rf_ld_vreg),
    .rf_ld_row        (dut_rf_ld_row),
    .dma_fill_valid   (dma_fill_valid),
    .dma_fill_ready   (dut_dma_fill_ready),
    .dma_fill_line    (dma_fill_line),
    .dma_fill_data    (dma_fill_data),
    .dma_drain_valid  (dma_drain_valid),
    .dma_drain_ready  (dut_dma_drain_ready),
    .dma_drain_line   (dma_drain_line),
    .dma_return_valid (dut_dma_return_valid),
    .dma_return_ready (dma_return_ready),
    .dma_return_data  (dut_dma_return_data),
    .reg_req          (reg_req),
    .reg_ack          (dut_reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (dut_reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  function automatic logic [31:0] random32();
    return $urandom();
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [63:0] random_word();
    return {random32(), random32()};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 8; w++)
      line[64*w +: 64] = random_word();
    return line;
  endfunction

  // error reporting
  longint cycle = 0;
  int errors = 0;
  int error_limit = 12;
  int notes = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $error("stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // reference model
  logic [63:0] memory [8192];
  bit          known [8192];
  logic [7:0]  hash_model = 0;
  logic [1:0]  trim_model = 0;
  logic [31:0] load_count = 0;
  logic [31:0] store_count = 0;
  logic [31:0] fill_count = 0;
  logic [31:0] drain_count = 0;
  logic [31:0] row_order_count = 0;

  function automatic int bank_of(logic [12:0] address, logic [7:0] hash);
    logic [2:0] bank;
    bank = address[2:0] ^ address[5:3];
    if (hash[address[12:10]])
      bank = bank ^ address[8:6];
    return int'(bank);
  endfunction

  function automatic int location(logic [12:0] address, logic [7:0] hash);
    return bank_of(address, hash) * 1024 + int'(address[12:3]);
  endfunction

  function automatic logic [12:0] element_address(logic [12:0] base, logic [12:0] stride, int element);
    return base + 13'(element) * stride;
  endfunction

  function automatic int trailing_zeros(logic [12:0] stride);
    for (int i = 0; i < 13; i++)
      if (stride[i])
        return i;
    return 13;
  endfunction

  function automatic bit is_permuted(logic [12:0] base, logic [12:0] stride, int length, logic [7:0] hash);
    int  k;
    bit  mode;
    int  magnitude;
    int  region;
    int  offset;
    int  crossings;
    k = trailing_zeros(stride);
    mode = hash[base[12:10]];
    if (mode ? (k < 3 || k > 5) : (k > 3))
      return 0;
    magnitude = stride[12] ? 8192 - int'(stride) : int'(stride);
    if (magnitude <= 1024) begin
      offset = int'(base[9:0]);
      if (stride[12])
        offset = 1023 - offset;
      crossings = (offset + (length - 1) * magnitude) / 1024;
      if (crossings < 7) begin
        region = int'(base[12:10]);
        for (int step = 0; step <= crossings; step++) begin
          if (hash[region] != mode)
            return 0;
          region = stride[12] ? (region + 7) % 8 : (region + 1) % 8;
        end
        return 1;
      end
    end
    return hash == {8{mode}};
  endfunction

  function automatic int row_order_slots(logic [12:0] base, logic [12:0] stride, int length, logic [7:0] hash);
    int total;
    int count [8];
    int largest;
    total = 0;
    for (int row = 0; row * 8 < length; row++) begin
      for (int b = 0; b < 8; b++)
        count[b] = 0;
      largest = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (row * 8 + lane < length) begin
          int b;
          b = bank_of(element_address(base, stride, row * 8 + lane), hash);
          count[b]++;
          if (count[b] > largest)
            largest = count[b];
        end
      end
      total += largest;
    end
    return total;
  endfunction

  logic [7:0] regions_to_forget = 0;

  function automatic void invalidate_regions(logic [7:0] changed);
    regions_to_forget = regions_to_forget | changed;
  endfunction

  // writes that a core reset may leave partly done
  int     written_item [$];
  int     written_place [$];
  longint write_time [int];

  function automatic void log_write(int id, int place);
    written_item.push_back(id);
    written_place.push_back(place);
  endfunction

  function automatic void prune_write_log();
    while (written_item.size() > 0 && write_time.exists(written_item[0]) && write_time[written_item[0]] < cycle - 1024) begin
      void'(written_item.pop_front());
      void'(written_place.pop_front());
    end
  endfunction

  // stimulus queues and bookkeeping
  int           next_id = 1;
  operation_t   operation_queue [$];
  line_t        fill_queue [$];
  line_t        drain_queue [$];
  store_row_t   store_rows [$];
  store_rows_t  stores_waiting [$];
  load_row_t    expected_rows [$];
  return_line_t expected_returns [$];
  int           open_loads [$];

  operation_t   current_operation;
  line_t        current_fill;
  line_t        current_drain;
  logic         store_row_valid = 0;
  logic [511:0] store_row_data = 0;
  int           store_row_lanes = 0;
  logic         early_row_enable = 1;
  logic         early_row_ok = 0;
  logic [511:0] early_row_data = 0;
  // changed only while no store is queued or owes rows, so that rows stay in store order
  bit           rows_with_operation = 0;

  // the early row is offered only in a cycle in which both readies are high, so it never falls untaken
  assign rf_st_valid = store_row_valid | (early_row_ok & rf_op_valid & rf_op_store & rf_op_ready & rf_st_ready);
  assign rf_st_data = store_row_valid ? store_row_data : early_row_data;

  // traffic knobs
  bit hold_items = 0;
  bit hold_rows = 0;
  int row_delay = 0;
  int row_gap_percent = 0;
  int load_ready_percent = 100;
  bit load_ready_low = 0;
  int return_ready_percent = 100;
  bit return_ready_low = 0;

  // timing records
  longint accepted_at [int];
  bit     load_timed [int];
  bit     load_clean [int];
  bit     line_after [int];
  longint finished_at [int];
  longint first_row_at [int];
  longint elements_at [int];
  string  load_description [int];
  longint first_load_row_at [int];
  int     max_latency = -1;
  int     timed_loads = 0;
  int     max_spacing = -1;
  int     spacing_pairs = 0;
  bit     record_spacing = 0;
  longint quiet_since = 0;
  longint operation_presented_at = 0;
  longint fill_presented_at [int];
  longint drain_presented_at [int];
  longint previous_timed_load_at = -1000;
  int     same_cycle_triples = 0;
  int     same_cycle_pairs = 0;
  int     same_cycle_line_pairs = 0;
  longint port_elements = 0;
  longint load_rows_received = 0;
  longint load_rows_held = 0;
  longint returns_received = 0;
  real    store_stream_rate = 0.0;

  longint last_acceptance = 0;

  // arbitration: what waited in the cycle before. Tags and buffer entries are not seen at the ports, so a
  // wait counts only where the far end surely had room, and a rule is judged only where it holds either way
  bit operation_since_line = 0;
  bit operation_since_fill = 0;
  bit unit_started = 0;
  bit fill_refused = 0;
  bit fill_refused_started = 0;
  bit operation_waited = 0;
  bit operation_may_have_waited = 0;
  bit load_waited = 0;
  bit line_waited = 0;
  bit rows_were_owed = 0;
  int load_waits = 0;
  int line_waits = 0;
  int fill_turns = 0;

  // lane buffer entries that accepted stores and fills may still hold, oldest first
  longint held_since [$];
  int     held_entries [$];
  int     entries_held = 0;
  int     idle_streak = 0;
  int     busy_streak = 0;

  // reset bookkeeping
  int     core_release_edges = 100;
  int     register_release_edges = 100;
  longint core_reset_count = 0;
  real    core_reset_at = -1.0;
  real    register_reset_at = -1.0;

  // output history for stability checks
  logic         previous_load_valid = 0;
  logic         previous_load_ready = 0;
  logic [511:0] previous_load_data = 0;
  logic [7:0]   previous_load_mask = 0;
  logic [4:0]   previous_load_vreg = 0;
  logic [2:0]   previous_load_row = 0;
  logic         previous_return_valid = 0;
  logic         previous_return_ready = 0;
  logic [511:0] previous_return_data = 0;

  function automatic operation_t make_operation(bit store, logic [12:0] base, logic [12:0] stride, int length);
    operation_t operation;
    operation.id = next_id++;
    operation.store = store;
    operation.base = base;
    operation.stride = stride;
    operation.vreg = 5'(random32());
    operation.length = length;
    operation.length_field = (length == 64 && random32()[0]) ? 7'd0 : 7'(length);
    operation.data = 0;
    operation.not_before = 0;
    operation.rows_queued = 0;
    return operation;
  endfunction

  function automatic int push_operation(bit store, logic [12:0] base, logic [12:0] stride, int length);
    operation_t operation;
    operation = make_operation(store, base, stride, length);
    operation_queue.push_back(operation);
    return operation.id;
  endfunction

  function automatic int push_fill(logic [9:0] line);
    line_t item;
    item.id = next_id++;
    item.line = line;
    item.data = 0;
    item.not_before = 0;
    fill_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_drain(logic [9:0] line);
    line_t item;
    item.id = next_id++;
    item.line = line;
    item.data = 0;
    item.not_before = 0;
    drain_queue.push_back(item);
    return item.id;
  endfunction

  function automatic void hold_entries(int count);
    held_since.push_back(cycle);
    held_entries.push_back(count);
    entries_held += count;
  endfunction

  // an item's return shows that every store and fill issued before it has freed its entries
  function automatic void release_entries(longint accepted_before);
    while (held_since.size() > 0 && held_since[0] < accepted_before) begin
      entries_held -= held_entries.pop_front();
      void'(held_since.pop_front());
    end
  endfunction

  // acceptance into the model, in issue order
  function automatic void accept_operation(operation_t operation, bit early_row_taken);
    bit permuted;
    int slots;
    int rows;
    permuted = is_permuted(operation.base, operation.stride, operation.length, hash_model);
    slots = permuted ? 8 : row_order_slots(operation.base, operation.stride, operation.length, hash_model);
    rows = (operation.length + 7) / 8;
    accepted_at[operation.id] = cycle;
    elements_at[operation.id] = port_elements;
    if (!permuted)
      row_order_count++;

    if (operation.store) begin
      store_count++;
      quiet_since = cycle;
      hold_entries(rows);
      for (int i = 0; i < operation.length; i++) begin
        int place;
        place = location(element_address(operation.base, operation.stride, i), hash_model);
        memory[place] = operation.data[64*i +: 64];
        known[place] = 1;
        log_write(operation.id, place);
      end
      write_time[operation.id] = 64'h7fff_ffff_ffff_ffff;
      for (int row = early_row_taken ? 1 : 0; row < rows && !operation.rows_queued; row++) begin
        store_row_t entry;
        entry.data = operation.data[512*row +: 512];
        entry.lanes = operation.length - 8 * row < 8 ? operation.length - 8 * row : 8;
        entry.not_before = row_delay > 0 ? cycle + row_delay : 0;
        store_rows.push_back(entry);
      end
      if (early_row_taken && rows == 1)
        write_time[operation.id] = cycle;
      else begin
        store_rows_t waiting;
        waiting.id = operation.id;
        waiting.rows_left = early_row_taken ? rows - 1 : rows;
        stores_waiting.push_back(waiting);
      end
    end else begin
      load_count++;
      load_timed[operation.id] = operation.length == 64 && slots == 8;
      load_description[operation.id] = $sformatf("base %h stride %h, %s, accepted in cycle %0d", operation.base,
                                                 operation.stride, permuted ? "permuted" : "row order", cycle);
      // timed while rf_ld_ready stays high from here to the last row and no line is accepted after this cycle
      load_clean[operation.id] = rf_ld_ready;
      line_after[operation.id] = 0;
      open_loads.push_back(operation.id);
      for (int row = 0; row < rows; row++) begin
        load_row_t expected;
        expected.load = operation.id;
        expected.vreg = operation.vreg;
        expected.row = 3'(row);
        expected.mask = 0;
        expected.known = 0;
        expected.data = 0;
        expected.last = row == rows - 1;
        for (int lane = 0; lane < 8; lane++) begin
          int element;
          element = row * 8 + lane;
          if (element < operation.length) begin
            int place;
            place = location(element_address(operation.base, operation.stride, element), hash_model);
            expected.mask[lane] = 1;
            expected.known[lane] = known[place];
            expected.data[64*lane +: 64] = memory[place];
          end
        end
        expected_rows.push_back(expected);
      end

      // back-to-back issue spacing
      if (load_timed[operation.id]) begin
        if (previous_timed_load_at >= 0 && quiet_since < previous_timed_load_at - 32
            && operation_presented_at <= previous_timed_load_at + 1) begin
          int spacing;
          spacing = int'(cycle - previous_timed_load_at);
          spacing_pairs++;
          if (record_spacing && spacing > max_spacing)
            max_spacing = spacing;
          if (spacing > ISSUE_LIMIT)
            fail($sformatf("back-to-back 8-slot loads accepted %0d cycles apart, limit %0d (base %h stride %h)",
                           spacing, ISSUE_LIMIT, operation.base, operation.stride));
        end
        previous_timed_load_at = cycle;
      end else
        previous_timed_load_at = -1000;
    end
  endfunction

  function automatic void accept_fill(line_t item);
    fill_count++;
    hold_entries(1);
    accepted_at[item.id] = cycle;
    for (int w = 0; w < 8; w++) begin
      int place;
      place = location({item.line, 3'(w)}, hash_model);
      memory[place] = item.data[64*w +: 64];
      known[place] = 1;
      log_write(item.id, place);
    end
    write_time[item.id] = cycle;
  endfunction

  function automatic void accept_drain(line_t item);
    return_line_t expected;
    drain_count++;
    accepted_at[item.id] = cycle;
    expected.drain = item.id;
    expected.line = item.line;
    for (int w = 0; w < 8; w++) begin
      int place;
      place = location({item.line, 3'(w)}, hash_model);
      expected.known[w] = known[place];
      expected.data[64*w +: 64] = memory[place];
    end
    expected_returns.push_back(expected);
  endfunction

  // +reference_fault flips one bit of one expected element, to show that a wrong reference fails the run
  bit reference_fault = 0;

  function automatic void check_load_row(load_row_t expected);
    if (reference_fault && expected.known[0]) begin
      expected.data[0] = ~expected.data[0];
      reference_fault = 0;
    end
    if (rf_ld_vreg !== expected.vreg || rf_ld_row !== expected.row || rf_ld_mask !== expected.mask)
      fail($sformatf("load row: vreg %0d row %0d mask %b, expected vreg %0d row %0d mask %b",
                     rf_ld_vreg, rf_ld_row, rf_ld_mask, expected.vreg, expected.row, expected.mask));
    for (int lane = 0; lane < 8; lane++) begin
      if (!expected.mask[lane]) begin
        if (rf_ld_data[64*lane +: 64] !== 64'd0)
          fail($sformatf("load row %0d lane %0d outside the mask is %h, expected 0", expected.row, lane,
                         rf_ld_data[64*lane +: 64]));
      end else if (expected.known[lane] && rf_ld_data[64*lane +: 64] !== expected.data[64*lane +: 64])
        fail($sformatf("load %0d row %0d lane %0d: data %h, expected %h", expected.load, expected.row, lane,
                       rf_ld_data[64*lane +: 64], expected.data[64*lane +: 64]));
    end
  endfunction

  function automatic void finish_load(int id);
    int latency;
    latency = int'(cycle - accepted_at[id]);
    finished_at[id] = cycle;
    if (open_loads.size() == 0 || open_loads[0] != id)
      fail("load rows finished out of order");
    else
      void'(open_loads.pop_front());
    if (load_timed[id] && load_clean[id] && !line_after[id]) begin
      timed_loads++;
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("load %0d (%s): row 0 %0d and last row %0d cycles after acceptance, limit %0d", id,
                       load_description[id], first_load_row_at[id] - accepted_at[id], latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void check_return(return_line_t expected);
    for (int w = 0; w < 8; w++)
      if (expected.known[w] && dma_return_data[64*w +: 64] !== expected.data[64*w +: 64])
        fail($sformatf("drain of line %0d word %0d: data %h, expected %h", expected.line, w,
                       dma_return_data[64*w +: 64], expected.data[64*w +: 64]));
    finished_at[expected.drain] = cycle;
  endfunction

  // model state lost at a core reset
  function automatic void core_reset_asserted();
    expected_rows.delete();
    expected_returns.delete();
    open_loads.delete();
    stores_waiting.delete();
    store_rows.delete();
    foreach (written_item[i])
      if (!write_time.exists(written_item[i]) || write_time[written_item[i]] >= cycle - 512)
        known[written_place[i]] = 0;
    written_item.delete();
    written_place.delete();
    write_time.delete();
    hash_model = 0;
    trim_model = 0;
    load_count = 0;
    store_count = 0;
    fill_count = 0;
    drain_count = 0;
    row_order_count = 0;
    previous_timed_load_at = -1000;
    held_since.delete();
    held_entries.delete();
    entries_held = 0;
    core_reset_count++;
  endfunction

  // core clock: checks, transfers and drivers
  always @(posedge clk) begin
    bit operation_taken;
    bit fill_taken;
    bit drain_taken;
    bit row_taken;
    bit early_taken;
    bit next_row_valid;

    cycle = cycle + 1;
    if (regions_to_forget != 0) begin
      for (int place = 0; place < 8192; place++)
        if (regions_to_forget[place / 128 % 8])
          known[place] = 0;
      regions_to_forget = 0;
    end
    operation_taken = 0;
    fill_taken = 0;
    drain_taken = 0;
    row_taken = 0;
    early_taken = 0;

    if (!rst_n) begin
      // judge the unit's own readies, since a reset asserted after the last capture has already taken them low.
      // a reset asserted in this very time step is judged 10 ps later in core_reset_assert, once the gating settles
      if ($realtime != core_reset_at
          && (dut_rf_op_ready || dut_rf_st_ready || dut_dma_fill_ready || dut_dma_drain_ready))
        fail($sformatf("ready high while rst_n is asserted (op %b st %b fill %b drain %b)",
                       dut_rf_op_ready, dut_rf_st_ready, dut_dma_fill_ready, dut_dma_drain_ready));
      store_rows.delete();
      stores_waiting.delete();
      store_row_valid <= 0;
      operation_since_line = 0;
      operation_since_fill = 0;
      unit_started = 0;
      fill_refused = 0;
      fill_refused_started = 0;
      operation_waited = 0;
      operation_may_have_waited = 0;
      load_waited = 0;
      line_waited = 0;
      rows_were_owed = 0;
      previous_load_valid = 0;
      previous_return_valid = 0;
      quiet_since = cycle;
    end else begin
      if (core_release_edges < RELEASE_EDGES) begin
        core_release_edges++;
        if (rf_op_ready || rf_st_ready || dma_fill_ready || dma_drain_ready)
          fail($sformatf("ready high %0d edges after rst_n release, before its synchronizer and reset flops pass it",
                         core_release_edges));
      end

      if ($isunknown({rf_op_ready, rf_st_ready, rf_ld_valid, dma_fill_ready, dma_drain_ready, dma_return_valid}))
        fail($sformatf("unknown ready or valid: op %b st %b ld %b fill %b drain %b return %b", rf_op_ready,
                       rf_st_ready, rf_ld_valid, dma_fill_ready, dma_drain_ready, dma_return_valid));
      if (rf_ld_valid && $isunknown({rf_ld_data, rf_ld_mask, rf_ld_vreg, rf_ld_row}))
        fail("unknown rf_ld payload while rf_ld_valid is high");
      if (dma_return_valid && $isunknown(dma_return_data))
        fail("unknown dma_return_data while dma_return_valid is high");

      // transfers, in issue order
      operation_taken = rf_op_valid && rf_op_ready;
      fill_taken = dma_fill_valid && dma_fill_ready;
      drain_taken = dma_drain_valid && dma_drain_ready;
      row_taken = rf_st_valid && rf_st_ready;
      early_taken = row_taken && !store_row_valid;
      if (early_taken && !(operation_taken && current_operation.store))
        fail("bench fault: early store row without its operation");

      if (operation_taken && fill_taken && drain_taken)
        same_cycle_triples++;
      else if (operation_taken + fill_taken + drain_taken == 2)
        same_cycle_pairs++;
      if (fill_taken && drain_taken && current_fill.line == current_drain.line)
        same_cycle_line_pairs++;

      // arbitration between operations and lines
      if (operation_taken && fill_taken)
        fail("an operation and a fill line accepted in the same cycle");
      if (fill_taken && !fill_refused)
        fail("fill line taken in the first cycle in which it was presented");
      if (fill_taken && operation_waited && !operation_since_fill)
        fail("fill line taken in the cycle after an operation waited, with no operation accepted since the last fill line");
      if (operation_taken && rf_op_store && fill_refused_started && (operation_since_fill || !operation_may_have_waited))
        fail("store accepted in a cycle in which the fill line refused in the cycle before may be taken");
      if ((fill_taken || drain_taken) && load_waited && !operation_since_line)
        fail($sformatf("%s line accepted in the cycle after a load waited, with no operation accepted since the last DMA line",
                       fill_taken ? "fill" : "drain"));
      if (operation_taken && operation_since_line && line_waited)
        fail($sformatf("%s accepted in the cycle after a DMA line waited, with no DMA line accepted since the last operation",
                       rf_op_store ? "store" : "load"));
      load_waits += load_waited;
      line_waits += line_waited;
      fill_turns += fill_refused_started && (operation_since_fill || !operation_may_have_waited);
      if (operation_taken)
        operation_since_fill = 1;
      if (fill_taken)
        operation_since_fill = 0;
      if (fill_taken || drain_taken)
        operation_since_line = 0;
      else if (operation_taken)
        operation_since_line = 1;

      // waits of this cycle, from the counts at the end of the cycle before; a refusal counts only once a
      // ready has risen after the reset
      if (rf_op_ready || rf_st_ready || dma_fill_ready || dma_drain_ready)
        unit_started = 1;
      begin
        bit load_refused;
        bit drain_refused;
        bit store_waits;
        bit no_rows_owed;
        load_refused = unit_started && rf_op_valid && !rf_op_store && !operation_taken;
        drain_refused = unit_started && dma_drain_valid && !drain_taken;
        store_waits = unit_started && rf_op_valid && rf_op_store && !operation_taken;
        fill_refused = dma_fill_valid && !fill_taken;
        fill_refused_started = unit_started && fill_refused;
        no_rows_owed = stores_waiting.size() == 0 && !rows_were_owed && !(operation_taken && rf_op_store);
        rows_were_owed = stores_waiting.size() > 0;
        load_waited = load_refused && expected_rows.size() <= ROWS_OWED_LIMIT && open_loads.size() < LOAD_TAGS
                      && no_rows_owed;
        operation_waited = store_waits || load_waited;
        operation_may_have_waited = store_waits || (load_refused && expected_rows.size() <= ROWS_OWED_LIMIT);
        line_waited = (fill_refused_started && no_rows_owed && entries_held < STORE_QUEUE_DEPTH)
                      || (drain_refused && expected_returns.size() < DRAIN_DEPTH);
      end

      if (fill_taken || drain_taken || !rf_ld_ready) begin
        foreach (open_loads[i]) begin
          if (accepted_at[open_loads[i]] < cycle && (fill_taken || drain_taken))
            line_after[open_loads[i]] = 1;
          if (!rf_ld_ready)
            load_clean[open_loads[i]] = 0;
        end
        quiet_since = cycle;
      end

      // a store's rows are not taken in its own acceptance cycle, so the model's waiting stores before this
      // cycle's acceptance are the ones that may be owed rows
      if (rf_st_ready && stores_waiting.size() == 0)
        fail("rf_st_ready high while no accepted store owes rows");

      if (operation_taken || fill_taken || drain_taken)
        last_acceptance = cycle;
      if (operation_taken) begin
        if (!current_operation.store && rf_op_store)
          fail("bench fault: operation payload changed");
        accept_operation(current_operation, early_taken);
      end
      if (fill_taken)
        accept_fill(current_fill);
      if (drain_taken)
        accept_drain(current_drain);

      if (early_taken)
        first_row_at[current_operation.id] = cycle;
      else if (row_taken && stores_waiting.size() > 0 && !first_row_at.exists(stores_waiting[0].id))
        first_row_at[stores_waiting[0].id] = cycle;
      if (row_taken && !early_taken) begin
        if (stores_waiting.size() == 0)
          fail("store row taken with no accepted store waiting for rows");
        else begin
          stores_waiting[0].rows_left--;
          if (stores_waiting[0].rows_left == 0) begin
            write_time[stores_waiting[0].id] = cycle;
            void'(stores_waiting.pop_front());
          end
        end
      end
      if (early_taken)
        port_elements += current_operation.length < 8 ? current_operation.length : 8;
      else if (row_taken)
        port_elements += store_row_lanes;

      // a fill word would take a queue entry that an earlier store still needs for its rows
      if (fill_taken && stores_waiting.size() > 0)
        fail($sformatf("fill of line %0d accepted while an earlier store waits for %0d rows", current_fill.line,
                       stores_waiting[0].rows_left));

      // load writeback
      if (previous_load_valid && !previous_load_ready) begin
        if (!rf_ld_valid)
          fail("rf_ld_valid fell before its transfer");
        else if (rf_ld_data !== previous_load_data || rf_ld_mask !== previous_load_mask
                 || rf_ld_vreg !== previous_load_vreg || rf_ld_row !== previous_load_row)
          fail("rf_ld payload changed while waiting for rf_ld_ready");
      end
      if (rf_ld_valid && !rf_ld_ready)
        load_rows_held++;
      if (rf_ld_valid) begin
        if (expected_rows.size() == 0)
          fail($sformatf("unexpected load row (vreg %0d row %0d mask %b)", rf_ld_vreg, rf_ld_row, rf_ld_mask));
        else if (rf_ld_ready) begin
          load_row_t expected;
          port_elements += $countones(rf_ld_mask);
          load_rows_received++;
          expected = expected_rows.pop_front();
          release_entries(accepted_at[expected.load]);
          if (expected.row == 0)
            first_load_row_at[expected.load] = cycle;
          check_load_row(expected);
          if (expected.last)
            finish_load(expected.load);
        end
      end
      previous_load_valid = rf_ld_valid;
      previous_load_ready = rf_ld_ready;
      previous_load_data = rf_ld_data;
      previous_load_mask = rf_ld_mask;
      previous_load_vreg = rf_ld_vreg;
      previous_load_row = rf_ld_row;

      // drain returns
      if (previous_return_valid && !previous_return_ready) begin
        if (!dma_return_valid)
          fail("dma_return_valid fell before its transfer");
        else if (dma_return_data !== previous_return_data)
          fail("dma_return_data changed while waiting for dma_return_ready");
      end
      if (dma_return_valid) begin
        if (expected_returns.size() == 0)
          fail("unexpected drain return");
        else if (dma_return_ready) begin
          returns_received++;
          release_entries(accepted_at[expected_returns[0].drain] + 1);
          check_return(expected_returns.pop_front());
        end
      end
      previous_return_valid = dma_return_valid;
      previous_return_ready = dma_return_ready;
      previous_return_data = dma_return_data;
    end

    if (cycle % 1024 == 0)
      prune_write_log();

    // drain watchdog
    if (unit_idle()) begin
      idle_streak++;
      busy_streak = 0;
      if (idle_streak == 100)
        release_entries(cycle);
    end else begin
      idle_streak = 0;
      busy_streak++;
      if (busy_streak > 30000) begin
        fail($sformatf("unit did not drain: %0d operations, %0d fills, %0d drains, %0d store rows, %0d load rows, %0d returns waiting, valid op %b fill %b drain %b row %b",
                       operation_queue.size(), fill_queue.size(), drain_queue.size(), store_rows.size(),
                       expected_rows.size(), expected_returns.size(), rf_op_valid, dma_fill_valid, dma_drain_valid,
                       store_row_valid));
        $display("waiting operation: store %b base %h stride %h length %0d; %0d operations accepted, last at cycle %0d",
                 current_operation.store, current_operation.base, current_operation.stride, current_operation.length,
                 load_count + store_count, last_acceptance);
        $display("BENCH FAIL");
        $finish;
      end
    end

    // operation driver
    if (!rf_op_valid || operation_taken) begin
      if (operation_queue.size() > 0 && !hold_items && cycle + 1 >= operation_queue[0].not_before) begin
        current_operation = operation_queue.pop_front();
        if (current_operation.store)
          for (int i = 0; i < 64; i++)
            current_operation.data[64*i +: 64] = random_word();
        if (current_operation.store && rows_with_operation) begin
          for (int row = 0; row * 8 < current_operation.length; row++) begin
            store_row_t entry;
            entry.data = current_operation.data[512*row +: 512];
            entry.lanes = current_operation.length - 8 * row < 8 ? current_operation.length - 8 * row : 8;
            entry.not_before = 0;
            store_rows.push_back(entry);
          end
          current_operation.rows_queued = 1;
        end
        rf_op_valid <= 1;
        rf_op_store <= current_operation.store;
        rf_op_base <= current_operation.base;
        rf_op_stride <= current_operation.stride;
        rf_op_vreg <= current_operation.vreg;
        rf_op_length <= current_operation.length_field;
        early_row_data <= current_operation.data[511:0];
        operation_presented_at = cycle + 1;
      end else begin
        rf_op_valid <= 0;
        rf_op_store <= random32()[0];
        rf_op_base <= 13'(random32());
        rf_op_stride <= 13'(random32());
        rf_op_vreg <= 5'(random32());
        rf_op_length <= 7'(random32());
      end
    end

    // fill and drain drivers
    if (!dma_fill_valid || fill_taken) begin
      if (fill_queue.size() > 0 && !hold_items && cycle + 1 >= fill_queue[0].not_before) begin
        current_fill = fill_queue.pop_front();
        current_fill.data = random_line();
        fill_presented_at[current_fill.id] = cycle + 1;
        dma_fill_valid <= 1;
        dma_fill_line <= current_fill.line;
        dma_fill_data <= current_fill.data;
      end else begin
        dma_fill_valid <= 0;
        dma_fill_line <= 10'(random32());
      end
    end
    if (!dma_drain_valid || drain_taken) begin
      if (drain_queue.size() > 0 && !hold_items && cycle + 1 >= drain_queue[0].not_before) begin
        current_drain = drain_queue.pop_front();
        drain_presented_at[current_drain.id] = cycle + 1;
        dma_drain_valid <= 1;
        dma_drain_line <= current_drain.line;
      end else begin
        dma_drain_valid <= 0;
        dma_drain_line <= 10'(random32());
      end
    end

    // store row driver
    next_row_valid = store_row_valid;
    if (!rst_n)
      next_row_valid = 0;
    else if (!store_row_valid || (row_taken && !early_taken)) begin
      if (store_rows.size() > 0 && !hold_rows && cycle + 1 >= store_rows[0].not_before
          && random_below(100) >= row_gap_percent) begin
        store_row_lanes <= store_rows[0].lanes;
        store_row_data <= store_rows.pop_front().data;
        next_row_valid = 1;
      end else begin
        next_row_valid = 0;
        store_row_data <= random_line();
      end
    end
    store_row_valid <= next_row_valid;
    early_row_ok <= early_row_enable && !hold_rows && !next_row_valid && store_rows.size() == 0;

    // readies
    rf_ld_ready <= !load_ready_low && random_below(100) < load_ready_percent;
    dma_return_ready <= !return_ready_low && random_below(100) < return_ready_percent;
  end

  // register port master
  bit          register_busy = 0;
  bit          register_aborted = 0;
  bit          core_reset_in_access = 0;
  logic        previous_ack = 0;
  logic        previous_req = 0;
  logic [31:0] previous_rdata = 0;
  bit          request_was_low = 1;
  bit          access_open = 0;
  int          register_reset_edges = 0;

  // an access starts only once reg_req has been low since the last one, and is acknowledged once
  always @(posedge clk_reg) begin
    if (reg_ack && !previous_ack && rst_reg_n) begin
      if (!access_open && !core_reset_in_access)
        fail("reg_ack rose with no access started since the last acknowledge or rst_reg_n");
      access_open = 0;
    end
    if (!reg_req)
      request_was_low = 1;
    if (!rst_reg_n) begin
      // the block's logic is reset from the third edge, so a request at the first two starts an access that
      // the reset cuts
      register_reset_edges++;
      access_open = 0;
      if (register_reset_edges <= 2 && reg_req && request_was_low)
        request_was_low = 0;
    end else begin
      register_reset_edges = 0;
      if (reg_req && request_was_low) begin
        access_open = 1;
        request_was_low = 0;
      end
    end

    if (!rst_reg_n) begin
      // the unit's own reg_ack, as for the core readies
      if ($realtime != register_reset_at && dut_reg_ack)
        fail("reg_ack high while rst_reg_n is asserted");
    end else if (register_release_edges < RELEASE_EDGES) begin
      register_release_edges++;
      if (reg_ack)
        fail("reg_ack high before the register block leaves reset");
    end else begin
      // reg_req is judged as it stood at the previous edge, since the master may drop it on this one
      if (reg_ack && !previous_ack && !previous_req)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && previous_ack && previous_req && !core_reset_in_access)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && previous_ack && reg_rdata !== previous_rdata && !core_reset_in_access)
        fail("reg_rdata changed while reg_ack was high");
    end
    if (!rst_n)
      core_reset_in_access = register_busy;
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  // one process serves every register access, so callers only queue a request and wait
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests [$];
  int                register_issued = 0;
  int                register_served = 0;
  logic [31:0]       register_results [int];
  logic [31:0]       register_last_data = 0;
  bit                register_last_completed = 0;
  bit                register_last_write = 0;
  realtime           register_last_acknowledged_at = 0;
  bit                register_completions [int];

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    register_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    register_requests.push_back(request);
    register_busy = 1;
    register_issued++;
    ticket = register_issued;
    wait (register_served >= ticket);
    read_data = register_results[ticket];
    completed = register_completions[ticket];
    register_results.delete(ticket);
    register_completions.delete(ticket);
  endtask

  initial begin : register_master
    register_request_t request;
    int waited;
    logic [31:0] read_data;
    bit completed;
    realtime acknowledged_at;
    forever begin
      @(posedge clk_reg);
      if (register_requests.size() > 0 && rst_reg_n) begin
        request = register_requests.pop_front();
        completed = 0;
        read_data = 0;
        acknowledged_at = 0;
        register_aborted = 0;
        core_reset_in_access = !rst_n;
        reg_write <= request.write;
        reg_addr <= request.address;
        reg_wdata <= request.data;
        reg_req <= 1;
        waited = 0;
        while (!register_aborted) begin
          @(posedge clk_reg);
          if (register_aborted)
            break;
          if (reg_ack && reg_req) begin
            read_data = reg_rdata;
            completed = 1;
            acknowledged_at = $realtime;
            reg_req <= 0;
            break;
          end
          waited++;
          if (waited > 4000) begin
            fail($sformatf("register access to %h not acknowledged", request.address));
            reg_req <= 0;
            break;
          end
        end
        waited = 0;
        while (completed && !register_aborted) begin
          @(posedge clk_reg);
          if (register_aborted || !reg_ack)
            break;
          waited++;
          if (waited > 4000) begin
            fail("reg_ack did not fall after reg_req fell");
            break;
          end
        end
        reg_write <= random32()[0];
        reg_addr <= 12'(random32());
        reg_wdata <= random32();
        register_served++;
        register_results[register_served] = read_data;
        register_completions[register_served] = completed;
        register_last_data = read_data;
        register_last_completed = completed;
        register_last_write = request.write;
        register_last_acknowledged_at = acknowledged_at;
        if (register_requests.size() == 0)
          register_busy = 0;
      end
    end
  end

  // the result of a forked access is read from the master, because the forked task may copy out its
  // outputs only after the caller has woken
  task automatic wait_register_result(output logic [31:0] data, output bit completed);
    wait (!register_busy);
    data = register_last_data;
    completed = register_last_completed;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    register_access(0, address, 0, data, completed);
    if (!completed)
      fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    register_access(1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("register write of %h did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // sensor code through the register port: the model counts up once every 64 cycles and returns the trim in bits 1:0
  task automatic check_sensor();
    logic [31:0] first;
    logic [31:0] second;
    longint      first_cycle;
    int          steps;
    int          expected;
    register_read(SENSOR_CODE, first);
    first_cycle = cycle;
    wait_cycles(1500 + random_below(1000));
    register_read(SENSOR_CODE, second);
    if (first[1:0] !== trim_model || second[1:0] !== trim_model)
      fail($sformatf("SENSOR_CODE %h and %h do not carry the trim %0d", first, second, trim_model));
    steps = int'(8'(second[9:2] - first[9:2]));
    expected = int'(cycle - first_cycle) / 64;
    if (steps < expected - 3 || steps > expected + 3)
      fail($sformatf("SENSOR_CODE rose by %0d steps in %0d cycles, expected about %0d", steps, cycle - first_cycle, expected));
  endtask

  // waits
  function automatic bit unit_idle();
    return operation_queue.size() == 0 && fill_queue.size() == 0 && drain_queue.size() == 0
           && !rf_op_valid && !dma_fill_valid && !dma_drain_valid
           && store_rows.size() == 0 && !store_row_valid
           && expected_rows.size() == 0 && expected_returns.size() == 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    idle_streak = 0;
    wait (idle_streak >= 24);
  endtask

  task automatic wait_accepted(int id, int limit = 4000);
    int waited;
    waited = 0;
    while (!accepted_at.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("item %0d was not accepted in %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_no_valid();
    while (operation_queue.size() > 0 || fill_queue.size() > 0 || drain_queue.size() > 0
           || rf_op_valid || dma_fill_valid || dma_drain_valid)
      @(posedge clk);
  endtask

  // hash writes with items held back, so the model knows which side of the change each item is on
  task automatic set_hash(logic [7:0] value);
    hold_items = 1;
    wait_no_valid();
    invalidate_regions(hash_model ^ value);
    hash_model = value;
    register_write(BANK_HASH, {24'(random32()), value});
    hold_items = 0;
  endtask

  int check_requested = 0;
  int check_served = 0;
  bit check_status = 1;

  task automatic check_registers(bit with_status = 1);
    check_status = with_status;
    check_requested++;
    wait (check_served >= check_requested);
  endtask

  initial begin : register_checker
    forever begin
      wait (check_served < check_requested);
      wait_idle();
      expect_register(BANK_HASH, 32'hffff_ffff, {24'd0, hash_model});
      expect_register(SENSOR_TRIM, 32'h3, {30'd0, trim_model});
      if (check_status)
        expect_register(STATUS, 32'h3, 0);
      expect_register(LOAD_COUNT, 32'hffff_ffff, load_count);
      expect_register(STORE_COUNT, 32'hffff_ffff, store_count);
      expect_register(FILL_COUNT, 32'hffff_ffff, fill_count);
      expect_register(DRAIN_COUNT, 32'hffff_ffff, drain_count);
      expect_register(ROW_ORDER_COUNT, 32'hffff_ffff, row_order_count);
      check_served = check_requested;
    end
  end

  // resets
  task automatic core_reset_assert();
    core_reset_at = $realtime;
    rst_n = 0;
    core_reset_asserted();
    #0.01;
    if (dut_rf_op_ready || dut_rf_st_ready || dut_dma_fill_ready || dut_dma_drain_ready)
      fail("ready still high in the cycle in which rst_n is asserted");
    capture_core_outputs();
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    core_reset_assert();
    #(real'(cycles) * period_ns - 0.01);
    rst_n = 1;
    core_release_edges = 0;
  endtask

  task automatic register_reset_assert(bit drop_request = 1);
    register_reset_at = $realtime;
    rst_reg_n = 0;
    if (drop_request) begin
      register_aborted = 1;
      reg_req = 0;
    end
    #0.01;
    if (dut_reg_ack)
      fail("reg_ack still high in the cycle in which rst_reg_n is asserted");
    capture_register_outputs();
  endtask

  task automatic register_reset(int cycles, bit drop_request = 1);
    register_reset_assert(drop_request);
    #(real'(cycles) * register_period_ns - 0.01);
    rst_reg_n = 1;
    register_release_edges = 0;
  endtask

  // both resets, the second asserted stagger_ns after the first; both are released when the later one has
  // lasted the register reset's minimum, which also covers the core reset's
  task automatic both_resets(real stagger_ns = 0.0, bit core_first = 1);
    real hold;
    hold = real'(REGISTER_RESET_CYCLES) * register_period_ns;
    if (real'(CORE_RESET_CYCLES) * period_ns > hold)
      hold = real'(CORE_RESET_CYCLES) * period_ns;
    if (core_first)
      core_reset_assert();
    else
      register_reset_assert();
    if (stagger_ns > 0.01)
      #(stagger_ns - 0.01);
    if (core_first)
      register_reset_assert();
    else
      core_reset_assert();
    #(hold - 0.01);
    rst_n = 1;
    rst_reg_n = 1;
    core_release_edges = 0;
    register_release_edges = 0;
  endtask

  // a directed case ends with a bounded wait; a hang is reported and cleared by a core reset, so that the
  // cases after it still run
  task automatic finish_case(string name, int limit = 4000);
    int waited;
    idle_streak = 0;
    waited = 0;
    while (idle_streak < 24 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (idle_streak >= 24)
      return;
    fail($sformatf("%s did not complete in %0d cycles: %0d operations, %0d fills, %0d drains, %0d store rows, %0d load rows and %0d returns waiting, valid op %b fill %b drain %b row %b",
                   name, limit, operation_queue.size(), fill_queue.size(), drain_queue.size(), store_rows.size(),
                   expected_rows.size(), expected_returns.size(), rf_op_valid, dma_fill_valid, dma_drain_valid,
                   store_row_valid));
    operation_queue.delete();
    fill_queue.delete();
    drain_queue.delete();
    hold_items = 0;
    hold_rows = 0;
    row_delay = 0;
    row_gap_percent = 0;
    load_ready_low = 0;
    return_ready_low = 0;
    load_ready_percent = 100;
    return_ready_percent = 100;
    core_reset(CORE_RESET_CYCLES);
    idle_streak = 0;
    waited = 0;
    while (idle_streak < 24) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("the unit did not recover from a core reset after %s", name));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // stimulus helpers
  function automatic logic [12:0] class_stride(int k);
    int limit;
    int sigma;
    limit = 4095 >> k;
    if (random_below(2) == 0 && limit >= 15)
      sigma = random_below(8) * 2 + 1;
    else
      sigma = random_below((limit + 1) / 2) * 2 + 1;
    return random32()[0] ? 13'(-(sigma << k)) : 13'(sigma << k);
  endfunction

  function automatic logic [12:0] small_power_stride(int k, output logic [12:0] base);
    logic [12:0] stride;
    int group;
    group = 1 << (k + 3);
    if (random32()[0]) begin
      stride = 13'(1 << k);
      base = 13'(random_below(8192 / group) * group);
    end else begin
      stride = 13'(-(1 << k));
      base = 13'(random_below(8192 / group) * group + 7 * (1 << k));
    end
    return stride;
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(4);
    if (pick == 0)
      return 64;
    if (pick == 1)
      return random_below(8) + 1;
    return random_below(64) + 1;
  endfunction

  task automatic fill_everything();
    for (int line = 0; line < 1024; line++)
      void'(push_fill(10'(line)));
    wait_idle();
  endtask

  task automatic drain_everything();
    for (int line = 0; line < 1024; line++)
      void'(push_drain(10'(line)));
    wait_idle();
  endtask

  // a stream of 64-element loads in one conflict-free class
  task automatic load_burst(int count, bit mode);
    for (int i = 0; i < count; i++) begin
      logic [12:0] base;
      logic [12:0] stride;
      base = 13'(random32());
      if (mode && random_below(4) == 0)
        stride = small_power_stride(random_below(3), base);
      else
        stride = class_stride(mode ? 3 + random_below(3) : random_below(4));
      void'(push_operation(0, base, stride, 64));
    end
    wait_idle();
  endtask

  task automatic class_operations(bit mode, int count);
    for (int i = 0; i < count; i++) begin
      logic [12:0] base;
      logic [12:0] stride;
      base = 13'(random32());
      if (mode && random_below(4) == 0)
        stride = small_power_stride(random_below(3), base);
      else
        stride = class_stride(mode ? 3 + random_below(3) : random_below(4));
      void'(push_operation(random32()[0], base, stride, random_below(3) == 0 ? random_length() : 64));
      if (random_below(8) == 0)
        wait_idle();
    end
    wait_idle();
  endtask

  // store then load of the same words, so the load reads the store back
  task automatic store_then_load(logic [12:0] base, logic [12:0] stride, int length);
    void'(push_operation(1, base, stride, length));
    void'(push_operation(0, base, stride, length));
    if (random_below(2) == 0)
      void'(push_operation(0, base + 13'(random_below(16)), 13'd1, 64));
  endtask

  task automatic random_traffic(int count, int dma_percent, int line_range);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = random_below(100);
      if (pick < dma_percent) begin
        if (random32()[0])
          void'(push_fill(10'(random_below(line_range))));
        else
          void'(push_drain(10'(random_below(line_range))));
      end else begin
        logic [12:0] base;
        logic [12:0] stride;
        int kind;
        base = 13'(random_below(line_range * 8));
        kind = random_below(6);
        if (kind == 0)
          stride = 13'(random32());
        else if (kind == 1)
          stride = 0;
        else if (kind == 2)
          stride = class_stride(3 + random_below(3));
        else
          stride = class_stride(random_below(4));
        void'(push_operation(random32()[0], base, stride, random_length()));
      end
      if (random_below(16) == 0)
        wait_cycles(random_below(40));
    end
  endtask

  // directed cases, run before the long phases of their runs

  // a 64-element load right behind a store meets the latency from its own acceptance
  task automatic case_load_behind_store();
    int store;
    int load;
    store = push_operation(1, 13'h100, 13'd1, 64);
    load = push_operation(0, 13'h100, 13'd1, 64);
    finish_case("load behind a store");
    if (finished_at.exists(load))
      $display("load behind a store: accepted %0d cycles after the store, last row %0d cycles after its acceptance",
               accepted_at[load] - accepted_at[store], finished_at[load] - accepted_at[load]);
  endtask

  // a one-element store to word 1, then a permuted 64-element load with rf_ld_ready high
  task automatic case_permuted_load_latency();
    int load;
    void'(push_operation(1, 13'd0, 13'd1, 64));
    finish_case("store of words 0 to 63");
    void'(push_operation(1, 13'd1, 13'd1, 1));
    load = push_operation(0, 13'd0, 13'd1, 64);
    finish_case("permuted load after a one-word store");
    if (finished_at.exists(load)) begin
      $display("permuted load after a one-word store: last row in cycle %0d", finished_at[load] - accepted_at[load]);
      if (finished_at[load] - accepted_at[load] > LATENCY_LIMIT)
        fail($sformatf("permuted load after a one-word store: last row in cycle %0d, limit %0d",
                       finished_at[load] - accepted_at[load], LATENCY_LIMIT));
    end
  endtask

  // stores at stride 32 and stride 0, which put 32 and 64 elements in one bank, complete and read back
  task automatic case_crowded_stores();
    store_then_load(13'd0, 13'd32, 64);
    finish_case("stride 32 store of 64 elements");
    void'(push_operation(1, 13'd40, 13'd0, 64));
    void'(push_operation(0, 13'd40, 13'd1, 1));
    finish_case("stride 0 store of 64 elements");
  endtask

  // a one-element store ahead of a full load
  task automatic case_short_store_then_load();
    void'(push_operation(1, 13'd0, 13'd1, 1));
    void'(push_operation(0, 13'd0, 13'd1, 64));
    finish_case("one-element store then 64-element load");
  endtask

  // a drain of line 7 accepted four cycles after a store of words 0 to 63
  task automatic case_drain_behind_store();
    int store;
    int drain;
    line_t item;
    store = push_operation(1, 13'd0, 13'd1, 64);
    wait_accepted(store);
    item.id = next_id++;
    item.line = 10'd7;
    item.data = 0;
    item.not_before = accepted_at.exists(store) ? accepted_at[store] + 4 : 0;
    drain_queue.push_back(item);
    drain = item.id;
    finish_case("drain of line 7 behind a store");
    if (accepted_at.exists(drain) && accepted_at.exists(store) && accepted_at[drain] != accepted_at[store] + 4) begin
      $display("note: the drain was accepted %0d cycles after the store, not 4", accepted_at[drain] - accepted_at[store]);
      notes++;
    end
  endtask

  // a drain offered in the cycle after a 16-element stride-0 store to its line returns element 15
  task automatic case_drain_behind_repeated_store();
    for (int i = 0; i < 4; i++) begin
      logic [9:0] line;
      logic [12:0] word;
      int store;
      line_t item;
      line = 10'(16 + 8 * i + random_below(8));
      word = {line, 3'(random_below(8))};
      void'(push_fill(line));
      finish_case("fill ahead of a repeated store");
      store = push_operation(1, word, 13'd0, 16);
      wait_accepted(store);
      item.id = next_id++;
      item.line = line;
      item.data = 0;
      item.not_before = accepted_at.exists(store) ? accepted_at[store] + 1 : 0;
      drain_queue.push_back(item);
      finish_case("drain behind a stride-0 store");
    end
  endtask

  // a fill waits while an accepted store's rows are held back for 20 cycles; a drain after both returns the
  // fill's data
  task automatic case_fill_behind_waiting_store();
    for (int i = 0; i < 4; i++) begin
      logic [9:0] line;
      int store;
      int fill;
      line = 10'(48 + i);
      hold_rows = 1;
      store = push_operation(1, {line, 3'(random_below(8))}, i < 2 ? 13'd0 : 13'd1, i % 2 == 0 ? 64 : 1);
      wait_accepted(store);
      fill = push_fill(line);
      wait_cycles(20);
      if (accepted_at.exists(fill))
        fail("a fill was accepted while an earlier store waited for its rows");
      hold_rows = 0;
      finish_case("fill behind a store that waits for rows");
      void'(push_drain(line));
      finish_case("drain after a store and a fill");
    end
  endtask

  // a fill offered one cycle ahead of a drain and a permuted load, at each step of a permuted load in front
  // and after it; the lines go first, and the load still meets its latency. The load is at stride 1 from
  // word 56 of a 64-word block, so its row 0 is complete only at step 7 and the bound has no slack
  task automatic case_load_behind_lines();
    for (int offset = 2; offset <= 13; offset++) begin
      int first;
      int second;
      line_t fill;
      line_t drain;
      operation_t load;
      longint start;
      first = push_operation(0, 13'(random32()), class_stride(random_below(4)), 64);
      wait_accepted(first);
      start = accepted_at.exists(first) ? accepted_at[first] : cycle;
      fill.id = next_id++;
      fill.line = 10'(random32());
      fill.data = 0;
      fill.not_before = start + offset - 1;
      drain.id = next_id++;
      drain.line = random32()[0] ? fill.line : 10'(random32());
      drain.data = 0;
      drain.not_before = start + offset;
      load = make_operation(0, {7'(random32()), 6'd56}, 13'd1, 64);
      load.not_before = start + offset;
      second = load.id;
      fill_queue.push_back(fill);
      drain_queue.push_back(drain);
      operation_queue.push_back(load);
      finish_case("permuted load behind a fill and a drain");
      if (finished_at.exists(second) && accepted_at.exists(fill.id) && accepted_at.exists(drain.id))
        $display("load behind lines, offset %0d: fill %0d, drain %0d, load %0d cycles after the first load, last row in cycle %0d",
                 offset, accepted_at[fill.id] - start, accepted_at[drain.id] - start, accepted_at[second] - start,
                 finished_at[second] - accepted_at[second]);
    end
  endtask

  // two permuted stores with every row in wait behind a 64-slot stride-0 load, so every store data queue holds
  // 16 of its 24 entries when a fill of a line that both stores wrote is offered; a drain and a load after it
  // return the fill's data
  task automatic case_fill_behind_full_queues();
    for (int i = 0; i < 2; i++) begin
      logic [12:0] base;
      logic [9:0] line;
      int second;
      int fill;
      base = 13'(64 * (96 + i));
      line = base[12:3] + 10'(random_below(8));
      void'(push_operation(0, 13'(random32()), 13'd0, 64));
      void'(push_operation(1, base, 13'd1, 64));
      second = push_operation(1, base, 13'd1, 64);
      wait_accepted(second);
      fill = push_fill(line);
      wait_accepted(fill);
      if (accepted_at.exists(fill) && accepted_at.exists(second))
        $display("fill behind two stores: accepted %0d cycles after the second store", accepted_at[fill] - accepted_at[second]);
      void'(push_drain(line));
      void'(push_operation(0, base, 13'd1, 64));
      finish_case("fill behind stores that wait for their writes");
    end
  endtask

  // row 0 of a store offered exactly one, two and three cycles after the operation, then a load of its words
  task automatic case_late_store_rows();
    early_row_enable = 0;
    for (int delay = 1; delay <= 3; delay++)
      for (int shape = 0; shape < 4; shape++) begin
        logic [12:0] base;
        logic [12:0] stride;
        int length;
        int store;
        base = shape == 2 ? 13'(random32()) : 13'(shape);
        stride = shape == 0 ? 13'd0 : 13'd1;
        length = shape == 0 ? 4 : shape == 1 ? 1 : shape == 2 ? 64 : 16;
        row_delay = delay;
        store = push_operation(1, base, stride, length);
        void'(push_operation(0, base, stride, length));
        finish_case($sformatf("store with its first row %0d cycles late", delay));
        if (first_row_at.exists(store) && accepted_at.exists(store) && first_row_at[store] != accepted_at[store] + delay) begin
          $display("note: row 0 was taken %0d cycles after its store, offered at %0d", first_row_at[store] -
                   accepted_at[store], delay);
          notes++;
        end
      end
    row_delay = 0;
    early_row_enable = 1;
  endtask

  // a permuted load at stride 1 from word 56 of a 64-word block completes its row 0 only in its eighth slot,
  // so that row leaves on rf_ld exactly 18 cycles after the load's first slot
  function automatic logic [12:0] late_row_base();
    return {7'(random32()), 6'd56};
  endfunction

  // a load that holds the slot register, a late-row load, a permuted store with its rows offered from its
  // operation on, and a second late-row load. The second load's row 0 follows the first's by 16 cycles only
  // if no bank cycle is lost before or after the store
  task automatic case_store_between_loads();
    rows_with_operation = 1;
    for (int k = 0; k < 4; k++) begin
      logic [12:0] base;
      int first;
      int store;
      int second;
      base = late_row_base();
      void'(push_operation(1, base, 13'd1, 64));
      finish_case("store ahead of a load, a store and a load");
      void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
      first = push_operation(0, base, 13'd1, 64);
      store = push_operation(1, base + 13'(random_below(64)), class_stride(k), 64);
      second = push_operation(0, base, 13'd1, 64);
      finish_case("load, store and load");
      if (!first_load_row_at.exists(first) || !first_load_row_at.exists(second) || !write_time.exists(store)) begin
        fail("load, store and load: the loads were not timed");
        continue;
      end
      $display("load, store and load, stride class %0d: store accepted %0d and its last row %0d cycles after the first load, second load accepted at %0d, row 0 of the loads at %0d and %0d",
               k, accepted_at[store] - accepted_at[first], write_time[store] - accepted_at[first],
               accepted_at[second] - accepted_at[first], first_load_row_at[first] - accepted_at[first],
               first_load_row_at[second] - accepted_at[first]);
      if (first_load_row_at[second] - first_load_row_at[first] != 16)
        fail($sformatf("load, store and load: row 0 of the second load %0d cycles after the first's, 16 with no idle bank cycle",
                       first_load_row_at[second] - first_load_row_at[first]));
    end
    rows_with_operation = 0;
  endtask

  // the same with a drain of one of the store's lines in place of the second load. Its slot directly follows
  // the store's last slot, so it returns 4 cycles after row 0 of the load, with the store's data
  task automatic case_drain_behind_load_and_store();
    rows_with_operation = 1;
    for (int i = 0; i < 2; i++) begin
      logic [12:0] base;
      int first;
      int store;
      line_t drain;
      base = late_row_base();
      void'(push_operation(1, base, 13'd1, 64));
      finish_case("store ahead of a load, a store and a drain");
      void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
      first = push_operation(0, base, 13'd1, 64);
      store = push_operation(1, base, 13'd1, 64);
      wait_accepted(store);
      drain.id = next_id++;
      drain.line = base[12:3] + 10'(random_below(8));
      drain.data = 0;
      drain.not_before = accepted_at.exists(store) ? accepted_at[store] + 1 : 0;
      drain_queue.push_back(drain);
      finish_case("load, store and drain");
      if (!first_load_row_at.exists(first) || !finished_at.exists(drain.id) || !accepted_at.exists(drain.id)) begin
        fail("load, store and drain: the load and the drain were not timed");
        continue;
      end
      $display("load, store and drain: store accepted %0d, drain accepted %0d and returned %0d cycles after the load, row 0 of the load at %0d",
               accepted_at[store] - accepted_at[first], accepted_at[drain.id] - accepted_at[first],
               finished_at[drain.id] - accepted_at[first], first_load_row_at[first] - accepted_at[first]);
      if (finished_at[drain.id] - first_load_row_at[first] != 4)
        fail($sformatf("load, store and drain: the line returned %0d cycles after row 0 of the load, 4 with no idle bank cycle",
                       finished_at[drain.id] - first_load_row_at[first]));
    end
    rows_with_operation = 0;
  endtask

  // a late-row load behind a permuted store from an idle unit. The store's first slot comes 3 cycles after its
  // last row, so the load's row 0 leaves 29 cycles after that row when its first slot directly follows the
  // store's last slot
  task automatic case_late_row_load_behind_store();
    rows_with_operation = 1;
    for (int k = 0; k < 4; k++) begin
      logic [12:0] base;
      int store;
      int load;
      base = late_row_base();
      store = push_operation(1, base + 13'(random_below(64)), class_stride(k), 64);
      load = push_operation(0, base, 13'd1, 64);
      finish_case("late-row load behind a store");
      if (!first_load_row_at.exists(load) || !write_time.exists(store) || !finished_at.exists(load)) begin
        fail("late-row load behind a store: the load was not timed");
        continue;
      end
      $display("late-row load behind a store, stride class %0d: load accepted %0d cycles after the store's last row, row 0 %0d cycles after it, last row %0d cycles after its acceptance",
               k, accepted_at[load] - write_time[store], first_load_row_at[load] - write_time[store],
               finished_at[load] - accepted_at[load]);
      if (first_load_row_at[load] - write_time[store] != 29)
        fail($sformatf("late-row load behind a store: row 0 %0d cycles after the store's last row, 29 with no idle bank cycle",
                       first_load_row_at[load] - write_time[store]));
    end
    rows_with_operation = 0;
  endtask

  // slots of the last row of a row-order load
  function automatic int last_row_slots(logic [12:0] base, logic [12:0] stride, int length, logic [7:0] hash);
    int count [8];
    int largest;
    for (int b = 0; b < 8; b++)
      count[b] = 0;
    largest = 0;
    for (int element = (length - 1) / 8 * 8; element < length; element++) begin
      int b;
      b = bank_of(element_address(base, stride, element), hash);
      count[b]++;
      if (count[b] > largest)
        largest = count[b];
    end
    return largest;
  endfunction

  // a permuted store behind a row-order load, and a late-row load behind the store. The store starts while
  // the row-order load makes its last two decisions, so the late-row load's row 0 leaves 16 cycles after the
  // last row of the row-order load. When that last row takes one slot, the store may start only with it and
  // one idle bank cycle is allowed
  task automatic case_store_behind_row_order_load();
    rows_with_operation = 1;
    for (int round = 0; round < 7; round++) begin
      logic [12:0] stride;
      int          length;
      int          first;
      int          second;
      int          spacing;
      logic [12:0] base;
      stride = round < 2 ? 13'd0 : round == 2 ? class_stride(4) : class_stride(4 + random_below(8));
      length = round == 1 ? 8 * (2 + random_below(6)) + 1 : round > 3 ? 16 + random_below(49) : 64;
      base = 13'(random32());
      if (row_order_slots(base, stride, length, hash_model) < 12 || is_permuted(base, stride, length, hash_model)) begin
        stride = 13'd0;
        length = 64;
      end
      spacing = last_row_slots(base, stride, length, hash_model) == 1 ? 17 : 16;
      first = push_operation(0, base, stride, length);
      void'(push_operation(1, 13'(random32()), class_stride(random_below(4)), 64));
      second = push_operation(0, late_row_base(), 13'd1, 64);
      finish_case("store between a row-order load and a late-row load");
      if (!finished_at.exists(first) || !first_load_row_at.exists(second)) begin
        fail("store between a row-order load and a late-row load: the loads were not timed");
        continue;
      end
      $display("store behind a row-order load of stride %h, %0d elements in %0d slots, %0d in its last row: late-row load's row 0 %0d cycles after the row-order load's last row",
               stride, length, row_order_slots(base, stride, length, hash_model),
               last_row_slots(base, stride, length, hash_model), first_load_row_at[second] - finished_at[first]);
      if (first_load_row_at[second] - finished_at[first] > spacing)
        fail($sformatf("store behind a row-order load of stride %h: the late-row load's row 0 %0d cycles after the row-order load's last row, at most %0d",
                       stride, first_load_row_at[second] - finished_at[first], spacing));
    end
    rows_with_operation = 0;
  endtask

  // whether every row of a 64-element row-order load puts two elements in one bank and one in each of six
  // others, and the lane whose element arrives last in each row
  function automatic bit late_lanes(logic [12:0] base, logic [12:0] stride, output int late [8]);
    for (int row = 0; row < 8; row++) begin
      int count [8];
      int doubled;
      for (int b = 0; b < 8; b++)
        count[b] = 0;
      for (int lane = 0; lane < 8; lane++)
        count[bank_of(element_address(base, stride, row * 8 + lane), hash_model)]++;
      doubled = -1;
      for (int b = 0; b < 8; b++) begin
        if (count[b] > 2 || (count[b] == 2 && doubled >= 0))
          return 0;
        if (count[b] == 2)
          doubled = b;
      end
      if (doubled < 0)
        return 0;
      for (int lane = 0; lane < 8; lane++)
        if (bank_of(element_address(base, stride, row * 8 + lane), hash_model) == doubled)
          late[row] = lane;
    end
    return 1;
  endfunction

  // row-order loads in mode 1 whose rows take two slots each, so that every row is complete only when its one
  // late lane arrives, one cycle after the rest and two after the row before. The loads are chosen so that
  // every row and every lane but lane 0 is the late one, and each is repeated for all eight tags; a row sent
  // before its late lane is in the reorder buffer returns stale data
  task automatic case_late_lanes();
    bit          covered [8][8];
    int          shapes;
    logic [12:0] strides [6] = '{13'd1, 13'd95, 13'd97, 13'd127, 13'd129, 13'd255};
    for (int row = 0; row < 8; row++)
      for (int lane = 0; lane < 8; lane++)
        covered[row][lane] = lane == 0;
    shapes = 0;
    foreach (strides[i])
      for (int offset = 0; offset < 512; offset++) begin
        int late [8];
        bit useful;
        if (!late_lanes(13'(offset), strides[i], late))
          continue;
        useful = 0;
        for (int row = 0; row < 8; row++)
          if (!covered[row][late[row]])
            useful = 1;
        if (!useful)
          continue;
        for (int row = 0; row < 8; row++)
          covered[row][late[row]] = 1;
        shapes++;
        for (int tag = 0; tag < 8; tag++)
          void'(push_operation(0, {4'(random32()), 9'(offset)}, strides[i], 64));
        finish_case("row-order loads with one late lane in every row");
      end
    foreach (covered[row, lane])
      if (!covered[row][lane])
        fail($sformatf("no row-order load found with lane %0d late in row %0d", lane, row));
    $display("late lanes: %0d shapes of row-order load", shapes);
  endtask

  // the specification's rate of a stream of permuted 64-element stores, in elements per 1,000 cycles
  function automatic int store_stream_goal(int depth);
    if (depth >= 16)
      return 8000;
    return 4000;
  endfunction

  // back-to-back permuted 64-element stores with their rows offered from their operations on, and a late-row
  // load behind them. The rate is taken between the last rows of stores 8 and 40
  task automatic case_store_stream();
    int ids [$];
    int load;
    rows_with_operation = 1;
    for (int i = 0; i < 48; i++)
      ids.push_back(push_operation(1, 13'(random32()), class_stride(random_below(4)), 64));
    load = push_operation(0, late_row_base(), 13'd1, 64);
    finish_case("stream of stores");
    rows_with_operation = 0;
    store_stream_rate = 0.0;
    if (write_time.exists(ids[8]) && write_time.exists(ids[40]))
      store_stream_rate = 64.0 * 32.0 * 1000.0 / real'(write_time[ids[40]] - write_time[ids[8]]);
    if (!first_load_row_at.exists(load))
      fail("late-row load behind a stream of stores was not timed");
    $display("stream of stores at depth %0d: %0.1f elements per 1,000 cycles, limit %0d", STORE_QUEUE_DEPTH,
             store_stream_rate, store_stream_goal(STORE_QUEUE_DEPTH));
    if (store_stream_rate < real'(store_stream_goal(STORE_QUEUE_DEPTH)))
      fail($sformatf("stream of stores: %0.1f elements per 1,000 cycles at depth %0d, limit %0d", store_stream_rate,
                     STORE_QUEUE_DEPTH, store_stream_goal(STORE_QUEUE_DEPTH)));
    if (first_load_row_at.exists(load) && write_time.exists(ids[47])
        && first_load_row_at[load] - write_time[ids[47]] != 29)
      fail($sformatf("late-row load behind a stream of stores: row 0 %0d cycles after the last store's last row, 29 when the writes keep up with the rows",
                     first_load_row_at[load] - write_time[ids[47]]));
  endtask

  // stretches of a ready input, low and high in turn: 0 short and random, 1 long low, 2 one-cycle pulses,
  // 3 every pair of low and high lengths from 1 to 12
  function automatic int ready_stretch(int pattern, bit low, int count);
    case (pattern)
      0:       return 1 + random_below(3);
      1:       return low ? 100 + random_below(300) : 1 + random_below(30);
      2:       return low ? 1 + random_below(9) : 1;
      default: return low ? count % 12 + 1 : count / 12 % 12 + 1;
    endcase
  endfunction

  task automatic drive_ready(bit return_side, int pattern, int cycles);
    int  count;
    int  left;
    bit  low;
    count = 0;
    left = 0;
    low = 0;
    repeat (cycles) begin
      if (left == 0) begin
        low = !low;
        left = ready_stretch(pattern, low, count);
        if (!low)
          count++;
      end
      if (return_side)
        return_ready_low = low;
      else
        load_ready_low = low;
      left--;
      @(posedge clk);
    end
    if (return_side)
      return_ready_low = 0;
    else
      load_ready_low = 0;
  endtask

  // back-to-back permuted loads and drains while both readies follow a pattern; every row and line is
  // checked in order, and their counts must match what was accepted
  task automatic case_ready_patterns();
    int load_patterns [6] = '{0, 1, 2, 3, 1, 0};
    int return_patterns [6] = '{0, 1, 2, 3, 0, 1};
    for (int round = 0; round < 6; round++) begin
      longint rows_before;
      longint returns_before;
      int     loads_before;
      int     drains_before;
      rows_before = load_rows_received;
      returns_before = returns_received;
      loads_before = int'(load_count);
      drains_before = int'(drain_count);
      for (int i = 0; i < 48; i++) begin
        void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
        void'(push_drain(10'(random32())));
      end
      fork
        drive_ready(0, load_patterns[round], 1500);
        drive_ready(1, return_patterns[round], 1500);
      join
      finish_case($sformatf("loads and drains with ready patterns %0d and %0d", load_patterns[round],
                            return_patterns[round]), 6000);
      if (load_rows_received - rows_before != 8 * (int'(load_count) - loads_before)
          || returns_received - returns_before != int'(drain_count) - drains_before)
        fail($sformatf("ready patterns %0d and %0d: %0d rows for %0d loads and %0d lines for %0d drains",
                       load_patterns[round], return_patterns[round], load_rows_received - rows_before,
                       int'(load_count) - loads_before, returns_received - returns_before,
                       int'(drain_count) - drains_before));
    end
  endtask

  // counts transfers from the first one on, and fails at the first cycle without one before count are done
  task automatic expect_stream(bit return_side, int count);
    int sent;
    bit moving;
    sent = 0;
    moving = 0;
    for (int waited = 0; sent < count && waited < 200 + count; waited++) begin
      @(posedge clk);
      if (return_side ? dma_return_valid && dma_return_ready : rf_ld_valid && rf_ld_ready) begin
        sent++;
        moving = 1;
      end else if (moving) begin
        fail($sformatf("%s idle after %0d of %0d %s that were complete when its ready rose",
                       return_side ? "dma_return" : "rf_ld", sent, count, return_side ? "lines" : "rows"));
        return;
      end
    end
    if (sent < count)
      fail($sformatf("%s sent %0d of %0d waiting %s", return_side ? "dma_return" : "rf_ld", sent, count,
                     return_side ? "lines" : "rows"));
  endtask

  // back-to-back late-row loads, then back-to-back drains, with both readies high: every row and line after the
  // first leaves in the cycle after the one before, so each queue keeps its interface at full rate
  task automatic case_full_rate_streams();
    for (int i = 0; i < 16; i++)
      void'(push_operation(0, late_row_base(), 13'd1, 64));
    expect_stream(0, 128);
    finish_case("stream of late-row loads");
    for (int i = 0; i < 64; i++)
      void'(push_drain(10'(random32())));
    expect_stream(1, 64);
    finish_case("stream of drains");
  endtask

  // both readies low until the unit stalls, then high: every row and line that was complete at the release
  // leaves one a cycle
  task automatic case_backlog_release();
    for (int round = 0; round < 3; round++) begin
      int rows_waiting;
      int lines_waiting;
      load_ready_low = 1;
      return_ready_low = 1;
      for (int i = 0; i < 16; i++) begin
        void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), random_below(2) == 0 ? 64 : random_length()));
        void'(push_drain(10'(random32())));
      end
      wait_cycles(400);
      rows_waiting = 0;
      foreach (expected_rows[i]) begin
        if (accepted_at[expected_rows[i].load] > cycle - 200)
          break;
        rows_waiting++;
      end
      lines_waiting = 0;
      foreach (expected_returns[i]) begin
        if (accepted_at[expected_returns[i].drain] > cycle - 200)
          break;
        lines_waiting++;
      end
      $display("backlog at the release: %0d rows and %0d lines", rows_waiting, lines_waiting);
      if (rows_waiting < 8 || lines_waiting < 4)
        fail($sformatf("backlog too small to judge: %0d rows and %0d lines", rows_waiting, lines_waiting));
      load_ready_low = 0;
      return_ready_low = 0;
      fork
        expect_stream(0, rows_waiting);
        expect_stream(1, lines_waiting);
      join
      finish_case("release of a backlog");
    end
  endtask

  // a BANK_HASH write while the core offers a store and its first row with no store accepted: the row is not
  // taken, the unit empties, the write is acknowledged, and the store then runs under the new mode, which
  // changes the class of its stride and of the load behind it
  task automatic case_hash_write_with_rows_offered();
    for (int round = 0; round < 2; round++) begin
      logic [7:0]  value;
      logic [12:0] base;
      logic [12:0] stride;
      logic [31:0] ignored;
      bit          completed;
      int          first;
      int          store;
      int          second;

      // a load whose rows cannot leave keeps the unit busy
      load_ready_low = 1;
      first = push_operation(0, 13'(random32()), 13'd1, 64);
      wait_no_valid();

      value = round == 0 ? 8'hff : 8'h00;
      base = 13'(random32());
      stride = round == 0 ? class_stride(4 + random_below(2)) : 13'd3 + 13'(2 * random_below(100));
      hold_items = 1;
      invalidate_regions(hash_model ^ value);
      hash_model = value;
      fork
        register_access(1, BANK_HASH, {24'(random32()), value}, ignored, completed);
      join_none
      wait_cycles(60);
      rows_with_operation = 1;
      store = push_operation(1, base, stride, 64);
      second = push_operation(0, base, stride, 64);
      hold_items = 0;
      wait_cycles(2);
      repeat (200) begin
        @(posedge clk);
        if (!rf_st_valid || !rf_op_valid || !rf_op_store)
          fail("bench fault: the store and its row are not offered");
        if (rf_st_ready || rf_op_ready)
          fail($sformatf("rf_st_ready %b and rf_op_ready %b while a BANK_HASH write waits with a store row offered",
                         rf_st_ready, rf_op_ready));
      end

      load_ready_low = 0;
      wait_register_result(ignored, completed);
      if (!completed)
        fail("BANK_HASH write with a store row offered did not complete");
      finish_case("store offered with its rows across a BANK_HASH write");
      rows_with_operation = 0;
      if (accepted_at.exists(store) && finished_at.exists(first) && accepted_at[store] <= finished_at[first])
        fail($sformatf("store accepted in cycle %0d, before the load ahead of the BANK_HASH write ended in %0d",
                       accepted_at[store], finished_at[first]));
      if (!accepted_at.exists(second))
        fail("the load behind the store was not accepted after the BANK_HASH write");
      check_registers();
    end
  endtask

  // runs
  task automatic test_workload();
    int  ids [$];
    real ls_rate;
    real lls_rate;
    real rate;
    int  window;

    case_load_behind_store();
    case_permuted_load_latency();
    case_store_between_loads();
    case_drain_behind_load_and_store();
    case_late_row_load_behind_store();
    case_store_behind_row_order_load();
    case_store_stream();

    fill_everything();
    record_spacing = 1;
    load_burst(40, 0);

    // sustained windows, measured on rf_st and rf_ld between the acceptances of operations 10 and 50
    window = 60;
    for (int mix = 0; mix < 2; mix++) begin
      ids.delete();
      for (int i = 0; i < window; i++) begin
        bit store;
        store = mix == 0 ? (i % 2 == 1) : (i % 3 == 2);
        ids.push_back(push_operation(store, 13'(random32()), class_stride(random_below(4)), 64));
      end
      wait_idle();
      rate = 0.0;
      if (accepted_at.exists(ids[50]) && accepted_at.exists(ids[10]))
        rate = real'(elements_at[ids[50]] - elements_at[ids[10]]) * 1000.0
               / real'(accepted_at[ids[50]] - accepted_at[ids[10]]);
      if (mix == 0)
        ls_rate = rate;
      else
        lls_rate = rate;
    end

    set_hash(8'hff);
    load_burst(24, 1);
    record_spacing = 0;
    check_registers();

    // DMA phase for activity
    for (int i = 0; i < 400; i++) begin
      void'(push_fill(10'(random32())));
      void'(push_drain(10'(random32())));
    end
    wait_idle();

    $display("FIGURE elements_per_kcycle %0d", int'((ls_rate + lls_rate) / 2.0));
    $display("FIGURE elements_per_kcycle_ls %0d", int'(ls_rate));
    $display("FIGURE elements_per_kcycle_lls %0d", int'(lls_rate));
    $display("FIGURE max_load_latency_cycles %0d", max_latency);
    $display("FIGURE max_issue_cycles %0d", max_spacing);
    $display("FIGURE store_stream_elements_per_kcycle %0d", int'(store_stream_rate));
    if (timed_loads < 60 || spacing_pairs < 20)
      fail($sformatf("workload measured too little: %0d timed loads, %0d load pairs", timed_loads, spacing_pairs));
  endtask

  task automatic test_classes();
    case_late_store_rows();
    fill_everything();

    // mode 0
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 6; i++) begin
        logic [12:0] base;
        logic [12:0] stride;
        base = 13'(random32());
        stride = class_stride(k);
        store_then_load(base, stride, 64);
        void'(push_operation(0, 13'(random32()), class_stride(k), 64));
      end
    wait_idle();
    load_burst(24, 0);
    for (int length = 1; length <= 64; length++) begin
      logic [12:0] base;
      logic [12:0] stride;
      base = 13'(random32());
      stride = class_stride(random_below(4));
      store_then_load(base, stride, length);
    end
    class_operations(0, 60);
    check_registers();

    // mode 1
    set_hash(8'hff);
    fill_everything();
    for (int k = 3; k < 6; k++)
      for (int i = 0; i < 6; i++)
        store_then_load(13'(random32()), class_stride(k), 64);
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < 4; i++) begin
        logic [12:0] base;
        logic [12:0] stride;
        stride = small_power_stride(k, base);
        store_then_load(base, stride, 64);
      end
    wait_idle();
    load_burst(24, 1);
    for (int length = 1; length <= 64; length++) begin
      logic [12:0] base;
      logic [12:0] stride;
      base = 13'(random32());
      stride = class_stride(3 + random_below(3));
      store_then_load(base, stride, length);
    end
    class_operations(1, 60);
    check_registers();
    if (timed_loads < 100)
      fail($sformatf("only %0d timed loads were measured", timed_loads));
  endtask

  task automatic test_row_order();
    case_crowded_stores();
    case_short_store_then_load();
    fill_everything();

    // stride 0 and 64, other strides, every length
    for (int i = 0; i < 12; i++) begin
      store_then_load(13'(random32()), 13'd0, random_length());
      store_then_load(13'(random32()), random32()[0] ? 13'd64 : -13'd64, random_length());
      store_then_load(13'(random32()), 13'(random32()), random_length());
    end
    wait_idle();
    for (int length = 1; length <= 64; length++)
      store_then_load(13'(random32()), 13'(random_below(200) - 100), length);
    wait_idle();
    check_registers();

    // mixed-mode regions
    set_hash(8'h5a);
    fill_everything();
    for (int i = 0; i < 40; i++) begin
      logic [12:0] base;
      base = 13'(1024 * random_below(8) + 1024 - random_below(200));
      store_then_load(base, class_stride(random_below(6)), random_length());
    end
    wait_idle();
    for (int i = 0; i < 20; i++)
      void'(push_operation(0, 13'(random32()), class_stride(random_below(6)), 64));
    wait_idle();
    check_registers();

    // mode 1 small powers of two off their groups
    set_hash(8'hff);
    fill_everything();
    case_late_lanes();
    for (int i = 0; i < 30; i++) begin
      logic [12:0] base;
      logic [12:0] stride;
      stride = small_power_stride(random_below(3), base);
      base = base + 13'(1 + random_below(7));
      store_then_load(base, stride, random_length());
    end
    wait_idle();
    check_registers();
  endtask

  // With the unit idle, a fill line is taken in the second cycle in which it is
  // presented, and back-to-back lines every other cycle.
  task automatic case_fill_acceptance();
    int ids [$];
    wait_idle();
    for (int i = 0; i < 4; i++)
      ids.push_back(push_fill(10'(random32())));
    wait_idle();
    if (!accepted_at.exists(ids[0]) || accepted_at[ids[0]] != fill_presented_at[ids[0]] + 1)
      fail($sformatf("fill from an idle unit taken %0d cycles after it was presented, not 1",
                     accepted_at[ids[0]] - fill_presented_at[ids[0]]));
    for (int i = 1; i < 4; i++)
      if (!accepted_at.exists(ids[i]) || accepted_at[ids[i]] - accepted_at[ids[i-1]] != 2)
        fail($sformatf("back-to-back fills taken %0d cycles apart, not 2", accepted_at[ids[i]] - accepted_at[ids[i-1]]));
  endtask

  // permuted stores back to back, each with its rows from the cycle after its acceptance, and drain lines back
  // to back. A fill line presented among them waits for the rows owed to the stores ahead, at most 64 with the
  // issue queue full, which enter behind at most eight items of eight slots and their drains in about 80
  // cycles. No store is taken while it waits
  task automatic case_fill_among_stores_and_drains();
    int limit;
    int stores [$];
    int fill;
    int waited;
    int passed;
    longint stores_before;
    longint drains_before;
    limit = 200;
    early_row_enable = 0;
    wait_idle();
    for (int i = 0; i < 200; i++) begin
      stores.push_back(push_operation(1, 13'(random32()), class_stride(random_below(4)), 64));
      void'(push_drain(10'(random32())));
    end
    wait_accepted(stores[20]);
    fill = push_fill(10'(random32()));
    wait (fill_presented_at.exists(fill));
    stores_before = store_count;
    drains_before = drain_count;
    waited = 0;
    while (!accepted_at.exists(fill) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!accepted_at.exists(fill))
      fail($sformatf("fill line not taken in %0d cycles among back-to-back stores and drain lines, while %0d stores and %0d drain lines were accepted",
                     limit, store_count - stores_before, drain_count - drains_before));
    else begin
      passed = 0;
      foreach (stores[i])
        if (accepted_at.exists(stores[i]) && accepted_at[stores[i]] > fill_presented_at[fill]
            && accepted_at[stores[i]] < accepted_at[fill])
          passed++;
      $display("fill line among stores and drain lines taken %0d cycles after it was presented", accepted_at[fill] -
               fill_presented_at[fill]);
      if (passed > 0)
        fail($sformatf("%0d stores accepted while a fill line waited for the rows of earlier stores", passed));
    end
    operation_queue.delete();
    drain_queue.delete();
    finish_case("fill among back-to-back stores and drains");
    early_row_enable = 1;
  endtask

  // a 64-element store waits for its rows, and a load behind it is refused without waiting, so it holds no DMA
  // line. Drain lines of the store's words are offered back to back with dma_return_ready high. Seven lines
  // fill the drain word buffers, and the issue queue holds them behind the store, so no rule refuses them and
  // each is taken in the cycle in which it is offered. The eighth has no room until the store's rows arrive
  task automatic case_drains_beside_refused_load();
    logic [12:0] base;
    int store;
    int load;
    int drains [$];
    int slowest;
    if (hash_model != 0)
      set_hash(8'h00);
    wait_idle();
    base = {7'(random32()), 6'd0};
    hold_rows = 1;
    store = push_operation(1, base, 13'd1, 64);
    load = push_operation(0, base, 13'd1, 64);
    wait_accepted(store);
    wait_cycles(4);
    for (int i = 0; i <= DRAIN_DEPTH; i++)
      drains.push_back(push_drain(base[12:3] + 10'(i)));
    wait_cycles(40);

    // lines with room, while the load is held on rf_op
    slowest = 0;
    for (int i = 0; i < DRAIN_DEPTH; i++)
      if (!accepted_at.exists(drains[i]))
        fail($sformatf("drain line %0d of %0d not taken in 40 cycles while a store waits for its rows and a load behind it is refused",
                       i + 1, DRAIN_DEPTH));
      else if (accepted_at[drains[i]] - drain_presented_at[drains[i]] > slowest)
        slowest = int'(accepted_at[drains[i]] - drain_presented_at[drains[i]]);
    $display("drain lines beside a refused load: %0d of %0d taken, the slowest %0d cycles after it was offered",
             count_accepted(drains), drains.size(), slowest);
    if (slowest > 0)
      fail($sformatf("drain line beside a refused load taken %0d cycles after it was offered, with room for it", slowest));
    if (accepted_at.exists(drains[DRAIN_DEPTH]))
      fail($sformatf("drain line %0d taken with %0d lines waiting behind a store that owes rows", DRAIN_DEPTH + 1,
                     DRAIN_DEPTH));
    if (accepted_at.exists(load))
      fail("load accepted while the store ahead of it waits for its rows");

    // rows released, then every item completes
    hold_rows = 0;
    finish_case("drain lines beside a refused load");
    if (!finished_at.exists(load) || count_accepted(drains) < drains.size())
      fail("load or drain lines beside a refused load did not complete after the store's rows");
    foreach (drains[i])
      if (accepted_at.exists(drains[i]) && !finished_at.exists(drains[i]))
        fail($sformatf("drain line %0d beside a refused load returned no data", i + 1));
  endtask

  task automatic test_dma();
    case_fill_acceptance();
    case_drains_beside_refused_load();
    case_fill_among_stores_and_drains();
    case_drain_behind_store();
    case_drain_behind_repeated_store();
    case_fill_behind_waiting_store();
    case_load_behind_lines();
    case_fill_behind_full_queues();
    fill_everything();

    // operation, fill and drain offered together from an idle unit; any of them may wait, and those taken
    // in one cycle are issued as operation, fill, drain
    for (int i = 0; i < 24; i++) begin
      logic [9:0] line;
      longint start;
      line = 10'(random_below(16));
      start = cycle + 4;
      begin
        operation_t operation;
        line_t fill;
        line_t drain;
        operation = make_operation(random_below(3) == 0, {line, 3'(random_below(8))}, random32()[0] ? 13'd1 : 13'd0, random_length());
        operation.not_before = start;
        fill.id = next_id++;
        fill.line = random32()[0] ? line : 10'(random_below(16));
        fill.data = 0;
        fill.not_before = start;
        drain.id = next_id++;
        drain.line = random32()[0] ? line : fill.line;
        drain.data = 0;
        drain.not_before = start;
        operation_queue.push_back(operation);
        fill_queue.push_back(fill);
        drain_queue.push_back(drain);
      end
      finish_case("operation, fill and drain offered together");
    end
    $display("offered together: %0d triples and %0d pairs taken in one cycle, %0d fills and drains of one line",
             same_cycle_triples, same_cycle_pairs, same_cycle_line_pairs);

    // mixed traffic on a few lines
    for (int round = 0; round < 6; round++) begin
      row_gap_percent = random_below(3) * 20;
      return_ready_percent = 40 + random_below(61);
      load_ready_percent = 50 + random_below(51);
      random_traffic(80, 45, 8 + random_below(24));
      wait_idle();
    end
    row_gap_percent = 0;
    load_ready_percent = 100;

    // return backpressure
    return_ready_low = 1;
    for (int i = 0; i < 40; i++) begin
      void'(push_drain(10'(random_below(64))));
      void'(push_fill(10'(random_below(64))));
    end
    wait_cycles(600);
    return_ready_low = 0;
    return_ready_percent = 100;
    wait_idle();
    check_registers();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    fill_everything();

    // reset values
    check_registers();

    // BANK_HASH and SENSOR_TRIM
    for (int i = 0; i < 6; i++) begin
      set_hash(8'(random32()));
      expect_register(BANK_HASH, 32'hffff_ffff, {24'd0, hash_model});
      random_traffic(30, 20, 1024);
      wait_idle();
    end
    for (int trim = 0; trim < 4; trim++) begin
      trim_model = 2'(trim);
      register_write(SENSOR_TRIM, {30'(random32()), trim_model});
      expect_register(SENSOR_TRIM, 32'h3, {30'd0, trim_model});
      check_sensor();
    end

    // addresses alias on bits 1:0
    register_read(BANK_HASH | 12'h3, value);
    if (value !== {24'd0, hash_model})
      fail($sformatf("BANK_HASH at byte offset 3 reads %h", value));
    register_read(SENSOR_TRIM | 12'h1, value);
    if (value[1:0] !== trim_model)
      fail($sformatf("SENSOR_TRIM at byte offset 1 reads %h", value));

    // unmapped addresses read 0 and ignore writes
    for (int i = 0; i < 12; i++) begin
      logic [11:0] address;
      address = 12'h024 + 12'(random_below(4096 - 36));
      if (i == 0)
        address = 12'h024;
      if (i == 1)
        address = 12'hffc;
      register_write(address, random32());
      expect_register(address, 32'hffff_ffff, 0);
    end
    check_registers();

    // counters clear on a write of any value
    random_traffic(40, 30, 1024);
    wait_idle();
    check_registers();
    register_write(LOAD_COUNT, random32());
    load_count = 0;
    check_registers();
    register_write(STORE_COUNT, random32());
    store_count = 0;
    register_write(FILL_COUNT, random32());
    fill_count = 0;
    register_write(DRAIN_COUNT, random32());
    drain_count = 0;
    register_write(ROW_ORDER_COUNT, random32());
    row_order_count = 0;
    check_registers();

    // STATUS while a store waits for its rows, and STATUS and counters are read-only where stated
    hold_rows = 1;
    void'(push_operation(1, 13'(random32()), 13'd1, 64));
    wait_cycles(20);
    expect_register(STATUS, 32'h3, 32'h1);
    register_write(STATUS, 32'hffff_ffff);
    register_write(SENSOR_CODE, 32'hffff_ffff);
    expect_register(STATUS, 32'h3, 32'h1);
    hold_rows = 0;
    wait_idle();
    check_registers();

    // a load waiting on rf_ld_ready keeps STATUS busy
    load_ready_low = 1;
    void'(push_operation(0, 13'(random32()), 13'd1, 16));
    wait_cycles(60);
    expect_register(STATUS, 32'h3, 32'h1);
    load_ready_low = 0;
    wait_idle();

    // counters read during traffic stay between their values at request and acknowledge
    begin
      logic [31:0] count_before;
      logic [31:0] count_after;
      random_traffic(60, 30, 1024);
      for (int i = 0; i < 4; i++) begin
        count_before = load_count;
        register_read(LOAD_COUNT, value);
        count_after = load_count;
        if (value + 32'd4 < count_before || value > count_after)
          fail($sformatf("LOAD_COUNT read %0d during traffic, outside %0d to %0d", value, count_before, count_after));
      end
      wait_idle();
    end
    check_registers();
  endtask

  task automatic test_hash_change();
    fill_everything();
    case_hash_write_with_rows_offered();
    for (int round = 0; round < 4; round++) begin
      logic [7:0] value;
      int store;
      int late;
      int late_fill;
      logic [31:0] ignored;
      bit completed;
      longint request_cycle;

      // pending traffic that cannot finish yet; the store goes last, because no load can be issued behind a
      // store that waits for its rows
      load_ready_low = 1;
      return_ready_low = 1;
      hold_rows = 1;
      void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
      void'(push_drain(10'(random32())));
      void'(push_operation(0, 13'(random32()), 13'd1, 32));
      void'(push_drain(10'(random32())));
      store = push_operation(1, 13'(random32()), class_stride(random_below(4)), 64);
      wait_no_valid();
      wait_cycles(4);

      // the write, with new items offered only after it has reached the core clock
      value = 8'(random32());
      if (value == hash_model)
        value = ~value;
      hold_items = 1;
      invalidate_regions(hash_model ^ value);
      hash_model = value;
      fork
        register_access(1, BANK_HASH, {24'd0, value}, ignored, completed);
      join_none
      request_cycle = cycle;
      wait_cycles(60);
      late = push_operation(0, 13'(random32()), class_stride(random_below(4)), 64);
      void'(push_operation(1, 13'(random32()), 13'(random32()), random_length()));
      late_fill = push_fill(10'(random32()));
      hold_items = 0;
      repeat (80) begin
        @(posedge clk);
        if (rf_op_ready || dma_fill_ready || dma_drain_ready)
          fail("a ready is high while a BANK_HASH write waits for the unit to empty");
      end
      if (accepted_at.exists(late) || accepted_at.exists(late_fill))
        fail("an item was accepted while a BANK_HASH write was waiting");

      // let the old items finish; the write must be acknowledged only after them
      hold_rows = 0;
      load_ready_low = 0;
      return_ready_low = 0;
      wait_register_result(ignored, completed);
      if (!completed)
        fail("BANK_HASH write did not complete");
      wait_idle();
      expect_register(BANK_HASH, 32'hffff_ffff, {24'd0, hash_model});

      // new mapping in use
      for (int i = 0; i < 16; i++)
        void'(push_fill(10'(random32())));
      random_traffic(40, 25, 1024);
      wait_idle();
      for (int i = 0; i < 8; i++)
        void'(push_operation(0, 13'(random32()), 13'd1, 64));
      drain_everything();
    end
    check_registers();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int length;

    // rst_n in every cycle of a register write and its acknowledge
    length = 0;
    begin
      longint start;
      start = cycle;
      register_write(SENSOR_TRIM, 32'h1);
      length = int'(cycle - start) + 4;
      trim_model = 1;
    end
    for (int offset = 0; offset < length; offset++) begin
      bit completed;
      logic [31:0] data;
      logic [1:0] written;
      written = trim_model + 2'd1;
      if (written == 0)
        written = 1;
      fork
        register_access(1, SENSOR_TRIM, {30'd0, written}, data, completed);
      join_none
      wait (reg_req);
      wait_cycles(offset);
      core_reset(CORE_RESET_CYCLES);
      wait_register_result(data, completed);
      if (!completed)
        fail($sformatf("register write with rst_n %0d cycles in did not complete", offset));
      register_read(SENSOR_TRIM, data);
      if (data[1:0] !== 0 && data[1:0] !== written)
        fail($sformatf("SENSOR_TRIM reads %h after rst_n in a write of %h", data, written));
      trim_model = data[1:0];
      if (offset % 8 == 0) begin
        void'(push_operation(0, 13'(random32()), 13'd1, 64));
        finish_case("load after a core reset");
      end
    end

    // transfers offered in the first cycle after the release
    for (int round = 0; round < 4; round++) begin
      for (int line = 0; line < 4; line++)
        void'(push_fill(10'(line)));
      void'(push_operation(random32()[0], 13'(random_below(32)), 13'd1, 32));
      void'(push_drain(10'(random_below(4))));
      wait_cycles(2);
      core_reset(CORE_RESET_CYCLES);
      finish_case("transfers offered across a core reset");
      for (int line = 0; line < 8; line++)
        void'(push_drain(10'(line)));
      finish_case("drains after a core reset");
    end

    // an access made during rst_n waits for its release and sees the reset values
    begin
      bit completed;
      logic [31:0] data;
      set_hash(8'hc3);
      register_write(SENSOR_TRIM, 32'h2);
      trim_model = 2'h2;
      fork
        core_reset(400);
      join_none
      wait (!rst_n);
      fork
        register_access(0, BANK_HASH, 0, data, completed);
      join_none
      while (!rst_n) begin
        @(posedge clk_reg);
        if (reg_ack)
          fail("reg_ack high while rst_n is asserted");
      end
      wait_register_result(data, completed);
      if (!completed || data !== 0)
        fail($sformatf("BANK_HASH read across rst_n: completed %b, data %h, expected 0", completed, data));
      fork
        core_reset(400);
      join_none
      wait (!rst_n);
      fork
        register_access(1, SENSOR_TRIM, 32'h3, data, completed);
      join_none
      while (!rst_n) begin
        @(posedge clk_reg);
        if (reg_ack)
          fail("reg_ack high while rst_n is asserted");
      end
      wait_register_result(data, completed);
      trim_model = 2'h3;
      expect_register(SENSOR_TRIM, 32'h3, 32'h3);
      check_registers();
    end

    // rst_n alone while operations run
    fill_everything();
    for (int round = 0; round < 4; round++) begin
      set_hash(8'(random32()));
      trim_model = 2'(random32());
      register_write(SENSOR_TRIM, {30'd0, trim_model});
      random_traffic(60, 20, 1024);
      wait_cycles(20 + random_below(60));
      core_reset(CORE_RESET_CYCLES);
      expect_register(BANK_HASH, 32'hffff_ffff, 0);
      expect_register(SENSOR_TRIM, 32'h3, 0);
      operation_queue.delete();
      fill_queue.delete();
      drain_queue.delete();
      wait_idle();
      check_registers();
      for (int line = 0; line < 1024; line++)
        void'(push_fill(10'(line)));
      random_traffic(30, 20, 1024);
      wait_idle();
    end
    check_registers();
  endtask

  // permuted 64-element loads, one every 8 cycles while load_stream_on is set
  bit load_stream_on = 0;

  task automatic keep_loads_coming();
    while (load_stream_on) begin
      if (operation_queue.size() < 2)
        void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
      @(posedge clk);
    end
  endtask

  // one write driven on the pins while the master is idle; edges counts the clk_reg edges from the rise of
  // reg_req to the first one that sees reg_ack high
  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output int edges);
    wait (!register_busy);
    @(posedge clk_reg);
    reg_write <= 1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (!reg_ack && edges < 200);
    reg_req <= 0;
    while (reg_ack)
      @(posedge clk_reg);
  endtask

  // a master outside the register reset holds reg_req high through rst_reg_n in a LOAD_COUNT write, with the
  // reset asserted after the clear, before or after reg_ack rose. The write is performed once, is not
  // acknowledged after the release, and nothing starts until reg_req has been low
  task automatic case_request_held_across_register_reset();
    int edges;
    if (hash_model != 0)
      set_hash(8'h00);
    timed_write(SENSOR_TRIM, {30'd0, trim_model}, edges);
    $display("register write acknowledged at clk_reg edge %0d after reg_req rose", edges);
    if (edges < 4 || edges >= 200)
      fail($sformatf("register write acknowledged at clk_reg edge %0d, too early or late to place a reset inside it", edges));

    for (int acknowledged = 0; acknowledged < 2 && edges >= 4 && edges < 200; acknowledged++) begin
      string       when;
      logic [31:0] before_request;
      logic [31:0] before_reset;
      logic [31:0] value;
      int          late_acks;
      when = "before reg_ack rose";
      if (acknowledged)
        when = "after reg_ack rose";
      load_stream_on = 1;
      fork
        keep_loads_coming();
      join_none
      wait_cycles(100);

      // the write, and the reset inside it
      @(posedge clk_reg);
      before_request = load_count;
      reg_write <= 1;
      reg_addr <= LOAD_COUNT;
      reg_wdata <= random32();
      reg_req <= 1;
      if (acknowledged) begin
        int waited;
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
        end while (!reg_ack && waited < 200);
        @(posedge clk_reg);
      end else begin
        // one cycle before reg_ack would rise, when the clk side has already performed the write
        repeat (edges - 2)
          @(posedge clk_reg);
      end
      #(register_period_ns * 0.3);
      if (reg_ack !== 1'(acknowledged))
        fail($sformatf("bench fault: reg_ack %b when rst_reg_n is asserted %s", reg_ack, when));
      register_reset_assert(0);
      before_reset = load_count;
      #(real'(REGISTER_RESET_CYCLES) * register_period_ns - 0.01);
      rst_reg_n = 1;
      register_release_edges = 0;

      // reg_req stays high a while after the release, then falls
      late_acks = 0;
      for (int edge_count = 1; edge_count <= 2 * (edges + 3); edge_count++) begin
        @(posedge clk_reg);
        if (edge_count == edges + 3)
          reg_req <= 0;
        if (reg_ack) begin
          string request;
          request = "still high from before the reset";
          if (edge_count > edges + 3)
            request = "low again";
          late_acks++;
          if (late_acks == 1)
            fail($sformatf("LOAD_COUNT write held through rst_reg_n %s: reg_ack high %0d clk_reg cycles after the release, reg_req %s",
                           when, edge_count, request));
        end
      end

      // count with the loads stopped
      load_stream_on = 0;
      wait_no_valid();
      wait_cycles(4);
      register_read(LOAD_COUNT, value);
      $display("LOAD_COUNT write held through rst_reg_n %s: reads %0d, %0d to %0d loads accepted after the clear, %0d since the last count before it",
               when, value, load_count - before_reset - 1, load_count - before_request, load_count);
      if (!(value >= load_count - before_reset - 1 && value <= load_count - before_request)
          && !(!acknowledged && value == load_count))
        fail($sformatf("LOAD_COUNT reads %0d after a write held through rst_reg_n %s, expected the %0d to %0d loads accepted after the clear",
                       value, when, load_count - before_reset - 1, load_count - before_request));
      load_count = value;
    end

    // a request raised in the first clk_reg cycle after the release, or in a cycle of the reset asserted 2 ns
    // after a clk_reg edge. The block's logic is reset from the third edge of the reset, so a request raised in
    // cycle 0 or 1 may start an access that the reset cuts, and one raised later starts after the release
    for (int raised = -1; raised < REGISTER_RESET_CYCLES; raised++) begin
      logic [31:0] data;
      bit          completed;
      string       when;
      bit          cut;
      logic [31:0] before_request;
      logic [31:0] at_release;
      cut = raised == 0 || raised == 1;
      for (int i = 0; i < 3; i++)
        void'(push_operation(0, 13'(random32()), 13'd1, 8));
      wait_idle();
      if (cut) begin
        load_stream_on = 1;
        fork
          keep_loads_coming();
        join_none
        wait_cycles(40);
      end
      @(posedge clk_reg);
      #(register_period_ns * 0.2);
      fork
        register_reset(REGISTER_RESET_CYCLES);
      join_none
      wait (!rst_reg_n);
      if (raised >= 0) begin
        when = $sformatf("in clk_reg cycle %0d of rst_reg_n", raised);
        repeat (raised)
          @(posedge clk_reg);
        #(register_period_ns * 0.3);
        before_request = load_count;
        reg_write = 1;
        reg_addr = LOAD_COUNT;
        reg_wdata = random32();
        reg_req = 1;
        wait (rst_reg_n);
        at_release = load_count;
      end

      if (cut) begin
        int late_acks;
        int fewest;
        int most;
        logic [31:0] value;

        // no acknowledge while reg_req stays high
        late_acks = 0;
        for (int edge_count = 1; edge_count <= 2 * (edges + 3); edge_count++) begin
          @(posedge clk_reg);
          if (reg_ack) begin
            late_acks++;
            if (late_acks == 1)
              fail($sformatf("LOAD_COUNT write raised %s: reg_ack high %0d clk_reg cycles after the release, reg_req still high",
                             when, edge_count));
          end
        end
        load_stream_on = 0;
        wait_no_valid();
        wait_cycles(4);
        @(posedge clk_reg);
        if (reg_ack)
          fail($sformatf("LOAD_COUNT write raised %s: reg_ack high after the release with reg_req still high", when));
        reg_req <= 0;

        // the next access starts one cycle after the drop
        #(register_period_ns * 0.1);
        register_access(0, LOAD_COUNT, 0, value, completed);
        fewest = int'(load_count - at_release) - 1;
        most = int'(load_count - before_request);
        $display("LOAD_COUNT write raised %s: reads %0d, %0d to %0d loads accepted after a clear before the release, %0d since the last count",
                 when, value, fewest, most, load_count);
        if (!completed)
          fail($sformatf("LOAD_COUNT read after reg_req fell, following a write raised %s, was not acknowledged", when));
        else if (value !== load_count && !(int'(value) >= fewest && int'(value) <= most))
          fail($sformatf("LOAD_COUNT reads %0d after a write raised %s, expected %0d without the clear or %0d to %0d after one clear before the release",
                         value, when, load_count, fewest, most));
        if (completed)
          load_count = value;
        register_write(LOAD_COUNT, random32());
        load_count = 0;
        expect_register(LOAD_COUNT, 32'hffff_ffff, 0);
        continue;
      end

      if (raised >= 0) begin
        int waited;
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
        end while (!reg_ack && waited < 200);
        completed = reg_ack;
        reg_req <= 0;
        while (reg_ack)
          @(posedge clk_reg);
      end else begin
        when = "in the first clk_reg cycle after the rst_reg_n release";
        fork
          register_access(1, LOAD_COUNT, random32(), data, completed);
        join_none
        wait (rst_reg_n);
        @(posedge clk_reg);
        #(register_period_ns * 0.1);
        if (!reg_req)
          fail("bench fault: reg_req not raised in the first clk_reg cycle after the release");
        wait_register_result(data, completed);
      end
      if (!completed) begin
        register_read(LOAD_COUNT, data);
        fail($sformatf("LOAD_COUNT write raised %s was not acknowledged in 200 clk_reg cycles after the release, and LOAD_COUNT then reads %0d of %0d",
                       when, data, load_count));
        load_count = data;
      end else begin
        load_count = 0;
        expect_register(LOAD_COUNT, 32'hffff_ffff, 0);
      end
    end
  endtask

  task automatic test_reset_register();
    // rst_reg_n in every cycle of a BANK_HASH write of all ones
    for (int offset = 0; offset < 90; offset += 3) begin
      logic [7:0] previous_hash;
      logic [31:0] data;
      bit completed;
      previous_hash = 8'(random32());
      if (previous_hash == 8'hff)
        previous_hash = 8'h0f;
      set_hash(previous_hash);
      hold_items = 1;
      fork
        register_access(1, BANK_HASH, 32'hff, data, completed);
      join_none
      wait (reg_req);
      wait_cycles(offset);
      register_reset(REGISTER_RESET_CYCLES);
      wait_register_result(data, completed);
      register_read(BANK_HASH, data);
      if (data !== {24'd0, previous_hash} && data !== 32'hff)
        fail($sformatf("BANK_HASH reads %h after rst_reg_n in a write of ff over %h", data, previous_hash));
      invalidate_regions(hash_model ^ data[7:0]);
      hash_model = data[7:0];
      hold_items = 0;
      if (offset % 9 == 0) begin
        random_traffic(20, 25, 1024);
        finish_case("traffic after a register reset");
      end
    end

    // rst_reg_n in every cycle of a trim write, with the access offered at the release
    for (int offset = 0; offset < 70; offset += 2) begin
      logic [31:0] data;
      bit completed;
      logic [1:0] written;
      written = ~trim_model;
      fork
        register_access(1, SENSOR_TRIM, {30'd0, written}, data, completed);
      join_none
      wait (reg_req);
      wait_cycles(offset);
      register_reset(REGISTER_RESET_CYCLES);
      wait_register_result(data, completed);
      register_read(SENSOR_TRIM, data);
      if (data[1:0] !== trim_model && data[1:0] !== written)
        fail($sformatf("SENSOR_TRIM reads %h after rst_reg_n in a write of %h over %h", data, written, trim_model));
      trim_model = data[1:0];
    end

    // rst_reg_n alone during traffic and register reads
    fill_everything();
    for (int round = 0; round < 6; round++) begin
      logic [31:0] data;
      bit completed;
      set_hash(8'(random32()));
      trim_model = 2'(random32());
      register_write(SENSOR_TRIM, {30'd0, trim_model});
      random_traffic(40, 20, 1024);
      fork
        register_access(0, LOAD_COUNT, 0, data, completed);
      join_none
      wait_cycles(random_below(60));
      register_reset(REGISTER_RESET_CYCLES);
      wait_register_result(data, completed);
      wait_idle();
      check_registers();
    end

    case_request_held_across_register_reset();
    check_registers();
  endtask

  task automatic test_reset_both();
    // the run starts from random flop and memory contents, so nothing is known before the fill

    // both resets at their minimum lengths, asserted together or staggered either way, with a register
    // read and a store and load offered during the reset and taken after it
    for (int round = 0; round < 6; round++) begin
      logic [31:0] data;
      bit completed;
      real stagger;
      bit core_first;
      set_hash(8'(random32()));
      trim_model = 2'(random32());
      register_write(SENSOR_TRIM, {30'd0, trim_model});
      stagger = round < 2 ? 0.0 : real'(1 + random_below(6000)) / 100.0;
      core_first = round % 2 == 0;
      fork
        both_resets(stagger, core_first);
      join_none
      wait (!rst_n && !rst_reg_n);
      fork
        register_access(0, BANK_HASH, 0, data, completed);
      join_none
      store_then_load(13'(random32()), class_stride(random_below(4)), random_length());
      wait (rst_n && rst_reg_n);
      wait_register_result(data, completed);
      if (!completed || data !== 0)
        fail($sformatf("BANK_HASH read at the release of both resets (%s first by %0.2f ns): completed %b, data %h",
                       core_first ? "rst_n" : "rst_reg_n", stagger, completed, data));
      finish_case("store and load across both resets");
      check_registers();
    end

    fill_everything();
    check_registers();
    for (int round = 0; round < 4; round++) begin
      logic [31:0] data;
      bit completed;
      realtime released_at;
      set_hash(8'(random32()));
      random_traffic(50, 20, 1024);
      fork
        register_access(random32()[0], SENSOR_TRIM, 32'h3, data, completed);
      join_none
      wait_cycles(random_below(100));
      #(period_ns * real'(random_below(100)) / 100.0);
      both_resets(real'(random_below(3000)) / 100.0, random32()[0]);
      released_at = $realtime;
      operation_queue.delete();
      fill_queue.delete();
      drain_queue.delete();
      wait_register_result(data, completed);

      // the master starts a queued write only at a clk_reg edge out of reset, so a short wait can leave it
      // until after the release, and it then lands
      if (register_last_write && completed && register_last_acknowledged_at > released_at)
        trim_model = 2'h3;
      wait_idle();
      expect_register(SENSOR_TRIM, 32'h3, {30'd0, trim_model});
      check_registers();
      for (int line = 0; line < 1024; line++)
        void'(push_fill(10'(line)));
      random_traffic(30, 20, 1024);
      wait_idle();
    end

    // rst_n 6 ps before a clk edge, with a trim write either done or still queued
    for (int round = 0; round < 4; round++) begin
      logic [31:0] data;
      bit completed;
      bit core_first;
      bit write_queued;
      realtime released_at;
      core_first = round % 2 == 0;
      write_queued = round < 2;
      set_hash(8'(random32()));
      if (!write_queued) begin
        register_write(SENSOR_TRIM, 32'h3);
        trim_model = 2'h3;
      end
      wait_idle();

      // the readies captured at the falling edge are still high at the next rising edge. rst_reg_n, when it
      // comes first, is asserted 10 ps earlier so that rst_n still falls 6 ps before that edge
      @(posedge clk_reg);
      @(posedge clk);
      #(period_ns - (core_first ? 0.006 : 0.016));

      // a write queued here is started only at a clk_reg edge out of reset, after the release
      if (write_queued) begin
        fork
          register_access(1, SENSOR_TRIM, 32'h3, data, completed);
        join_none
      end
      both_resets(0.0, core_first);
      released_at = $realtime;

      if (write_queued) begin
        wait_register_result(data, completed);
        if (!completed || !register_last_write || register_last_acknowledged_at <= released_at)
          fail($sformatf("queued trim write across both resets (%s first): completed %b, ack %0.3f ns, release %0.3f ns",
                         core_first ? "rst_n" : "rst_reg_n", completed, register_last_acknowledged_at, released_at));
        trim_model = 2'h3;
      end
      wait_idle();
      expect_register(SENSOR_TRIM, 32'h3, write_queued ? 32'h3 : 32'h0);
      check_registers();
    end
  endtask

  // back-to-back permuted loads from an idle unit with rf_ld_ready low for a few cycles in mid-stream. Loads
  // accepted after the stall are timed by the common rule, every held row delays the stream by one cycle, and
  // the stream returns to one load every 8 cycles
  task automatic case_load_stream_with_stall();
    int lows [4] = '{1, 2, 3, 40};
    if (hash_model != 0)
      set_hash(8'h00);
    foreach (lows[round]) begin
      int     ids [$];
      longint held_before;
      longint held;
      int     timed;
      int     longest;
      wait_idle();
      for (int i = 0; i < 40; i++)
        ids.push_back(push_operation(0, 13'(random32()), class_stride(0), 64));
      wait_accepted(ids[16]);
      @(posedge clk);
      #(period_ns * 0.25);
      held_before = load_rows_held;
      load_ready_low = 1;
      repeat (lows[round])
        @(posedge clk);
      #(period_ns * 0.25);
      load_ready_low = 0;
      finish_case("load stream with rf_ld_ready low in mid-stream");
      held = load_rows_held - held_before;
      if (!finished_at.exists(ids[39]))
        continue;

      if (accepted_at[ids[1]] - accepted_at[ids[0]] != 7)
        fail($sformatf("permuted loads from an idle unit: the first two accepted %0d cycles apart, not 7",
                       accepted_at[ids[1]] - accepted_at[ids[0]]));
      for (int i = 2; i <= 16; i++)
        if (accepted_at[ids[i]] - accepted_at[ids[i-1]] != 8)
          fail($sformatf("permuted loads from an idle unit: loads %0d and %0d accepted %0d cycles apart, not 8", i - 1,
                         i, accepted_at[ids[i]] - accepted_at[ids[i-1]]));

      timed = 0;
      longest = 0;
      for (int i = 17; i < 40; i++)
        if (load_clean[ids[i]] && !line_after[ids[i]]) begin
          timed++;
          if (finished_at[ids[i]] - accepted_at[ids[i]] > longest)
            longest = int'(finished_at[ids[i]] - accepted_at[ids[i]]);
        end
      $display("load stream with rf_ld_ready low for %0d cycles: %0d rows held, %0d later loads timed, longest %0d cycles, 40 loads accepted over %0d cycles",
               lows[round], held, timed, longest, accepted_at[ids[39]] - accepted_at[ids[0]]);
      if (timed < 15)
        fail($sformatf("load stream with rf_ld_ready low for %0d cycles: only %0d later loads were timed", lows[round], timed));
      if (lows[round] <= 3 && accepted_at[ids[39]] - accepted_at[ids[0]] != 7 + 8 * 38 + held)
        fail($sformatf("load stream with rf_ld_ready low for %0d cycles: 40 loads accepted over %0d cycles, expected %0d with %0d rows held back",
                       lows[round], accepted_at[ids[39]] - accepted_at[ids[0]], 7 + 8 * 38 + held, held));
      for (int i = 32; i < 40; i++)
        if (accepted_at[ids[i]] - accepted_at[ids[i-1]] != 8)
          fail($sformatf("load stream with rf_ld_ready low for %0d cycles: loads %0d and %0d accepted %0d cycles apart, not 8",
                         lows[round], i - 1, i, accepted_at[ids[i]] - accepted_at[ids[i-1]]));
    end
  endtask

  // with rf_ld_ready held low from an idle unit, three 64-element loads are accepted, or fifteen of one row
  task automatic case_loads_while_held_low();
    for (int round = 0; round < 2; round++) begin
      int    ids [$];
      int    accepted;
      int    expected;
      string kind;
      kind = "64 elements";
      expected = 3;
      if (round == 1) begin
        kind = "one row";
        expected = 15;
      end
      wait_idle();
      load_ready_low = 1;
      wait_cycles(4);
      for (int i = 0; i < 24; i++)
        if (round == 0)
          ids.push_back(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
        else
          ids.push_back(push_operation(0, 13'(random32()), 13'(random32()), 1 + random_below(8)));
      wait_cycles(300);
      accepted = count_accepted(ids);
      $display("loads of %s accepted while rf_ld_ready is held low: %0d", kind, accepted);
      if (accepted != expected)
        fail($sformatf("%0d loads of %s accepted while rf_ld_ready is held low, expected %0d", accepted, kind, expected));
      load_ready_low = 0;
      finish_case("loads accepted while rf_ld_ready is held low");
    end
  endtask

  function automatic int count_accepted(int ids [$]);
    int count;
    count = 0;
    foreach (ids[i])
      if (accepted_at.exists(ids[i]))
        count++;
    return count;
  endfunction

  task automatic wait_all_accepted(int ids [$], int limit, output int waited);
    waited = 0;
    while (count_accepted(ids) < ids.size() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // rf_ld_ready held low, so loads wait on rf_op for room for their rows, while fill and drain lines are
  // presented. Twenty fills at one every other cycle, with the drains beside them, take about 40 cycles
  task automatic case_lines_behind_held_loads();
    int limit;
    int fills [$];
    int drains [$];
    int waited;
    limit = 200;
    wait_idle();
    load_ready_low = 1;
    wait_cycles(4);
    for (int i = 0; i < 12; i++)
      void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
    wait_cycles(100);
    for (int i = 0; i < 20; i++) begin
      fills.push_back(push_fill(10'(random32())));
      drains.push_back(push_drain(10'(random32())));
    end
    wait_all_accepted({fills, drains}, limit, waited);
    $display("lines behind loads held by rf_ld_ready: %0d fills and %0d drains accepted in %0d cycles",
             count_accepted(fills), count_accepted(drains), waited);
    if (count_accepted(fills) < 20 || count_accepted(drains) < 20)
      fail($sformatf("with rf_ld_ready low and loads refused for want of room, %0d of 20 fill lines and %0d of 20 drain lines accepted in %0d cycles",
                     count_accepted(fills), count_accepted(drains), limit));
    load_ready_low = 0;
    finish_case("lines behind loads held by rf_ld_ready");
  endtask

  // dma_return_ready held low until the drain word buffers and the east edge queue are full and a drain line
  // waits for room, then loads and stores presented in turn. In the L,S mix a store starts every 16 cycles,
  // so the forty operations issue in about 320 cycles
  task automatic case_operations_behind_held_drains();
    int limit;
    int drains [$];
    int operations [$];
    int waited;
    limit = 640;
    wait_idle();
    return_ready_low = 1;
    wait_cycles(4);
    for (int i = 0; i < 16; i++)
      drains.push_back(push_drain(10'(random32())));
    wait_cycles(100);
    $display("drain lines accepted with dma_return_ready held low: %0d", count_accepted(drains));
    if (count_accepted(drains) != DRAIN_DEPTH + RETURN_EDGE_DEPTH)
      fail($sformatf("%0d of 16 drain lines accepted with dma_return_ready held low, expected %0d for the drain word buffers and the east edge queue",
                     count_accepted(drains), DRAIN_DEPTH + RETURN_EDGE_DEPTH));
    for (int i = 0; i < 20; i++) begin
      operations.push_back(push_operation(0, 13'(random32()), class_stride(random_below(4)), 64));
      operations.push_back(push_operation(1, 13'(random32()), class_stride(random_below(4)), 64));
    end
    wait_all_accepted(operations, limit, waited);
    $display("operations behind drains held by dma_return_ready: %0d accepted in %0d cycles", count_accepted(operations),
             waited);
    if (count_accepted(operations) < 40)
      fail($sformatf("with dma_return_ready low and a drain line refused for want of room, %0d of 40 operations accepted in %0d cycles",
                     count_accepted(operations), limit));
    return_ready_low = 0;
    finish_case("operations behind drains held by dma_return_ready");
  endtask

  task automatic test_backpressure();
    fill_everything();
    case_load_stream_with_stall();
    case_loads_while_held_low();
    case_lines_behind_held_loads();
    case_operations_behind_held_drains();
    case_full_rate_streams();
    case_ready_patterns();
    case_backlog_release();
    for (int round = 0; round < 4; round++) begin
      load_ready_low = 1;
      for (int i = 0; i < 24; i++)
        void'(push_operation(0, 13'(random32()), class_stride(random_below(4)), random_length()));
      wait_cycles(400 + random_below(400));
      load_ready_low = 0;
      wait_idle();

      return_ready_low = 1;
      for (int i = 0; i < 40; i++)
        void'(push_drain(10'(random32())));
      random_traffic(20, 0, 1024);
      wait_cycles(400 + random_below(400));
      return_ready_low = 0;
      wait_idle();

      load_ready_percent = 10 + random_below(40);
      return_ready_percent = 10 + random_below(40);
      random_traffic(60, 30, 1024);
      wait_idle();
      load_ready_percent = 100;
      return_ready_percent = 100;
    end
    check_registers();
  endtask

  task automatic test_random();
    fill_everything();
    for (int round = 0; round < 8; round++) begin
      if (random_below(2) == 0)
        set_hash(8'(random32()));
      row_gap_percent = random_below(4) * 15;
      load_ready_percent = 30 + random_below(71);
      return_ready_percent = 30 + random_below(71);
      early_row_enable = random32()[0];
      random_traffic(120, 30, random32()[0] ? 1024 : 16);
      if (random_below(2) == 0)
        check_sensor();
      wait_idle();
      check_registers();
    end
  endtask

  // start of every run: both resets at their minimum lengths
  task automatic start_run();
    for (int place = 0; place < 8192; place++)
      known[place] = 0;
    #0.2;
    both_resets();
    wait_cycles(8);
  endtask

  initial begin
    longint limit_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("test=%s", test_name));
    reference_fault = $test$plusargs("reference_fault");
    void'($urandom(seed));
    register_offset_ns = 0.13 + real'(random_below(700)) / 1000.0;
    $display("run %s seed %0d, clk %0.3f ns, clk_reg %0.1f ns from %0.3f ns", test_name, seed, period_ns,
             register_period_ns, register_offset_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(register_offset_ns);
        forever #(register_period_ns / 2.0) clk_reg = ~clk_reg;
      end
      begin
        #(2_000_000.0);
        fail("watchdog: the run did not finish in 2 ms of simulated time");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_run();
    case (test_name)
      "workload":       test_workload();
      "classes":        test_classes();
      "row_order":      test_row_order();
      "dma":            test_dma();
      "registers":      test_registers();
      "hash_change":    test_hash_change();
      "reset_core":     test_reset_core();
      "reset_register": test_reset_register();
      "reset_both":     test_reset_both();
      "backpressure":   test_backpressure();
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    $display("%0d cycles, %0d timed loads, longest %0d cycles, %0d load pairs timed, %0d notes",
             cycle, timed_loads, max_latency, spacing_pairs, notes);
    $display("arbitration judged after %0d load waits, %0d line waits and %0d fill turns", load_waits, line_waits,
             fill_turns);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
