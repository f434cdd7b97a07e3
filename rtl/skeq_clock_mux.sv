// ============================================================================
// skeq_clock_mux.sv : static-select clock multiplexer from kit cells
// ============================================================================

module skeq_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The select is static in every mode. Case analysis holds it at
  // u_select_invert/A and u_combine/B2, so only one clock passes u_combine.
  INVx1_ASAP7_75t_SL u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_combine (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
