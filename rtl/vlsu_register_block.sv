module vlsu_register_block (
  input  logic        clk_reg,
  input  logic        rst_sync_n,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        cross_request,
  output logic        cross_write,
  output logic [9:0]  cross_address,
  output logic [7:0]  cross_wdata,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   acknowledge;
  logic   request_low;
  logic   start;

  vlsu_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (rst_n),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge_sync)
  );

  // A request still high when rst_reg_n is released belongs to an access
  // already started, so an access starts only once reg_req has been seen low
  // since the last one. The flop has no reset and follows reg_req through it.
  assign start = state == IDLE && reg_req && request_low && !acknowledge_sync;

  always_ff @(posedge clk_reg) begin
    if (!reg_req) begin
      request_low <= 1'b1;
    end else if (start && rst_n) begin
      request_low <= 1'b0;
    end
  end

  // the request fields stay stable until the acknowledge returns
  always_ff @(posedge clk_reg) begin
    if (start) begin
      cross_write <= reg_write;
      cross_address <= reg_addr[11:2];
      cross_wdata <= reg_wdata[7:0];
    end
    if (state == WAIT && acknowledge_sync) begin
      reg_rdata <= cross_rdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            cross_request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            cross_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!reg_req && !acknowledge_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = acknowledge & rst_sync_n & rst_n;

endmodule
