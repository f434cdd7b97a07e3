// ============================================================================
// skeq_no_gate.v : registers on a free clock, with no clock gate
// ============================================================================

module skeq (
  input  wire clk_ra,
  input  wire enable,
  input  wire data_in,
  output wire data_out
);

  wire clock_buffered;
  wire held;
  wire next;
  wire stage_n;
  wire stage;
  wire out_n;

  BUFx4_ASAP7_75t_L u_clock_buffer (.A(clk_ra), .Y(clock_buffered));
  AO22x1_ASAP7_75t_L u_hold_mux (.A1(enable), .A2(data_in), .B1(held), .B2(stage), .Y(next));
  INVx1_ASAP7_75t_L u_enable_invert (.A(enable), .Y(held));
  DFFHQNx1_ASAP7_75t_L u_stage (.CLK(clock_buffered), .D(next), .QN(stage_n));
  INVx1_ASAP7_75t_L u_stage_invert (.A(stage_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_L u_output (.CLK(clock_buffered), .D(stage), .QN(out_n));
  INVx1_ASAP7_75t_L u_output_invert (.A(out_n), .Y(data_out));

endmodule
