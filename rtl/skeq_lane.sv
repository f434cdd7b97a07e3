// ============================================================================
// skeq_lane.sv : one sub-ADC skew correction partition
// ============================================================================

module skeq_lane #(
  parameter int FARROW_ORDER = 2
) (
  input  logic                             clk_ra,
  input  logic                             clk_rb,
  input  logic                             scan_clk,
  input  logic                             rst_n,
  input  logic                             rate_sel,
  output logic                       [1:0] rate_ack,
  input  logic                             lane_en,
  input  logic [64*(FARROW_ORDER+1)-1:0] in_data,
  input  logic                             in_valid,
  input  logic                       [9:0] delay,
  output logic                      [79:0] out_data,
  output logic                             out_valid,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic                       [1:0] scan_in,
  output logic                       [1:0] scan_out
);

  // Taps a slot, and the last interpolator edge, which is also the lane
  // output register
  localparam int TAPS      = FARROW_ORDER + 1;
  localparam int LAST_EDGE = 2 * FARROW_ORDER + 4;

  logic                root_clk;
  logic                reset_n;
  logic [64*TAPS-1:0]  window;
  logic          [9:0] mu;
  logic [LAST_EDGE:2]  valid;

  // Clock root and reset
  skeq_clock_root u_root (
    .clk_ra       (clk_ra),
    .clk_rb       (clk_rb),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rate_sel     (rate_sel),
    .gate_en      (lane_en),
    .root_clk     (root_clk),
    .rate_clk_pre (),
    .rate_ack     (rate_ack)
  );

  skeq_reset_sync u_reset (
    .clk         (root_clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  // Lane input register, edge 2
  always_ff @(posedge root_clk) begin
    window <= in_data;
    mu     <= delay;
  end

  // Valid pipeline, edges 2 to LAST_EDGE
  always_ff @(posedge root_clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_EDGE-1:2], in_valid};
    end
  end

  assign out_valid = valid[LAST_EDGE];

  // Interpolators, edges 3 to LAST_EDGE. Unit m takes window bits
  // [8 TAPS (m+1) - 1 : 8 TAPS m] and drives out_data[10m+9:10m], so its
  // last register is the lane output register.
  skeq_farrow #(
    .ORDER (FARROW_ORDER)
  ) u_farrow [7:0] (
    .clk    (root_clk),
    .window (window),
    .mu     (mu),
    .y      (out_data)
  );

  // Chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
