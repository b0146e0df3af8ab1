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
  input  logic [12:0]  op_base,
  input  logic [12:0]  op_stride,
  input  logic [6:0]   op_length,

  input  logic         fill_valid,

  input  logic [7:0]   bank_hash,
  input  logic [7:0]   slot_valid,
  input  logic [1:0]   slot_kind,

  output logic [63:0]  st_valid,
  output logic [2:0]   st_row,
  output logic         row_valid,
  output logic [511:0] row_data,

  output logic         store_room,
  output logic         fill_room,
  output logic         row_ready,
  output logic         idle
);

  localparam int STORES = 4;

  // stores waiting for rows
  logic [12:0] store_base [STORES];
  logic [12:0] store_stride [STORES];
  logic [6:0]  store_length [STORES];
  logic [1:0]  store_write;
  logic [1:0]  store_read;
  logic [2:0]  store_count;
  logic        store_waiting;
  logic        transfer;
  logic        row_last;

  assign store_waiting = store_count != 3'd0;
  assign store_room = store_count != 3'(STORES);

  // the free entry takes the port every cycle and counts only once accepted
  always_ff @(posedge clk) begin
    if (store_room) begin
      store_base[store_write] <= op_base;
      store_stride[store_write] <= op_stride;
      store_length[store_write] <= (op_length == 7'd0) ? 7'd64 : op_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 2'd0;
      store_read <= 2'd0;
      store_count <= 3'd0;
    end else begin
      store_write <= store_write + {1'b0, store_accept};
      store_read <= store_read + {1'b0, transfer & row_last};
      store_count <= store_count + {2'd0, store_accept} - {2'd0, transfer & row_last};
    end
  end

  // next row of the head store and the row after it
  logic [12:0] head_base;
  logic [12:0] head_stride;
  logic [6:0]  head_length;
  logic        current_loaded;
  logic        current_known;
  logic [2:0]  current_row;
  logic [12:0] current_base;
  logic [12:0] following_base;
  logic [3:0]  current_need [8];
  logic [12:0] row_base_now;
  logic [12:0] row_base_after;
  logic [12:0] row_step;
  logic        loaded_before;
  logic        transferred;
  logic [6:0]  first_now;
  logic [6:0]  first_following;
  logic [3:0]  lanes_now;
  logic [3:0]  lanes_following;
  logic [63:0] matrix_now;
  logic [63:0] matrix_following;
  logic [3:0]  count_now [8];
  logic [3:0]  count_following [8];
  logic [103:0] head_offset;
  logic [103:0] current_offset;
  logic [103:0] staged_offset;

  assign head_base = store_base[store_read];
  assign head_stride = store_stride[store_read];
  assign head_length = store_length[store_read];
  assign row_last = {current_row, 3'd7} >= 6'(head_length - 7'd1);

  assign row_base_now = current_loaded ? current_base : head_base;
  assign row_step = {head_stride[9:0], 3'd0};
  assign first_now = {1'b0, current_row, 3'd0};
  assign first_following = first_now + 7'd8;
  assign lanes_now = (head_length - first_now >= 7'd8) ? 4'd8 : 4'(head_length - first_now);
  assign lanes_following = (head_length - first_following >= 7'd8) ? 4'd8 : 4'(head_length - first_following);

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_offset[13*l +: 13] = 13'(l) * head_stride;
    end
  end

  vlsu_row_banks u_now_banks (
    .row_base    (current_base),
    .lane_offset (current_offset),
    .lane_count  (lanes_now),
    .bank_hash   (bank_hash),
    .matrix      (matrix_now)
  );

  vlsu_row_banks u_following_banks (
    .row_base    (following_base),
    .lane_offset (current_offset),
    .lane_count  (lanes_following),
    .bank_hash   (bank_hash),
    .matrix      (matrix_following)
  );

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      count_now[b] = 4'd0;
      count_following[b] = 4'd0;
      for (int l = 0; l < 8; l++) begin
        count_now[b] = count_now[b] + {3'd0, matrix_now[8*b + l]};
        count_following[b] = count_following[b] + {3'd0, matrix_following[8*b + l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_loaded <= 1'b0;
      current_row <= 3'd0;
      loaded_before <= 1'b0;
      transferred <= 1'b0;
    end else begin
      if (transfer) begin
        current_loaded <= ~row_last;
        current_row <= row_last ? 3'd0 : current_row + 3'd1;
      end else if (store_waiting) begin
        current_loaded <= 1'b1;
      end
      loaded_before <= current_loaded;
      transferred <= transfer;
    end
  end

  // only the late transfer chooses, between values that need no further arithmetic
  logic [12:0] head_step_base;
  logic [12:0] following_if_transfer;

  assign head_step_base = head_base + row_step;
  assign row_base_after = current_loaded ? following_base : head_step_base;
  assign following_if_transfer = row_base_after + row_step;

  always_ff @(posedge clk) begin
    if (transfer) begin
      current_base <= row_base_after;
      following_base <= following_if_transfer;
    end else if (!current_loaded) begin
      current_base <= head_base;
      following_base <= head_step_base;
    end
    if (!current_loaded) begin
      current_offset <= head_offset;
    end
  end

  // both counts are taken every cycle, and the one for the row now expected is used
  logic [3:0] count_now_seen [8];
  logic [3:0] count_following_seen [8];

  always_ff @(posedge clk) begin
    count_now_seen <= count_now;
    count_following_seen <= count_following;
  end

  assign current_known = current_loaded & loaded_before;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      current_need[b] = transferred ? count_following_seen[b] : count_now_seen[b];
    end
  end

  // exact occupancy of every store data queue
  logic [4:0] used [8];
  logic [3:0] need [8];
  logic [7:0] room_ok;
  logic [7:0] room_fill;
  logic [7:0] pop;
  logic       staged_valid;
  logic       staged_reserved;
  logic       output_valid;
  logic       output_reserved;
  logic [3:0] output_count [8];

  assign pop = slot_valid & {8{slot_kind == 2'd1 || slot_kind == 2'd2}};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      need[b] = current_known ? current_need[b] : 4'd8;
      room_ok[b] = 5'(STORE_QUEUE_DEPTH) - used[b] >= {1'b0, need[b]};
      room_fill[b] = used[b] < 5'(STORE_QUEUE_DEPTH);
      output_count[b] = 4'd0;
      for (int l = 0; l < 8; l++) begin
        output_count[b] = output_count[b] + {3'd0, st_valid[8*b + l]};
      end
    end
  end

  logic [4:0] used_kept [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      used_kept[b] = used[b]
                     + {4'd0, fill_valid}
                     - {4'd0, pop[b]}
                     - ((output_valid & output_reserved) ? 5'd8 - {1'b0, output_count[b]} : 5'd0);
    end
  end

  assign rf_st_ready = ready_enable & store_waiting & (&room_ok);
  assign transfer = rf_st_valid & rf_st_ready;
  assign fill_room = ~store_waiting & (&room_fill);

  // a row taken before its count was known reserves eight entries until counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        used[b] <= 5'd0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        used[b] <= transfer ? used_kept[b] + {1'b0, need[b]} : used_kept[b];
      end
    end
  end

  // input register
  logic         input_clock;
  logic [511:0] staged_data;
  logic [12:0]  staged_base;
  logic [12:0]  staged_stride;
  logic [3:0]   staged_lanes;
  logic [2:0]   staged_row;
  logic [63:0]  staged_matrix;

  vlsu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rf_st_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    staged_data <= rf_st_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (rf_st_ready) begin
      staged_base <= row_base_now;
      staged_stride <= head_stride;
      staged_lanes <= lanes_now;
      staged_row <= current_row;
      staged_reserved <= ~current_known;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      staged_offset[13*l +: 13] = 13'(l) * staged_stride;
    end
  end

  vlsu_row_banks u_staged_banks (
    .row_base    (staged_base),
    .lane_offset (staged_offset),
    .lane_count  (staged_lanes),
    .bank_hash   (bank_hash),
    .matrix      (staged_matrix)
  );

  // The row's data goes from the input register to the column registers along
  // the spine. Its valid bits, whose bank hash takes most of a cycle, and its
  // row number leave from here, straight to the partitions.
  logic [63:0] fill_matrix;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < 8; l++) begin
        fill_matrix[8*b + l] = l == b;
      end
    end
  end

  assign row_valid = staged_valid;
  assign row_data = staged_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 64'd0;
      output_valid <= 1'b0;
    end else begin
      st_valid <= fill_valid ? fill_matrix : (staged_valid ? staged_matrix : 64'd0);
      output_valid <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      st_row <= staged_row;
      output_reserved <= staged_reserved;
    end
  end

  assign row_ready = output_valid;

  always_comb begin
    idle = ~store_waiting & ~staged_valid & ~output_valid & ~fill_valid;
    for (int b = 0; b < 8; b++) begin
      idle = idle & (used[b] == 5'd0);
    end
  end

endmodule
