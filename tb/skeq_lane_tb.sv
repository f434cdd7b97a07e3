// ============================================================================
// skeq_lane_tb.sv : self-checking testbench of one skeq lane
// ============================================================================

`timescale 1ns/1ps

module skeq_lane_tb;
  import skeq_tb_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam int  MAX_LINES       = 4096;
  localparam int  RING            = 32;
  localparam int  LANE_LATENCY    = LANE_LAST_EDGE - 2;
  localparam int  IN_BITS         = 8 * WINDOW_BITS;
  localparam real DRIVE_NS        = 0.1;
  localparam real SWITCH_LIMIT_NS = 85.3;
  localparam real RST_MIN_NS      = 60.0;
  localparam real SCAN_PERIOD_NS  = 10.0;
  localparam real SELECT_HOLD_NS  = 10.0;
  localparam real NEVER           = 1.0e30;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk_ra;
  logic         clk_rb;
  logic         scan_clk;
  logic         rst_n;
  logic         rate_sel;
  logic [1:0]   rate_ack;
  logic         lane_en;
  logic [IN_BITS-1:0] in_data;
  logic         in_valid;
  logic [9:0]   delay;
  logic [79:0]  out_data;
  logic         out_valid;
  logic         test_mode;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  skeq_lane dut (
    .clk_ra    (clk_ra),
    .clk_rb    (clk_rb),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .rate_sel  (rate_sel),
    .rate_ack  (rate_ack),
    .lane_en   (lane_en),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .delay     (delay),
    .out_data  (out_data),
    .out_valid (out_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run options and bench state
  // ==========================================================================
  // Variables that several processes share are marked public, because Verilator's
  // life analysis otherwise carries a constant across a wait inside a branch.
  string           test_name = "rate_a";
  string           case_name = "lane_random";
  string           case_root = "tests/cases";
  int              seed = 1;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  real             ra_period_ns = 1.0;
  real             rb_period_ns = 1.33334;
  real             ra_phase_ns = 0.0;
  real             rb_phase_ns = 0.0;
  real             watchdog_ns = 100000.0;
  bit              config_done /* verilator public_flat_rw */ = 1'b0;
  bit              ra_paused /* verilator public_flat_rw */ = 1'b0;
  bit              rb_paused /* verilator public_flat_rw */ = 1'b0;
  bit              scan_running /* verilator public_flat_rw */ = 1'b0;
  int              errors /* verilator public_flat_rw */ = 0;
  int              error_prints /* verilator public_flat_rw */ = 0;

  function automatic int unsigned random_word();
    longint unsigned value;

    random_state = next_random(random_state);
    value = random_state;
    return value[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (error_prints < 40) begin
      error_prints = error_prints + 1;
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The rate clocks can be stopped low, to show that scan_clk alone clocks the lane in test mode
  initial begin
    clk_ra = 1'b0;
    wait (config_done);
    #(ra_phase_ns);
    forever begin
      if (ra_paused) begin
        wait (!ra_paused);
      end
      clk_ra = 1'b1;
      #(ra_period_ns / 2.0);
      clk_ra = 1'b0;
      #(ra_period_ns / 2.0);
    end
  end

  initial begin
    clk_rb = 1'b0;
    wait (config_done);
    #(rb_phase_ns);
    forever begin
      if (rb_paused) begin
        wait (!rb_paused);
      end
      clk_rb = 1'b1;
      #(rb_period_ns / 2.0);
      clk_rb = 1'b0;
      #(rb_period_ns / 2.0);
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (config_done);
    if (scan_running) begin
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b0;
      end
    end
  end

  initial begin
    wait (config_done);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // ==========================================================================
  // Case files and the reference
  // ==========================================================================
  logic [271:0] lane_in  [MAX_LINES];
  logic [79:0]  lane_out [MAX_LINES];
  int           line_rank [MAX_LINES];
  int           case_lines = 0;
  int           case_rows = 0;

  function automatic logic [79:0] expected_row(input logic [IN_BITS-1:0] windows, input logic [9:0] mu);
    logic [79:0] row;

    for (int m = 0; m < 8; m++) begin
      row[10 * m +: 10] = farrow_sample(windows[WINDOW_BITS * m +: WINDOW_BITS], mu);
    end
    return row;
  endfunction

  task automatic load_case();
    string folder;
    int    valid_lines;

    folder = {case_root, "/", case_name, "/"};
    for (int i = 0; i < MAX_LINES; i++) begin
      lane_in[i] = '1;
      lane_out[i] = '1;
    end
    $readmemh({folder, "lane_in.hex"}, lane_in);
    $readmemh({folder, "lane_out.hex"}, lane_out);
    case_lines = 0;
    while (case_lines < MAX_LINES && lane_in[case_lines][271:269] == 3'b000) begin
      case_lines = case_lines + 1;
    end
    case_rows = 0;
    while (case_rows < MAX_LINES && lane_out[case_rows] != '1) begin
      case_rows = case_rows + 1;
    end
    valid_lines = 0;
    for (int j = 0; j < case_lines; j++) begin
      line_rank[j] = valid_lines;
      if (lane_in[j][268]) begin
        if (valid_lines < case_rows &&
            expected_row(lane_in[j][IN_BITS-1:0], lane_in[j][265:256]) !== lane_out[valid_lines]) begin
          fail($sformatf("lane_out.hex row %0d differs from the reference interpolator", valid_lines));
        end
        valid_lines = valid_lines + 1;
      end
    end
    if (case_lines == 0 || valid_lines != case_rows) begin
      fail($sformatf("case %s: %0d lines with %0d valid, lane_out.hex holds %0d rows", case_name, case_lines,
                     valid_lines, case_rows));
      $display("BENCH FAIL case %s cannot be read", case_name);
      $finish;
    end
    $display("case %s: %0d lines, %0d output rows", case_name, case_lines, case_rows);
  endtask

  // ==========================================================================
  // Stimulus and monitor on the selected rate clock
  // ==========================================================================
  // A line presented before an edge that the root gate lets through is registered by
  // the lane. The stream waits while lane_en is low, so the lane sees every line. In
  // test mode the bench follows scan_clk, and the root gate passes every edge.
  bit     bench_rate /* verilator public_flat_rw */ = 1'b0;
  bit     scan_edges /* verilator public_flat_rw */ = 1'b0;
  bit     streaming /* verilator public_flat_rw */ = 1'b0;
  bit     checking /* verilator public_flat_rw */ = 1'b0;
  int     gate_permille /* verilator public_flat_rw */ = 0;
  int     line_pointer /* verilator public_flat_rw */ = 0;
  int     passes_done /* verilator public_flat_rw */ = 0;
  int     passes_wanted /* verilator public_flat_rw */ = -1;
  longint edge_count /* verilator public_flat_rw */ = 0;
  longint lane_edges /* verilator public_flat_rw */ = 0;
  bit     edge_enabled /* verilator public_flat_rw */ = 1'b0;
  int     presented_line /* verilator public_flat_rw */ = -1;
  int     ring_line  [RING];
  real    ring_time  [RING];
  bit     ring_reset [RING];
  bit     ring_first [RING];
  real    enabled_edge_ns /* verilator public_flat_rw */ = 0.0;
  real    reset_from /* verilator public_flat_rw */ = NEVER;
  real    reset_to /* verilator public_flat_rw */ = NEVER;
  real    reset_settle /* verilator public_flat_rw */ = 0.0;
  real    select_ns /* verilator public_flat_rw */ = 0.0;
  logic [79:0] last_data /* verilator public_flat_rw */ = '0;
  logic        last_valid /* verilator public_flat_rw */ = 1'b0;
  int     valid_rows /* verilator public_flat_rw */ = 0;
  int     gated_edges /* verilator public_flat_rw */ = 0;
  event   rate_tick;

  function automatic int ring_index(input longint number);
    return int'(number & longint'(RING - 1));
  endfunction

  task automatic rate_edge();
    edge_count = edge_count + 1;
    edge_enabled = lane_en || test_mode;
    if (edge_enabled) begin
      lane_edges = lane_edges + 1;
      ring_line[ring_index(lane_edges)] = presented_line;
      ring_time[ring_index(lane_edges)] = $realtime;
      ring_reset[ring_index(lane_edges)] = rst_n !== 1'b1;
      ring_first[ring_index(lane_edges)] = $realtime > reset_to && enabled_edge_ns <= reset_to;
      enabled_edge_ns = $realtime;
      if (presented_line >= 0) begin
        line_pointer = line_pointer + 1;
        if (line_pointer >= case_lines) begin
          line_pointer = 0;
          passes_done = passes_done + 1;
          if (passes_done == passes_wanted) begin
            streaming = 1'b0;
          end
        end
      end
    end else begin
      gated_edges = gated_edges + 1;
    end
    #(DRIVE_NS);
    if (streaming) begin
      presented_line = line_pointer;
      in_data = lane_in[line_pointer][IN_BITS-1:0];
      delay = lane_in[line_pointer][265:256];
      in_valid = lane_in[line_pointer][268];
    end else begin
      presented_line = -1;
      in_data = {(IN_BITS / 32){random_word()}};
      delay = 10'(random_word());
      in_valid = 1'b0;
    end
    lane_en = random_range(0, 999) >= gate_permille;
  endtask

  task automatic rate_sample();
    int  slot;
    int  line;
    bit  line_valid;
    real line_time;

    if (checking && test_mode) begin
      test_mode_sample();
    end else if (checking) begin
      if (!edge_enabled) begin
        if (out_data !== last_data || out_valid !== last_valid) begin
          fail("lane outputs changed on an edge that lane_en gated off");
        end
      end else begin
        slot = ring_index(lane_edges - LANE_LATENCY);
        line = ring_line[slot];
        line_time = ring_time[slot];
        line_valid = line >= 0 && lane_in[line][268];
        if (out_valid === 1'b1) begin
          valid_rows = valid_rows + 1;
          if (!line_valid) begin
            fail($sformatf("out_valid high %0d lane cycles after an invalid line", LANE_LATENCY));
          end else begin
            if (line_time >= reset_from + 4.0 * rb_period_ns && line_time <= reset_to) begin
              fail("valid output from a line registered in reset");
            end
            // The release is synchronized, so the first root edge after it is still in reset
            if (ring_first[slot]) begin
              fail($sformatf("valid output from line %0d, registered at the first lane edge after rst_n rose", line));
            end
            if (out_data !== lane_out[line_rank[line]]) begin
              fail($sformatf("line %0d: out_data %h, lane_out.hex row %0d %h", line, out_data, line_rank[line],
                             lane_out[line_rank[line]]));
            end
            if (out_data !== expected_row(lane_in[line][IN_BITS-1:0], lane_in[line][265:256])) begin
              fail($sformatf("line %0d: out_data %h differs from the reference", line, out_data));
            end
          end
        end else if (out_valid === 1'b0) begin
          if (line_valid && !(line_time >= reset_from - (LANE_LATENCY + 4) * rb_period_ns && line_time <= reset_settle)) begin
            fail($sformatf("no valid output for valid line %0d", line));
          end
        end else begin
          fail("out_valid is neither 0 nor 1");
        end
      end
      last_data = out_data;
      last_valid = out_valid;
    end
    ->rate_tick;
  endtask

  // In test mode the pin resets the valid pipeline at every scan_clk edge that it is low,
  // and no synchronizer stretches it, so out_valid is exact there.
  task automatic test_mode_sample();
    int  line;
    bit  line_valid;

    line = ring_line[ring_index(lane_edges - LANE_LATENCY)];
    line_valid = line >= 0 && lane_in[line][268];
    for (int j = 0; j <= LANE_LATENCY; j++) begin
      if (ring_reset[ring_index(lane_edges - j)]) begin
        line_valid = 1'b0;
      end
    end
    if (out_valid !== line_valid) begin
      fail($sformatf("test mode: out_valid %b, expected %b for line %0d and the rst_n pin at the last %0d edges",
                     out_valid, line_valid, line, LANE_LATENCY + 1));
    end else if (line_valid) begin
      valid_rows = valid_rows + 1;
      if (out_data !== lane_out[line_rank[line]]) begin
        fail($sformatf("test mode, line %0d: out_data %h, lane_out.hex row %0d %h", line, out_data,
                       line_rank[line], lane_out[line_rank[line]]));
      end
    end
  endtask

  // Lane outputs move only at rising edges of the root clock
  task automatic check_steady(input real period_ns);
    logic [79:0] data;
    logic        valid;

    #(0.3 * period_ns);
    data = out_data;
    valid = out_valid;
    #(0.5 * period_ns);
    if (checking && (out_data !== data || out_valid !== valid)) begin
      fail("lane outputs changed between rising edges of the root clock");
    end
  endtask

  always @(posedge clk_ra) begin
    if (config_done && checking && !scan_edges && !bench_rate) begin
      check_steady(ra_period_ns);
    end
  end

  always @(posedge clk_rb) begin
    if (config_done && checking && !scan_edges && bench_rate) begin
      check_steady(rb_period_ns);
    end
  end

  always @(posedge scan_clk) begin
    if (config_done && checking && scan_edges) begin
      check_steady(SCAN_PERIOD_NS);
    end
  end

  always @(posedge clk_ra) begin
    if (config_done && !scan_edges && !bench_rate) begin
      rate_edge();
    end
  end

  always @(posedge clk_rb) begin
    if (config_done && !scan_edges && bench_rate) begin
      rate_edge();
    end
  end

  always @(posedge scan_clk) begin
    if (config_done && scan_edges) begin
      rate_edge();
    end
  end

  always @(negedge clk_ra) begin
    if (config_done && !scan_edges && !bench_rate) begin
      rate_sample();
    end
  end

  always @(negedge clk_rb) begin
    if (config_done && !scan_edges && bench_rate) begin
      rate_sample();
    end
  end

  always @(negedge scan_clk) begin
    if (config_done && scan_edges) begin
      rate_sample();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(rate_tick);
  endtask

  // ==========================================================================
  // Root clock side report
  // ==========================================================================
  bit  ack_checking /* verilator public_flat_rw */ = 1'b0;
  real switch_worst_ns /* verilator public_flat_rw */ = 0.0;

  always @(negedge clk_ra or negedge clk_rb) begin
    if (ack_checking && $realtime >= reset_from + 4.0 * rb_period_ns && $realtime <= reset_to &&
        out_valid !== 1'b0) begin
      fail("out_valid high while rst_n is asserted");
    end
  end

  always @(rate_ack) begin
    if (ack_checking && rate_ack === 2'b11) begin
      fail("rate_ack reports both clocks running");
    end
  end

  // The stream is drained first, as the top does behind the hold
  task automatic switch_rate(input bit target);
    real start_ns;

    streaming = 1'b0;
    gate_permille = 0;
    wait_cycles(LANE_LATENCY + 4);
    checking = 1'b0;
    start_ns = $realtime;
    rate_sel = target;
    while (rate_ack !== (target ? 2'b10 : 2'b01) && $realtime - start_ns < 4.0 * SWITCH_LIMIT_NS) begin
      #0.05;
    end
    if (rate_ack !== (target ? 2'b10 : 2'b01)) begin
      fail($sformatf("rate_ack %b, the switch to rate %s never completed", rate_ack, target ? "B" : "A"));
    end else begin
      $display("switch to rate %s reported on rate_ack after %0.2f ns", target ? "B" : "A", $realtime - start_ns);
      if ($realtime - start_ns > switch_worst_ns) begin
        switch_worst_ns = $realtime - start_ns;
      end
      if ($realtime - start_ns > SWITCH_LIMIT_NS) begin
        fail($sformatf("lane switch took %0.2f ns", $realtime - start_ns));
      end
    end
    bench_rate = target;
    wait_cycles(2);
    last_data = out_data;
    last_valid = out_valid;
    checking = 1'b1;
    wait_cycles(2);
  endtask

  task automatic pulse_rst_n(input bit return_to_a);
    reset_from = $realtime;
    reset_to = NEVER;
    reset_settle = NEVER;
    rst_n = 1'b0;
    if (return_to_a) begin
      // rate_sel comes from the top's select flop, a pclk register, so it holds each
      // value for at least one pclk period
      #(1.0);
      if ($realtime < select_ns + SELECT_HOLD_NS) begin
        #(select_ns + SELECT_HOLD_NS - $realtime);
      end
      rate_sel = 1'b0;
      #(RST_MIN_NS - ($realtime - reset_from));
    end else begin
      #(RST_MIN_NS);
    end
    if (rate_ack !== 2'b01) begin
      fail($sformatf("rate_ack %b at the end of rst_n, expected rate A", rate_ack));
    end
    rst_n = 1'b1;
    reset_to = $realtime;
    reset_settle = $realtime + 6.0 * rb_period_ns;
    if (return_to_a) begin
      bench_rate = 1'b0;
    end
  endtask

  task automatic play_case(input int permille);
    int passes;

    passes = passes_done;
    passes_wanted = passes + 1;
    gate_permille = permille;
    streaming = 1'b1;
    while (passes_done == passes) begin
      wait_cycles(1);
    end
    passes_wanted = -1;
    gate_permille = 0;
    wait_cycles(LANE_LATENCY + 4);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic start_up();
    rst_n = 1'b0;
    rate_sel = 1'b0;
    #(RST_MIN_NS);
    ack_checking = 1'b1;
    if (rate_ack !== 2'b01) begin
      fail($sformatf("rate_ack %b after power-on reset, expected rate A", rate_ack));
    end
    rst_n = 1'b1;
    reset_settle = $realtime + 6.0 * rb_period_ns;
    wait_cycles(LANE_LATENCY + 4);
    last_data = out_data;
    last_valid = out_valid;
    checking = 1'b1;
    wait_cycles(2);
  endtask

  task automatic run_rate_a();
    start_up();
    play_case(0);
    play_case(300);
  endtask

  task automatic run_rate_b();
    start_up();
    switch_rate(1'b1);
    play_case(0);
    play_case(300);
    switch_rate(1'b0);
    play_case(100);
  endtask

  task automatic run_reset();
    start_up();
    streaming = 1'b1;
    gate_permille = 100;
    for (int k = 0; k < 3; k++) begin
      wait_cycles(random_range(60, 200));
      #(random_range(0, 999) * 0.001);
      pulse_rst_n(1'b0);
    end
    wait_cycles(random_range(100, 200));

    // rst_n in a switch to rate B: the select returns to A and so must the root
    for (int k = 0; k < 4; k++) begin
      streaming = 1'b0;
      gate_permille = 0;
      wait_cycles(LANE_LATENCY + 4);
      checking = 1'b0;
      rate_sel = 1'b1;
      select_ns = $realtime;
      #(k * 1.7 + random_range(0, 999) * 0.001);
      pulse_rst_n(1'b1);
      wait_cycles(4);
      last_data = out_data;
      last_valid = out_valid;
      checking = 1'b1;
      streaming = 1'b1;
      wait_cycles(random_range(40, 80));
    end

    // rst_n at rate B in traffic; the bench stops judging rows while the root moves back to rate A
    switch_rate(1'b1);
    streaming = 1'b1;
    wait_cycles(random_range(50, 100));
    checking = 1'b0;
    pulse_rst_n(1'b1);
    wait_cycles(4);
    last_data = out_data;
    last_valid = out_valid;
    checking = 1'b1;
    play_case(200);
  endtask

  // ==========================================================================
  // Run: test mode, with scan_clk alone clocking the lane
  // ==========================================================================
  // Changes of rst_n are placed after a scan_clk fall, away from the rising edges
  task automatic after_scan_fall(input real delay_ns);
    @(negedge scan_clk);
    #(delay_ns);
  endtask

  task automatic select_in_test_mode(input bit target);
    real start_ns;

    start_ns = $realtime;
    rate_sel = target;
    while (rate_ack !== (target ? 2'b10 : 2'b01) && $realtime - start_ns < 4.0 * SWITCH_LIMIT_NS) begin
      #0.05;
    end
    if (rate_ack !== (target ? 2'b10 : 2'b01)) begin
      fail($sformatf("test mode: rate_ack %b, the rate side never moved to %s", rate_ack, target ? "B" : "A"));
    end else begin
      $display("test mode: rate_ack shows rate %s %0.2f ns after rate_sel", target ? "B" : "A",
               $realtime - start_ns);
      if ($realtime - start_ns > SWITCH_LIMIT_NS) begin
        fail($sformatf("test mode: rate side took %0.2f ns to move", $realtime - start_ns));
      end
    end
  endtask

  task automatic run_test_mode();
    rst_n = 1'b0;
    rate_sel = 1'b0;
    #(RST_MIN_NS);
    ack_checking = 1'b1;
    if (rate_ack !== 2'b01) begin
      fail($sformatf("rate_ack %b after power-on reset in test mode, expected rate A", rate_ack));
    end
    after_scan_fall(random_range(500, 4500) * 0.001);
    rst_n = 1'b1;
    checking = 1'b1;

    // lane_en toggles, and the root gate must ignore it
    play_case(300);
    streaming = 1'b1;
    gate_permille = 500;
    wait_cycles(random_range(20, 40));

    // A pulse between two edges resets nothing
    after_scan_fall(random_range(500, 1500) * 0.001);
    rst_n = 1'b0;
    #(2.5);
    rst_n = 1'b1;
    wait_cycles(random_range(20, 40));

    // A pulse over one edge resets at that edge only
    after_scan_fall(random_range(500, 4000) * 0.001);
    rst_n = 1'b0;
    #(6.0);
    rst_n = 1'b1;
    wait_cycles(random_range(20, 40));

    after_scan_fall(random_range(500, 4500) * 0.001);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    wait_cycles(random_range(20, 40));

    // The rate side moves and stops under traffic, unseen by the lane
    select_in_test_mode(1'b1);
    wait_cycles(random_range(10, 20));
    ra_paused = 1'b1;
    rb_paused = 1'b1;
    wait_cycles(30);
    if (rate_ack !== 2'b10) begin
      fail($sformatf("test mode: rate_ack %b with both rate clocks stopped at rate B", rate_ack));
    end
    ra_paused = 1'b0;
    rb_paused = 1'b0;
    wait_cycles(random_range(5, 15));
    select_in_test_mode(1'b0);
    wait_cycles(random_range(10, 20));

    // Shift moves the chains of a netlist, so outputs are judged again only after a reset
    checking = 1'b0;
    scan_en = 1'b1;
    repeat (24) begin
      @(negedge scan_clk);
      scan_in = 2'(random_word());
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    scan_in = '0;
    after_scan_fall(random_range(500, 4500) * 0.001);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    play_case(200);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    rst_n = 1'b0;
    rate_sel = 1'b0;
    lane_en = 1'b1;
    in_data = '0;
    in_valid = 1'b0;
    delay = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("period_ns=%f", ra_period_ns));
    random_state = random_state ^ (longint'(seed) * 64'h1000_0001);
    random_state = next_random(random_state);
    ra_phase_ns = random_range(0, 999) * 0.001 * ra_period_ns;
    rb_phase_ns = random_range(0, 999) * 0.001 * rb_period_ns;
    $display("run %s, case %s/%s, order %0d, seed %0d, clk_ra %0.5f ns, clk_rb %0.5f ns", test_name, case_root,
             case_name, FARROW_ORDER, seed, ra_period_ns, rb_period_ns);
    load_case();
    for (int i = 0; i < RING; i++) begin
      ring_line[i] = -1;
      ring_time[i] = 0.0;
      ring_reset[i] = 1'b0;
      ring_first[i] = 1'b0;
    end
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      scan_edges = 1'b1;
      scan_running = 1'b1;
    end
    config_done = 1'b1;

    // An if chain, because Icarus cannot take a string as a case expression
    if (test_name == "rate_a") begin
      run_rate_a();
    end else if (test_name == "rate_b") begin
      run_rate_b();
    end else if (test_name == "reset") begin
      run_reset();
    end else if (test_name == "test_mode") begin
      run_test_mode();
    end else begin
      fail({"unknown run ", test_name});
    end

    errors = errors + arithmetic_errors;
    $display("%0d valid rows checked, %0d gated edges", valid_rows, gated_edges);
    if (valid_rows == 0) begin
      fail("no output row was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
