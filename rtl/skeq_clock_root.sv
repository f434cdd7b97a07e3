// ============================================================================
// skeq_clock_root.sv : glitch-free rate mux, test mux and root gate
// ============================================================================

module skeq_clock_root (
  input  logic       clk_ra,
  input  logic       clk_rb,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rate_sel,
  input  logic       gate_en,
  output logic       root_clk,
  output logic       rate_clk_pre,
  output logic [1:0] rate_ack
);

  logic request_a;
  logic request_b;
  logic en_a;
  logic en_b;
  logic gated_a;
  logic gated_b;
  logic rate_clk;

  // Side requests, each held off by the other side's enable
  assign request_a = ~rate_sel & ~en_b;
  assign request_b = rate_sel & ~en_a;

  // The enable flops have no reset. From any start state a side whose
  // request is low clears its enable within two of its falling edges, so
  // both enables cannot stay high, and the selected side then starts.
  skeq_sync_fall u_sync_a (
    .clk      (clk_ra),
    .data_in  (request_a),
    .data_out (en_a)
  );

  skeq_sync_fall u_sync_b (
    .clk      (clk_rb),
    .data_in  (request_b),
    .data_out (en_b)
  );

  // Rate clock selection
  AND2x2_ASAP7_75t_SL u_gate_a (
    .A (clk_ra),
    .B (en_a),
    .Y (gated_a)
  );

  AND2x2_ASAP7_75t_SL u_gate_b (
    .A (clk_rb),
    .B (en_b),
    .Y (gated_b)
  );

  OR2x2_ASAP7_75t_SL u_rate_or (
    .A (gated_a),
    .B (gated_b),
    .Y (rate_clk)
  );

  // Scan clock selection
  skeq_clock_mux u_test_mux (
    .clk_0   (rate_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (rate_clk_pre)
  );

  // Root gate
  skeq_clock_gate u_gate (
    .clk         (rate_clk_pre),
    .enable      (gate_en),
    .test_enable (test_mode),
    .gated_clk   (root_clk)
  );

  assign rate_ack[0] = en_a;
  assign rate_ack[1] = en_b;

endmodule
