// ============================================================================
// switch_simulation_tb.sv : rate switches of the timed netlists
// ============================================================================

`timescale 1ns / 1fs

module switch_simulation_tb;

  localparam int  ROOTS         = 9;
  localparam real RA_HALF_NS    = 0.5;
  localparam real RB_HALF_NS    = 2.0 / 3.0;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real RESET_NS      = 100.0;
  localparam real TRAFFIC_NS    = 2000.0;
  localparam real SWITCH_NS     = 2000.0;
  localparam real LIMIT_NS      = 20000.0;

  // Minimum reset lengths of the interface specification
  localparam real RST_NS        = 60.0;
  localparam real PRESET_NS     = 30.0;

  // A switch that has not moved every root this long after its request is
  // judged as it stands. The window is longer than the completion limit, so
  // a late switch is still measured.
  localparam real SETTLE_NS     = 100.0;
  localparam real READY_NS      = 400.0;

  // The rate clocks start at unrelated irrational offsets, so that no edge
  // of one lines up with an edge of the other or of pclk.
  localparam real RA_OFFSET_NS   = 0.3183099;
  localparam real RB_OFFSET_NS   = 0.5772157;
  localparam real PCLK_OFFSET_NS = 2.7182818;

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STEP    = 12'h004;
  localparam logic [11:0] LANE_EN = 12'h008;
  localparam logic [11:0] RATE    = 12'h010;
  localparam logic [11:0] STATUS  = 12'h014;
  localparam logic [11:0] DELAY   = 12'h020;

  localparam int RATE_A     = 0;
  localparam int RATE_B     = 1;
  localparam int SWITCHING  = 2;
  localparam int RATE_RESET = 3;
  localparam int HOLD       = 4;

  logic         clk_ra    = 1'b0;
  logic         clk_rb    = 1'b0;
  logic         scan_clk  = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b0;
  logic         presetn   = 1'b0;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic  [11:0] paddr     = '0;
  logic  [31:0] pwdata    = '0;
  logic [511:0] adc_data  = '0;
  logic         adc_valid = 1'b0;

  logic [639:0] out_data;
  logic         out_valid;
  logic  [31:0] prdata;
  logic         pready;
  logic         pslverr;
  logic  [19:0] scan_out;

  // Root gate output and input, and the two sides' enables, of each root
  logic [ROOTS-1:0] root_clock;
  logic [ROOTS-1:0] root_input;
  logic [ROOTS-1:0] side_a;
  logic [ROOTS-1:0] side_b;

  // Clocks
  initial begin
    #(RA_OFFSET_NS);
    forever #(RA_HALF_NS) clk_ra = ~clk_ra;
  end

  initial begin
    #(RB_OFFSET_NS);
    forever #(RB_HALF_NS) clk_rb = ~clk_rb;
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  skeq dut (
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .clk_ra    (clk_ra),
    .clk_rb    (clk_rb),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (20'h0),
    .scan_out  (scan_out)
  );

  // Root pins by hierarchical name, written by the script for the netlists
  `include "switch_simulation_probes.svh"

  initial begin
    $sdf_annotate(`SWITCH_SDF, dut);
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // The ADC runs on the rate that the block runs, and moves to the new rate
  // before software clears the hold. In the phase scenarios its data stands
  // still: nothing in this simulation makes a delay depend on data, and the
  // data path's activity takes most of the run time. The reset sweeps stop
  // it altogether.
  logic adc_on_b    = 1'b0;
  bit   adc_quiet   = 1'b0;
  bit   adc_stopped = 1'b0;

  function automatic logic [511:0] random_row();
    logic [511:0] row;
    for (int word = 0; word < 16; word++) begin
      row[32*word +: 32] = $urandom;
    end
    return row;
  endfunction

  always @(posedge clk_ra) begin
    if (!adc_on_b) begin
      if (!adc_quiet) begin
        adc_data <= #0.05 random_row();
      end
      adc_valid <= #0.05 !adc_stopped;
    end
  end

  always @(posedge clk_rb) begin
    if (adc_on_b) begin
      if (!adc_quiet) begin
        adc_data <= #0.05 random_row();
      end
      adc_valid <= #0.05 !adc_stopped;
    end
  end

  // Valid output rows, counted on the ADC's clock
  int valid_rows = 0;

  always @(posedge clk_ra) begin
    if (!adc_on_b && out_valid === 1'b1) begin
      valid_rows++;
    end
  end

  always @(posedge clk_rb) begin
    if (adc_on_b && out_valid === 1'b1) begin
      valid_rows++;
    end
  end

  // ==========================================================================
  // Root clocks
  // ==========================================================================

  bit  checking = 1'b0;
  bit  measuring = 1'b0;
  bit  to_b = 1'b0;
  real request_ns = 0.0;

  int  rises       [ROOTS];
  int  unknowns    [ROOTS];
  real first_x_ns  [ROOTS];
  real min_high_ns [ROOTS];
  real min_low_ns  [ROOTS];
  real high_at_ns  [ROOTS];
  real low_at_ns   [ROOTS];
  real new_edge_ns [ROOTS];
  bit  new_edge    [ROOTS];
  bit  moved       [ROOTS];
  bit  left        [ROOTS];
  real gate_rise_ns[ROOTS];

  // Shortest pulses of the scenario in progress, at the root gate's output
  // and at its input, the glitch-free multiplexer's output
  real scenario_high      [ROOTS];
  real scenario_low       [ROOTS];
  real scenario_input_high[ROOTS];
  real scenario_input_low [ROOTS];
  real input_min_high_ns  [ROOTS];
  real input_min_low_ns   [ROOTS];

  initial begin
    for (int k = 0; k < ROOTS; k++) begin
      rises[k]             = 0;
      unknowns[k]          = 0;
      min_high_ns[k]       = 1.0e9;
      min_low_ns[k]        = 1.0e9;
      input_min_high_ns[k] = 1.0e9;
      input_min_low_ns[k]  = 1.0e9;
      gate_rise_ns[k]      = -1.0;
    end
  end

  for (genvar k = 0; k < ROOTS; k++) begin : root
    real last_rise_ns  = -1.0;
    real last_fall_ns  = -1.0;
    real input_rise_ns = -1.0;
    real input_fall_ns = -1.0;

    always @(root_input[k]) begin
      if (root_input[k] === 1'b1) begin
        if (checking && input_fall_ns >= 0.0) begin
          input_min_low_ns[k]    = shorter(input_min_low_ns[k], $realtime - input_fall_ns);
          scenario_input_low[k]  = shorter(scenario_input_low[k], $realtime - input_fall_ns);
        end
        input_rise_ns = $realtime;
      end else if (root_input[k] === 1'b0) begin
        if (checking && input_rise_ns >= 0.0) begin
          input_min_high_ns[k]   = shorter(input_min_high_ns[k], $realtime - input_rise_ns);
          scenario_input_high[k] = shorter(scenario_input_high[k], $realtime - input_rise_ns);
        end
        input_fall_ns = $realtime;
      end else begin
        input_rise_ns = -1.0;
        input_fall_ns = -1.0;
      end
    end

    always @(root_clock[k]) begin
      if (checking) begin
        if (root_clock[k] !== 1'b0 && root_clock[k] !== 1'b1) begin
          if (unknowns[k] == 0) begin
            first_x_ns[k] = $realtime;
          end
          unknowns[k]++;
          last_rise_ns = -1.0;
          last_fall_ns = -1.0;
        end else if (root_clock[k] === 1'b1) begin
          rises[k]++;
          if (last_fall_ns >= 0.0 && $realtime - last_fall_ns < min_low_ns[k]) begin
            min_low_ns[k] = $realtime - last_fall_ns;
            low_at_ns[k]  = $realtime;
          end
          if (last_fall_ns >= 0.0) begin
            scenario_low[k] = shorter(scenario_low[k], $realtime - last_fall_ns);
          end
          last_rise_ns = $realtime;
          if (input_rise_ns >= 0.0) begin
            gate_rise_ns[k] = $realtime - input_rise_ns;
          end
          // The new side's enable rises while its clock is low, so the next
          // rising edge at the root is the new clock's first.
          if (measuring && !new_edge[k] && side_b[k] === to_b && side_a[k] === !to_b) begin
            new_edge[k]    = 1'b1;
            new_edge_ns[k] = $realtime;
          end
        end else begin
          if (last_rise_ns >= 0.0 && $realtime - last_rise_ns < min_high_ns[k]) begin
            min_high_ns[k] = $realtime - last_rise_ns;
            high_at_ns[k]  = $realtime;
          end
          if (last_rise_ns >= 0.0) begin
            scenario_high[k] = shorter(scenario_high[k], $realtime - last_rise_ns);
          end
          last_fall_ns = $realtime;
        end
      end
    end

    // A root has moved once its new side alone is enabled, whether or not
    // its gate lets an edge through. It has left once either side changes.
    always @(side_a[k] or side_b[k]) begin
      if (measuring && side_b[k] === to_b && side_a[k] === !to_b) begin
        moved[k] = 1'b1;
      end
      if (measuring) begin
        left[k] = 1'b1;
      end
    end
  end

  function automatic real shorter(input real a, input real b);
    return a < b ? a : b;
  endfunction

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  localparam int CONTROLS = 3 + ROOTS;
  int  control_unknowns [CONTROLS];
  real control_first_ns [CONTROLS];

  always #0.05 begin
    if (checking) begin
      logic [CONTROLS-1:0] unknown;
      unknown[0] = $isunknown(out_valid);
      unknown[1] = $isunknown(pready);
      unknown[2] = $isunknown(pslverr);
      for (int k = 0; k < ROOTS; k++) begin
        unknown[3 + k] = (side_a[k] !== 1'b0 && side_a[k] !== 1'b1)
                      || (side_b[k] !== 1'b0 && side_b[k] !== 1'b1);
      end
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          if (control_unknowns[i] == 0) begin
            control_first_ns[i] = $realtime;
          end
          control_unknowns[i]++;
        end
      end
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  bit apb_errors = 1'b0;

  // Inputs change on the falling pclk edge, and the rising edge that sees
  // pready high completes the access. A transfer starts its setup phase at
  // once, so the caller stands on a falling edge, and it leaves psel high
  // for a following transfer to start back to back.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output real done_ns);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    done_ns   = $realtime;
    read_data = prdata;
    error     = pslverr !== 1'b0;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output real done_ns);
    bit error;
    @(negedge pclk);
    apb_transfer(write, address, data, read_data, error, done_ns);
    if (error) begin
      $display("SWITCH APB_ERROR %s 0x%03h at %0.3f ns", write ? "write" : "read", address, done_ns);
      apb_errors = 1'b1;
    end
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output real done_ns);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored, done_ns);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    real ignored;
    apb_access(1'b0, address, 32'h0, data, ignored);
  endtask

  // ==========================================================================
  // Switch A to B and back under traffic
  // ==========================================================================

  task automatic await_traffic(input string phase);
    int  rows;
    real start_ns;
    rows     = valid_rows;
    start_ns = $realtime;
    while (valid_rows < rows + 64 && $realtime < start_ns + TRAFFIC_NS) begin
      @(posedge pclk);
    end
    $display("SWITCH TRAFFIC %s rows=%0d at %0.3f ns", phase, valid_rows - rows, $realtime);
    $fflush();
  endtask

  task automatic arm(input bit target_b);
    for (int k = 0; k < ROOTS; k++) begin
      new_edge[k] = 1'b0;
      moved[k]    = 1'b0;
      left[k]     = 1'b0;
    end
    to_b      = target_b;
    measuring = 1'b1;
  endtask

  task automatic rate_switch(input bit target_b, input string name);
    real         done_ns;
    real         last_ns;
    int          last_root;
    logic [31:0] status;
    bit          reported;

    arm(target_b);
    apb_write(RATE, {30'h0, 1'b0, target_b}, done_ns);
    request_ns = done_ns;

    // Completion as software sees it
    reported = 1'b0;
    while (!reported && $realtime < request_ns + SWITCH_NS) begin
      apb_read(STATUS, status);
      reported = status[target_b ? RATE_B : RATE_A] && !status[SWITCHING];
    end
    measuring = 1'b0;

    last_ns   = -1.0;
    last_root = -1;
    for (int k = 0; k < ROOTS; k++) begin
      if (new_edge[k]) begin
        $display("SWITCH EDGE %s root=%0d first_new_edge_ns=%0.4f", name, k, new_edge_ns[k] - request_ns);
        if (new_edge_ns[k] > last_ns) begin
          last_ns   = new_edge_ns[k];
          last_root = k;
        end
      end else begin
        $display("SWITCH EDGE %s root=%0d first_new_edge_ns=none", name, k);
      end
    end
    if (reported) begin
      $display("SWITCH DONE %s request_ns=%0.4f completion_ns=%0.4f last_root=%0d status_ns=%0.4f",
               name, request_ns, last_ns - request_ns, last_root, $realtime - request_ns);
    end else begin
      $display("SWITCH TIMEOUT %s request_ns=%0.4f status=0x%08h", name, request_ns, status);
    end
  endtask

  task automatic switch_under_traffic();
    real done_ns;

    // Configuration, lanes on, hold cleared
    apb_write(STEP, 32'h2, done_ns);
    apb_write(CTRL, 32'h1, done_ns);
    for (int p = 0; p < 8; p++) begin
      apb_write(DELAY + 12'(4 * p), 32'($urandom_range(1023)), done_ns);
    end
    apb_write(LANE_EN, 32'hFF, done_ns);
    apb_write(RATE, 32'h0, done_ns);
    await_traffic("rate_a");

    // A to B, then traffic at B
    rate_switch(1'b1, "A_TO_B");
    adc_on_b = 1'b1;
    apb_write(RATE, 32'h1, done_ns);
    await_traffic("rate_b");

    // B to A, then traffic at A
    rate_switch(1'b0, "B_TO_A");
    adc_on_b = 1'b0;
    apb_write(RATE, 32'h0, done_ns);
    await_traffic("rate_a_again");
  endtask

  // ==========================================================================
  // Switches requested in each phase of the hold and of the resets
  // ==========================================================================

  string scenario = "";
  bit    on_b = 1'b0;

  task automatic scenario_begin(input string name);
    scenario = name;
    for (int k = 0; k < ROOTS; k++) begin
      scenario_high[k]       = 1.0e9;
      scenario_low[k]        = 1.0e9;
      scenario_input_high[k] = 1.0e9;
      scenario_input_low[k]  = 1.0e9;
    end
  endtask

  task automatic scenario_end();
    for (int k = 0; k < ROOTS; k++) begin
      $display("SWITCH SCENARIO_ROOT %s root=%0d min_high_ns=%0.4f min_low_ns=%0.4f input_min_high_ns=%0.4f input_min_low_ns=%0.4f",
               scenario, k, scenario_high[k], scenario_low[k], scenario_input_high[k], scenario_input_low[k]);
    end
    $fflush();
  endtask

  // The side that every root runs: 0 (A), 1 (B), or -1 when the roots differ
  function automatic int roots_side();
    if (side_a === {ROOTS{1'b1}} && side_b === {ROOTS{1'b0}}) begin
      return 0;
    end
    if (side_b === {ROOTS{1'b1}} && side_a === {ROOTS{1'b0}}) begin
      return 1;
    end
    return -1;
  endfunction

  // A write of RATE from a falling pclk edge, whose error is the scenario's
  // to judge
  task automatic rate_write(input bit select, input bit hold, output bit error, output real done_ns);
    logic [31:0] ignored;
    apb_transfer(1'b1, RATE, {30'h0, hold, select}, ignored, error, done_ns);
  endtask

  // Waits until every root has run the new clock or the settle window has
  // passed, then reports the outcome with STATUS as software reads it.
  task automatic settle(input string outcome, input bit error, input real request);
    real         last_ns;
    int          last_root;
    int          moved_roots;
    int          edges;
    logic [31:0] status;

    do begin
      #1.0;
      edges = 0;
      for (int k = 0; k < ROOTS; k++) begin
        edges += new_edge[k];
      end
    end while (edges < ROOTS && $realtime < request + SETTLE_NS);
    measuring = 1'b0;

    last_ns     = -1.0;
    last_root   = -1;
    moved_roots = 0;
    for (int k = 0; k < ROOTS; k++) begin
      moved_roots += moved[k];
      if (new_edge[k] && new_edge_ns[k] > last_ns) begin
        last_ns   = new_edge_ns[k];
        last_root = k;
      end
    end
    // STATUS until the controller has seen the roots
    status = 32'h4;
    while (status[SWITCHING] !== 1'b0 && $realtime < request + SETTLE_NS + READY_NS) begin
      apb_read(STATUS, status);
    end
    if (roots_side() >= 0) begin
      on_b = roots_side();
    end
    if (edges == ROOTS) begin
      $display("SWITCH SCENARIO %s expect=%s target=%s request_ns=%0.4f error=%0d moved=%0d edges=%0d completion_ns=%0.4f last_root=%0d status=0x%02h side=%0d",
               scenario, outcome, to_b ? "B" : "A", request, error, moved_roots, edges, last_ns - request, last_root,
               status[7:0], roots_side());
    end else begin
      $display("SWITCH SCENARIO %s expect=%s target=%s request_ns=%0.4f error=%0d moved=%0d edges=%0d completion_ns=none last_root=none status=0x%02h side=%0d",
               scenario, outcome, to_b ? "B" : "A", request, error, moved_roots, edges, status[7:0], roots_side());
    end
  endtask

  // Software's steps after a switch: the ADC moves to the rate in use, the
  // hold is cleared, and rows flow again.
  task automatic resume(input real settle_ns);
    real done_ns;
    adc_on_b = on_b;
    apb_write(RATE, {30'h0, 1'b0, on_b}, done_ns);
    #(settle_ns);
  endtask

  // Pulses one reset, lead_ns after the call. At the release of rst_n every
  // root must run clk_ra. A switch attempt that must not act before the
  // release is armed there.
  task automatic reset_pulse(input bit apb, input real lead_ns, input int arm_target);
    #(lead_ns);
    if (apb) begin
      presetn = 1'b0;
      #(PRESET_NS);
      presetn = 1'b1;
      $display("SWITCH RESET %s presetn released at %0.3f ns", scenario, $realtime);
    end else begin
      rst_n = 1'b0;
      #(RST_NS);
      rst_n = 1'b1;
      $display("SWITCH RESET %s rst_n released at %0.3f ns side_a=%b side_b=%b", scenario, $realtime,
               side_a, side_b);
    end
    if (arm_target >= 0) begin
      arm(arm_target[0]);
    end
  endtask

  // After rst_n, STATUS until the rate domain is out of reset. The roots
  // run rate A then, with no switch and the hold set.
  task automatic await_rate_domain();
    logic [31:0] status;
    real         start_ns;
    start_ns = $realtime;
    status   = 32'h8;
    while (status[RATE_RESET] !== 1'b0 && $realtime < start_ns + READY_NS) begin
      apb_read(STATUS, status);
    end
    $display("SWITCH READY %s status=0x%02h after_ns=%0.3f", scenario, status[7:0], $realtime - start_ns);
    on_b     = 1'b0;
    adc_on_b = 1'b0;
  endtask

  task automatic report_write(input string label, input bit error);
    $display("SWITCH WRITE %s %s error=%0d", scenario, label, error);
  endtask

  // Waits until the first root leaves the side it runs
  task automatic await_root_change(input real deadline_ns);
    while ((to_b ? side_a : side_b) === {ROOTS{1'b1}} && $realtime < deadline_ns) begin
      #0.005;
    end
  endtask

  // Hold being set: a RATE write that sets HOLD, then the switch, gap idle
  // cycles later
  task automatic hold_setting(input int gap);
    bit  error;
    real done_ns;
    scenario_begin($sformatf("hold_set_%0d", gap));
    resume(60.0);
    @(negedge pclk);
    rate_write(on_b, 1'b1, error, done_ns);
    report_write("set", error);
    repeat (gap) begin
      apb_idle();
    end
    arm(!on_b);
    @(negedge pclk);
    rate_write(!on_b, 1'b0, error, done_ns);
    apb_idle();
    settle("complete", error, done_ns);
    scenario_end();
  endtask

  // Hold being cleared: the switch follows the write of HOLD = 0 after gap
  // idle cycles. The switch before has left the hold set.
  task automatic hold_clearing(input int gap);
    bit  error;
    real done_ns;
    scenario_begin($sformatf("hold_clear_%0d", gap));
    adc_on_b = on_b;
    @(negedge pclk);
    rate_write(on_b, 1'b0, error, done_ns);
    report_write("clear", error);
    repeat (gap) begin
      apb_idle();
    end
    arm(!on_b);
    @(negedge pclk);
    rate_write(!on_b, 1'b0, error, done_ns);
    apb_idle();
    settle("complete", error, done_ns);
    scenario_end();
  endtask

  task automatic hold_phases();
    bit  error;
    bit  second_error;
    real done_ns;
    real second_ns;

    for (int gap = 0; gap < 4; gap++) begin
      hold_setting(gap);
    end

    // Hold set by the switch before and acknowledged long since
    scenario_begin("hold_acknowledged");
    #60.0;
    arm(!on_b);
    @(negedge pclk);
    rate_write(!on_b, 1'b0, error, done_ns);
    apb_idle();
    settle("complete", error, done_ns);
    scenario_end();

    // A second write while the switch is in progress, back to back
    scenario_begin("switch_in_progress");
    arm(!on_b);
    @(negedge pclk);
    rate_write(!on_b, 1'b0, error, done_ns);
    @(negedge pclk);
    rate_write(on_b, 1'b0, second_error, second_ns);
    apb_idle();
    report_write("second", second_error);
    settle("complete", error, done_ns);
    scenario_end();

    for (int gap = 0; gap < 5; gap++) begin
      hold_clearing(gap);
    end
  endtask

  task automatic rst_n_phases();
    bit  error;
    real done_ns;

    // Write while rst_n is asserted, from rate B under traffic. Whether it
    // acted shows after the release.
    scenario_begin("rst_n_asserted");
    resume(60.0);
    @(negedge pclk);
    fork
      reset_pulse(1'b0, 2.5, 1);
      begin
        repeat (2) @(negedge pclk);
        rate_write(1'b1, 1'b0, error, done_ns);
        apb_idle();
      end
    join
    settle("refused", error, done_ns);
    await_rate_domain();
    scenario_end();

    // rst_n in the hold wait of a switch, and as the first root leaves
    // rate A
    for (int phase = 0; phase < 2; phase++) begin
      scenario_begin(phase == 0 ? "rst_n_in_hold_wait" : "rst_n_in_root_wait");
      resume(60.0);
      arm(1'b1);
      @(negedge pclk);
      rate_write(1'b1, 1'b0, error, done_ns);
      report_write("switch", error);
      apb_idle();
      if (phase == 0) begin
        reset_pulse(1'b0, 2.5, -1);
      end else begin
        await_root_change(done_ns + SETTLE_NS);
        reset_pulse(1'b0, 0.0, -1);
      end
      measuring = 1'b0;
      await_rate_domain();
      scenario_end();
    end

    // Write sampled in each pclk cycle of the release, and the first write
    // after STATUS shows the rate domain out of reset. The release falls
    // 2.5 ns after a falling edge, so the first write's setup phase starts
    // 1 ns after it.
    for (int cycle = 0; cycle < 6; cycle++) begin
      scenario_begin($sformatf("rst_n_release_%0d", cycle));
      @(negedge pclk);
      fork
        reset_pulse(1'b0, 2.5, 1);
        begin
          if (cycle == 0) begin
            #(RST_NS + 3.5);
          end else begin
            repeat (6 + cycle) @(negedge pclk);
          end
          rate_write(1'b1, 1'b0, error, done_ns);
          apb_idle();
        end
      join
      settle("either", error, done_ns);
      scenario_end();
    end

    scenario_begin("rst_n_first_write");
    @(negedge pclk);
    reset_pulse(1'b0, 2.5, -1);
    await_rate_domain();
    arm(1'b1);
    rate_write(1'b1, 1'b0, error, done_ns);
    apb_idle();
    settle("complete", error, done_ns);
    scenario_end();
  endtask

  task automatic presetn_phases();
    bit  error;
    real done_ns;

    // Write presented while presetn is asserted
    scenario_begin("presetn_asserted");
    arm(!on_b);
    @(negedge pclk);
    fork
      reset_pulse(1'b1, 2.5, -1);
      begin
        @(negedge pclk);
        rate_write(!on_b, 1'b0, error, done_ns);
        apb_idle();
      end
    join
    settle("lost", error, done_ns);
    scenario_end();

    // Write sampled in each pclk cycle of the release, set up after it
    for (int cycle = 0; cycle < 3; cycle++) begin
      scenario_begin($sformatf("presetn_release_%0d", cycle));
      arm(!on_b);
      @(negedge pclk);
      fork
        reset_pulse(1'b1, 2.5, -1);
        begin
          if (cycle == 0) begin
            #(PRESET_NS + 3.5);
          end else begin
            repeat (3 + cycle) @(negedge pclk);
          end
          rate_write(!on_b, 1'b0, error, done_ns);
          apb_idle();
        end
      join
      settle("complete", error, done_ns);
      scenario_end();
    end

    // presetn in the hold wait of a switch, and as the first root leaves
    // the old side
    for (int phase = 0; phase < 2; phase++) begin
      scenario_begin(phase == 0 ? "presetn_in_hold_wait" : "presetn_in_root_wait");
      resume(60.0);
      arm(!on_b);
      @(negedge pclk);
      rate_write(!on_b, 1'b0, error, done_ns);
      apb_idle();
      if (phase == 1) begin
        await_root_change(done_ns + SETTLE_NS);
      end
      fork
        reset_pulse(1'b1, phase == 0 ? 2.5 : 0.0, -1);
        settle("complete", error, done_ns);
      join
      scenario_end();
    end
  endtask

  // ==========================================================================
  // Reset sweeps across the pclk edges of an access
  // ==========================================================================

  // A reset whose synchronizer asserts without a clock can reach the pclk
  // flops of one edge at different times, so that some of them see it and
  // others do not. Each sweep moves the fall of one reset across such an
  // edge in 1 ps steps. Offset 0 is the middle of the critical points of the
  // pclk flops of the APB interface and the switch controller whose D pin
  // follows the reset without a clock. A flop's critical point is the fall,
  // relative to the edge at the pclk port, at which the reset reaches its D
  // pin at the same instant as the edge reaches its clock pin. A calibration
  // step, in which the reset falls mid-cycle, measures both delays.
  localparam int  SWEEP_SPAN_PS   = 100;
  localparam int  SWEEP_MARGIN_PS = 20;
  localparam real CALIBRATION_NS  = -2.5;
  localparam real RESPONSE_NS     = 1.0;
  localparam real SWEEP_LIMIT_NS  = 400000.0;

  // An access that has not completed after this many access-phase edges is
  // reported as hung, and the master leaves the bus.
  localparam int  ACCESS_CYCLES   = 20;

  bit  calibrating   = 1'b0;
  real sweep_edge_ns = 1.0e9;
  real sweep_fall_ns = 1.0e9;
  real data_change_ns [SWEEP_FLOPS];
  real clock_edge_ns  [SWEEP_FLOPS];

  for (genvar i = 0; i < SWEEP_FLOPS; i++) begin : sweep_flop
    always @(sweep_data[i]) begin
      if (calibrating && data_change_ns[i] < 0.0 && $realtime >= sweep_fall_ns
          && $realtime < sweep_fall_ns + RESPONSE_NS) begin
        data_change_ns[i] = $realtime;
      end
    end

    always @(posedge sweep_clock[i]) begin
      if (calibrating && clock_edge_ns[i] < 0.0 && $realtime >= sweep_edge_ns) begin
        clock_edge_ns[i] = $realtime;
      end
    end
  end

  // A transfer from a falling edge that gives up after ACCESS_CYCLES edges
  // of its access phase. It ends on the falling edge after the last one,
  // with the bus idle.
  task automatic bounded_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output bit error, output int cycles,
                                  output bit hung);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < ACCESS_CYCLES);
    hung      = pready !== 1'b1;
    read_data = prdata;
    error     = pslverr !== 1'b0;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  function automatic string ended(input bit hung);
    if (hung) begin
      return "hang";
    end
    return "complete";
  endfunction

  // A hung interface is cleared by presetn at its minimum length, with the
  // master off the bus.
  task automatic apb_recover();
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    #(PRESET_NS);
    presetn = 1'b1;
  endtask

  // STATUS until the rate domain is out of reset, each read bounded
  task automatic sweep_await_rate(output logic [31:0] status, output bit ready, output bit hung);
    bit  error;
    int  cycles;
    real start_ns;
    start_ns = $realtime;
    status   = 32'h8;
    hung     = 1'b0;
    while (!hung && status[RATE_RESET] !== 1'b0 && $realtime < start_ns + READY_NS) begin
      @(negedge pclk);
      bounded_transfer(1'b0, STATUS, 32'h0, status, error, cycles, hung);
    end
    ready = !hung && status[RATE_RESET] === 1'b0;
  endtask

  // rst_n at its minimum length, the rate domain back, LANE_EN written 0
  task automatic rate_recover(output bit done);
    logic [31:0] status;
    logic [31:0] ignored;
    bit          ready;
    bit          hung;
    bit          error;
    int          cycles;
    @(negedge pclk);
    rst_n = 1'b0;
    #(RST_NS);
    rst_n = 1'b1;
    sweep_await_rate(status, ready, hung);
    if (hung) begin
      apb_recover();
      sweep_await_rate(status, ready, hung);
    end
    @(negedge pclk);
    bounded_transfer(1'b1, LANE_EN, 32'h0, ignored, error, cycles, hung);
    done     = ready && !hung && !error;
    on_b     = 1'b0;
    adc_on_b = 1'b0;
  endtask

  // One step of an rst_n sweep: a STEP read set up on a falling edge, rst_n
  // falling fall_ns after the take edge (edge 0) or the request edge
  // (edge 1) reaches the pclk port, then the rate domain back out of reset
  // and the next rate-register access, the LANE_EN write that stops the
  // lanes again.
  task automatic rst_n_step(input string sweep, input int edge_index, input real fall_ns, input string label,
                            output bit abort);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] ignored;
    bit          error;
    bit          hung;
    bit          ready;
    bit          status_hung;
    bit          next_error;
    bit          next_hung;
    bit          recovered;
    bit          again_error;
    bit          again_hung;
    int          cycles;
    int          next_cycles;
    int          again_cycles;

    @(negedge pclk);
    sweep_edge_ns = $realtime + PCLK_HALF_NS * (1 + 2 * edge_index);
    fork
      begin
        #(sweep_edge_ns + fall_ns - $realtime);
        rst_n         = 1'b0;
        sweep_fall_ns = $realtime;
        #(RST_NS);
        rst_n = 1'b1;
      end
      bounded_transfer(1'b0, STEP, 32'h0, data, error, cycles, hung);
    join

    on_b      = 1'b0;
    adc_on_b  = 1'b0;
    recovered = 1'b0;
    if (hung) begin
      apb_recover();
      recovered = 1'b1;
    end
    sweep_await_rate(status, ready, status_hung);
    if (status_hung) begin
      apb_recover();
      recovered = 1'b1;
    end

    @(negedge pclk);
    bounded_transfer(1'b1, LANE_EN, 32'h0, ignored, next_error, next_cycles, next_hung);
    abort = 1'b0;
    if (next_hung || next_error) begin
      if (next_hung) begin
        apb_recover();
        recovered = 1'b1;
      end
      rate_recover(abort);
      abort     = !abort;
      recovered = 1'b1;
    end

    $display("SWITCH SWEEP_STEP %s offset_ps=%s access=%s error=%0d data=0x%08h cycles=%0d ready=%0d status=0x%02h next=%s next_error=%0d next_cycles=%0d recovered=%0d",
             sweep, label, ended(hung), error, data, cycles, ready, status[7:0], ended(next_hung), next_error,
             next_cycles, recovered);
  endtask

  // One step of the presetn sweep. Software first clears the hold, as it
  // does before traffic resumes, so that the switch sets it again, and
  // waits three cycles for the switch controller to see it acknowledged.
  // A RATE write that starts a switch is then set up on a falling edge, and
  // presetn falls fall_ns after the take edge reaches the pclk port. The
  // master is reset with the interface and leaves the bus at the next
  // falling edge, so the write is lost. STATUS is then read until no switch
  // is in progress.
  task automatic presetn_step(input real fall_ns, input string label, output bit abort);
    logic [31:0] status;
    logic [31:0] ignored;
    bit          target;
    bit          error;
    bit          hung;
    bit          clear_error;
    bit          clear_hung;
    bit          done;
    int          cycles;
    int          first_cycles;
    int          moved_roots;
    int          left_roots;
    int          side;
    real         start_ns;

    @(negedge pclk);
    bounded_transfer(1'b1, RATE, {30'h0, 1'b0, on_b}, ignored, clear_error, cycles, clear_hung);
    if (clear_hung) begin
      apb_recover();
    end
    repeat (3) begin
      @(negedge pclk);
    end

    target = !on_b;
    arm(target);
    sweep_edge_ns = $realtime + PCLK_HALF_NS;
    fork
      begin
        #(sweep_edge_ns + fall_ns - $realtime);
        presetn       = 1'b0;
        sweep_fall_ns = $realtime;
        #(PRESET_NS);
        presetn = 1'b1;
      end
      begin
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b1;
        paddr   = RATE;
        pwdata  = {30'h0, 1'b0, target};
        @(negedge pclk);
        psel    = 1'b0;
        pwrite  = 1'b0;
      end
    join

    start_ns     = $realtime;
    status       = 32'h4;
    hung         = 1'b0;
    error        = 1'b0;
    first_cycles = -1;
    while (!hung && status[SWITCHING] !== 1'b0 && $realtime < start_ns + READY_NS) begin
      @(negedge pclk);
      bounded_transfer(1'b0, STATUS, 32'h0, status, error, cycles, hung);
      if (first_cycles < 0) begin
        first_cycles = cycles;
      end
    end
    measuring = 1'b0;

    moved_roots = 0;
    left_roots  = 0;
    for (int k = 0; k < ROOTS; k++) begin
      moved_roots += moved[k];
      left_roots  += left[k];
    end
    side = roots_side();
    $display("SWITCH SWEEP_STEP sweep_presetn offset_ps=%s clear=%s clear_error=%0d target=%s moved=%0d left=%0d side=%0d status=0x%02h next=%s next_error=%0d next_cycles=%0d",
             label, ended(clear_hung), clear_error, target ? "B" : "A", moved_roots, left_roots, side, status[7:0],
             ended(hung), error, first_cycles);

    // A step that leaves a hung interface, a switch in progress or mixed
    // roots is cleared by presetn and rst_n before the next one.
    abort = 1'b0;
    if (hung) begin
      apb_recover();
    end
    if (hung || status[SWITCHING] !== 1'b0 || side < 0) begin
      rate_recover(done);
      abort = !done;
    end else begin
      on_b = side;
    end
  endtask

  task automatic sweep_step(input string sweep, input real fall_ns, input string label, output bit abort);
    if (sweep == "sweep_presetn") begin
      presetn_step(fall_ns, label, abort);
    end else begin
      rst_n_step(sweep, sweep == "sweep_request", fall_ns, label, abort);
    end
  endtask

  // Offset 0 from the calibration step, and the offsets to sweep: 1 ps
  // steps over at least SWEEP_SPAN_PS either side, more if the critical
  // points spread wider.
  task automatic sweep_reference(input string sweep, output real reference_ns, output int span_ps,
                                 output int flops);
    real critical;
    real earliest;
    real latest;
    flops = 0;
    for (int i = 0; i < SWEEP_FLOPS; i++) begin
      if (data_change_ns[i] >= 0.0 && clock_edge_ns[i] >= 0.0) begin
        critical = (clock_edge_ns[i] - sweep_edge_ns) - (data_change_ns[i] - sweep_fall_ns);
        $display("SWITCH SWEEP_FLOP %s name=%s reset_to_data_ps=%0.1f clock_ps=%0.1f critical_ps=%0.1f",
                 sweep, sweep_name[i], 1000.0 * (data_change_ns[i] - sweep_fall_ns),
                 1000.0 * (clock_edge_ns[i] - sweep_edge_ns), 1000.0 * critical);
        if (flops == 0 || critical < earliest) begin
          earliest = critical;
        end
        if (flops == 0 || critical > latest) begin
          latest = critical;
        end
        flops++;
      end
    end
    reference_ns = 0.0;
    span_ps      = SWEEP_SPAN_PS;
    if (flops > 0) begin
      reference_ns = 0.001 * $floor(500.0 * (earliest + latest) + 0.5);
      if (1000.0 * (latest - reference_ns) + SWEEP_MARGIN_PS > SWEEP_SPAN_PS) begin
        span_ps = $rtoi($ceil(1000.0 * (latest - reference_ns))) + SWEEP_MARGIN_PS;
      end
      $display("SWITCH SWEEP_REFERENCE %s reference_ps=%0.1f flops=%0d earliest_ps=%0.1f latest_ps=%0.1f first_ps=%0d last_ps=%0d",
               sweep, 1000.0 * reference_ns, flops, 1000.0 * earliest, 1000.0 * latest, -span_ps, span_ps);
    end
  endtask

  task automatic reset_sweep(input string sweep);
    real reference_ns;
    int  span_ps;
    int  flops;
    int  steps;
    bit  abort;

    for (int i = 0; i < SWEEP_FLOPS; i++) begin
      data_change_ns[i] = -1.0;
      clock_edge_ns[i]  = -1.0;
    end
    sweep_edge_ns = 1.0e9;
    sweep_fall_ns = 1.0e9;
    calibrating   = 1'b1;
    sweep_step(sweep, CALIBRATION_NS, "calibration", abort);
    calibrating = 1'b0;
    sweep_reference(sweep, reference_ns, span_ps, flops);
    if (flops == 0) begin
      $display("SWITCH SWEEP_ABORT %s no pclk flop's D pin followed the reset", sweep);
      return;
    end
    if (abort) begin
      $display("SWITCH SWEEP_ABORT %s the interface did not recover after the calibration step", sweep);
      return;
    end

    steps = 0;
    for (int offset = -span_ps; offset <= span_ps; offset++) begin
      sweep_step(sweep, reference_ns + 0.001 * offset, $sformatf("%0d", offset), abort);
      steps++;
      if (abort) begin
        $display("SWITCH SWEEP_ABORT %s the interface did not recover after offset %0d ps", sweep, offset);
        return;
      end
    end
    $display("SWITCH SWEEP_END %s steps=%0d at %0.3f ns", sweep, steps, $realtime);
    $fflush();
  endtask

  // The lanes' root gates stop and the ADC is idle, since no sweep needs
  // them. rst_n sets LANE_EN back to 0xFF, so every rst_n step writes it
  // again.
  task automatic sweep_setup();
    real done_ns;
    adc_quiet   = 1'b1;
    adc_stopped = 1'b1;
    if (roots_side() >= 0) begin
      on_b = roots_side();
    end
    apb_write(LANE_EN, 32'h0, done_ns);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +part= takes a comma-separated list of parts (switch, phases,
  // sweep_take, sweep_request, sweep_presetn), so that they can run as
  // separate simulations, or all.
  string parts = "all";

  function automatic bit wanted(input string name);
    int first;
    if (parts == "all") begin
      return 1'b1;
    end
    first = 0;
    for (int i = 0; i <= parts.len(); i++) begin
      if (i == parts.len() || parts[i] == ",") begin
        if (parts.substr(first, i - 1) == name) begin
          return 1'b1;
        end
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int sweeps_wanted();
    return wanted("sweep_take") + wanted("sweep_request") + wanted("sweep_presetn");
  endfunction

  initial begin
    logic [31:0] status;

    if (!$value$plusargs("part=%s", parts)) begin
      parts = "all";
    end

    // Resets from power-up, longer than their minimum lengths
    #(RESET_NS);
    presetn = 1'b1;
    rst_n   = 1'b1;
    checking = 1'b1;
    $display("SWITCH RESET released at %0.3f ns", $realtime);
    $fflush();

    // Rate-domain registers answer once STATUS no longer shows the rate
    // domain in reset.
    status = 32'h8;
    while (status[RATE_RESET] !== 1'b0 && $realtime < LIMIT_NS) begin
      apb_read(STATUS, status);
    end
    $display("SWITCH READY at %0.3f ns", $realtime);

    if (wanted("switch")) begin
      switch_under_traffic();
    end
    if (wanted("phases")) begin
      adc_quiet = 1'b1;
      resume(60.0);
      hold_phases();
      rst_n_phases();
      presetn_phases();
    end
    if (sweeps_wanted() > 0) begin
      sweep_setup();
      if (wanted("sweep_take")) begin
        reset_sweep("sweep_take");
      end
      if (wanted("sweep_request")) begin
        reset_sweep("sweep_request");
      end
      if (wanted("sweep_presetn")) begin
        reset_sweep("sweep_presetn");
      end
    end

    report();
    $finish;
  end

  task automatic report();
    string names [CONTROLS];
    names[0] = "out_valid";
    names[1] = "pready";
    names[2] = "pslverr";
    for (int k = 0; k < ROOTS; k++) begin
      names[3 + k] = $sformatf("rate_ack of root %0d", k);
    end

    for (int k = 0; k < ROOTS; k++) begin
      $display("SWITCH ROOT %0d rises=%0d min_high_ns=%0.4f at %0.3f min_low_ns=%0.4f at %0.3f gate_rise_ns=%0.4f unknowns=%0d input_min_high_ns=%0.4f input_min_low_ns=%0.4f",
               k, rises[k], min_high_ns[k], high_at_ns[k], min_low_ns[k], low_at_ns[k], gate_rise_ns[k],
               unknowns[k], input_min_high_ns[k], input_min_low_ns[k]);
      if (unknowns[k]) begin
        $display("SWITCH UNKNOWN root %0d clock from %0.3f ns", k, first_x_ns[k]);
      end
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknowns[i]) begin
        $display("SWITCH UNKNOWN %s from %0.3f ns, %0d samples", names[i], control_first_ns[i],
                 control_unknowns[i]);
      end
    end
    $display("SWITCH END at %0.3f ns apb_errors=%0d", $realtime, apb_errors);
  endtask

  // Progress, for a run that is cut off
  always #200.0 begin
    $display("SWITCH AT %0.0f ns", $realtime);
    $fflush();
  end

  // Watchdog
  initial begin
    string given;
    if ($value$plusargs("part=%s", given)) begin
      parts = given;
    end
    #(LIMIT_NS + SWEEP_LIMIT_NS * sweeps_wanted());
    $display("SWITCH TIMEOUT simulation at %0.3f ns", $realtime);
    report();
    $finish;
  end

endmodule
