// ============================================================================
// four_state_lane_tb.sv : unknown control outputs of skeq_lane after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_lane_tb;

  localparam real RST_N_NS  = 60.0;
  localparam real WINDOW_NS = 500.0;

  logic        clk_ra   = 1'b0;
  logic        clk_rb   = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        in_valid = 1'bx;

  logic  [1:0] rate_ack;
  logic [79:0] out_data;
  logic        out_valid;
  logic  [1:0] scan_out;

  // Clocks
  always #0.5     clk_ra   = ~clk_ra;
  always #0.66667 clk_rb   = ~clk_rb;
  always #5.0     scan_clk = ~scan_clk;

  // The top drives rate_sel and lane_en from registers that rst_n sets to
  // rate A and enabled. Window and delay stay unknown throughout, and
  // in_valid is unknown while the lane is in reset, which ignores it.
  skeq_lane dut (
    .clk_ra    (clk_ra),
    .clk_rb    (clk_rb),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .rate_sel  (1'b0),
    .rate_ack  (rate_ack),
    .lane_en   (1'b1),
    .in_data   ('x),
    .in_valid  (in_valid),
    .delay     ('x),
    .out_data  (out_data),
    .out_valid (out_valid),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('x),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int SIGNALS = 2;

  bit    checking = 1'b0;
  int    samples  = 0;
  int    misses   = 0;

  // Misses of each signal in the current phase
  string names      [SIGNALS];
  int    seen       [SIGNALS];
  real   first_seen [SIGNALS];
  real   last_seen  [SIGNALS];

  initial begin
    names[0] = "out_valid unknown";
    names[1] = "rate_ack unknown";
  end

  task automatic miss(input int index);
    if (seen[index] == 0) begin
      first_seen[index] = $realtime;
    end
    last_seen[index] = $realtime;
    seen[index]++;
    misses++;
  endtask

  always #0.1 begin
    if (checking) begin
      samples++;
      if ($isunknown(out_valid)) miss(0);
      if ($isunknown(rate_ack))  miss(1);
    end
  end

  task automatic window(input string name);
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;
    $display("FOURSTATE PHASE %s checked for %0.0f ns after reset", name, WINDOW_NS);
    for (int i = 0; i < SIGNALS; i++) begin
      if (seen[i]) begin
        $display("FOURSTATE MISS %s: %s in %0d samples, %0.1f to %0.1f ns",
                 name, names[i], seen[i], first_seen[i], last_seen[i]);
      end
      seen[i] = 0;
    end
  endtask

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  initial begin
    // rst_n from power-up, at its minimum length
    #(RST_N_NS);
    rst_n    = 1'b1;
    in_valid = 1'b0;
    window("power-up");

    // rst_n again, in operation
    rst_n    = 1'b0;
    in_valid = 1'bx;
    #(RST_N_NS);
    rst_n    = 1'b1;
    in_valid = 1'b0;
    window("rst_n");

    $display("FOURSTATE DONE samples=%0d misses=%0d", samples, misses);
    $finish;
  end

endmodule
