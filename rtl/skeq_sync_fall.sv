// ============================================================================
// skeq_sync_fall.sv : two-stage falling-edge synchronizer
// ============================================================================

module skeq_sync_fall (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1_n;

  // Kit flops keep these out of scan insertion, because they run on a rate
  // clock and never on scan_clk. Each stage inverts, so the pair passes
  // data_in unchanged.
  DFFLQNx1_ASAP7_75t_L u_stage1 (
    .CLK (clk),
    .D   (data_in),
    .QN  (stage1_n)
  );

  DFFLQNx1_ASAP7_75t_L u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (data_out)
  );

endmodule
