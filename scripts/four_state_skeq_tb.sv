// ============================================================================
// four_state_skeq_tb.sv : unknown control outputs of skeq after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_skeq_tb;

  localparam real RST_N_NS   = 60.0;
  localparam real PRESETN_NS = 30.0;
  localparam real WINDOW_NS  = 500.0;

  logic         clk_ra   = 1'b0;
  logic         clk_rb   = 1'b0;
  logic         scan_clk = 1'b0;
  logic         pclk     = 1'b0;
  logic         rst_n    = 1'b0;
  logic         presetn  = 1'b0;

  logic [639:0] out_data;
  logic         out_valid;
  logic  [31:0] prdata;
  logic         pready;
  logic         pslverr;
  logic  [19:0] scan_out;

  logic   [7:0] lane_out_valid;
  logic  [15:0] lane_rate_ack;

  // Clocks
  always #0.5     clk_ra   = ~clk_ra;
  always #0.66667 clk_rb   = ~clk_rb;
  always #5.0     pclk     = ~pclk;
  always #5.0     scan_clk = ~scan_clk;

  // Data inputs stay unknown throughout. adc_valid is ignored in reset and
  // while the hold is set, which every reset sets, and APB address, data and
  // direction have no meaning while psel is low.
  skeq dut (
    .adc_data  ('x),
    .adc_valid (1'bx),
    .out_data  (out_data),
    .out_valid (out_valid),
    .clk_ra    (clk_ra),
    .clk_rb    (clk_rb),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'bx),
    .paddr     ('x),
    .pwdata    ('x),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('x),
    .scan_out  (scan_out)
  );

  // Lane ports, by hierarchical name. The script writes the probes for the
  // RTL or the netlist, whose lane instance names differ.
  `include "four_state_probes.svh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int SIGNALS = 20;

  bit    checking = 1'b0;
  bit    in_reset = 1'b0;
  int    samples  = 0;
  int    misses   = 0;

  // Misses of each signal in the current phase
  string names      [SIGNALS];
  int    seen       [SIGNALS];
  real   first_seen [SIGNALS];
  real   last_seen  [SIGNALS];

  initial begin
    names[0] = "out_valid unknown";
    names[1] = "pready unknown";
    names[2] = "pslverr unknown";
    for (int p = 0; p < 8; p++) begin
      names[3 + p]  = $sformatf("u_lane[%0d] out_valid unknown", p);
      names[11 + p] = $sformatf("u_lane[%0d] rate_ack unknown", p);
    end
    names[19] = "out_valid not 0 during rst_n";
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
      if ($isunknown(pready))    miss(1);
      if ($isunknown(pslverr))   miss(2);
      for (int p = 0; p < 8; p++) begin
        // Icarus reports an indexed part-select as unknown whatever its
        // value, so the lane's bits are copied out first.
        logic [1:0] ack;
        ack = lane_rate_ack[2*p +: 2];
        if ($isunknown(lane_out_valid[p])) miss(3 + p);
        if ($isunknown(ack))               miss(11 + p);
      end
    end

    // The output valid is gated by the reset synchronizer, which asserts
    // without a clock, so it is 0 from the start of rst_n.
    if (in_reset) begin
      samples++;
      if (out_valid !== 1'b0) miss(19);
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
    // Both resets from power-up, each at its minimum length
    #0.05;
    in_reset = 1'b1;
    #(PRESETN_NS - 0.05);
    presetn = 1'b1;
    #(RST_N_NS - PRESETN_NS);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    window("power-up");

    // presetn alone
    presetn = 1'b0;
    #(PRESETN_NS);
    presetn = 1'b1;
    window("presetn");

    // rst_n alone
    rst_n    = 1'b0;
    #0.05;
    in_reset = 1'b1;
    #(RST_N_NS - 0.05);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    window("rst_n");

    $display("FOURSTATE DONE samples=%0d misses=%0d", samples, misses);
    $finish;
  end

endmodule
