// ============================================================================
// skeq_reset_sync.sv : reset synchronizer, bypassed in test mode
// ============================================================================

module skeq_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic pending;
  logic synced_n;

  // ASAP7 scan flops have no asynchronous reset, so both stages are kit
  // flops with asynchronous set and reset, kept out of scan insertion. Their
  // output is QN. RESETN drives the first stage's QN high (pending), SETN
  // drives the second stage's QN low (reset asserted), and each clock edge
  // stores the inverted D.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (pending)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (pending),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (synced_n)
  );

  // Pin control of reset in test mode
  assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule
