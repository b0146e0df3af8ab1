module issue_engine_checks #(
  parameter bit STORES = 1'b0
) (
  input logic       active,
  input logic       line_item,
  input logic       permuted,
  input logic       started,
  input logic [2:0] step,
  input logic       go_early
);

  // step leaves 0 only through a decision, which also sets started
  always_comb assert (!active || started || step == 3'd0);

  // a permuted store that may not decide early yet, where the two designs differ
  if (STORES) begin : store_engine
    always_comb cover (active && !line_item && permuted && !go_early);
  end

endmodule

bind vlsu_issue_engine issue_engine_checks #(.STORES (STORES)) u_checks (.*);
