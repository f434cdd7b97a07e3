// ============================================================================
// skeq_tb.sv : self-checking testbench of the skeq top
// ============================================================================

`timescale 1ns/1ps

module skeq_tb;
  import skeq_tb_pkg::*;

  // ==========================================================================
  // Register map and bench limits
  // ==========================================================================
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STEP       = 12'h004;
  localparam logic [11:0] ADDR_LANE_EN    = 12'h008;
  localparam logic [11:0] ADDR_EST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RATE       = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_LIMIT      = 12'h018;
  localparam logic [11:0] ADDR_DELAY      = 12'h020;
  localparam logic [11:0] ADDR_ACC        = 12'h040;

  localparam logic [31:0] CTRL_RUN   = 32'h1;
  localparam logic [31:0] CTRL_SHOT  = 32'h2;
  localparam logic [31:0] CTRL_ADAPT = 32'h4;

  localparam logic [31:0] STATUS_RATE_A     = 32'h01;
  localparam logic [31:0] STATUS_RATE_B     = 32'h02;
  localparam logic [31:0] STATUS_SWITCHING  = 32'h04;
  localparam logic [31:0] STATUS_RATE_RESET = 32'h08;
  localparam logic [31:0] STATUS_HOLD       = 32'h10;

  localparam int  MAX_LINES       = 32768;
  localparam int  MAX_UPDATES     = 8;
  localparam int  RING            = 64;
  localparam int  APB_TIMEOUT     = 400;
  localparam real DRIVE_NS        = 0.1;
  localparam real APB_DRIVE_NS    = 1.0;
  localparam real SWITCH_LIMIT_NS = 85.3;
  localparam real RST_MIN_NS      = 60.0;
  localparam real PRESETN_MIN_NS  = 30.0;
  localparam real SCAN_PERIOD_NS  = 10.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [511:0] adc_data;
  logic         adc_valid;
  logic [639:0] out_data;
  logic         out_valid;
  logic         clk_ra;
  logic         clk_rb;
  logic         scan_clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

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
  string           test_name = "workload";
  string           case_name = "";
  string           case_root = "tests/cases";
  int              seed = 1;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  real             ra_period_ns = 1.0;
  real             rb_period_ns = 1.33334;
  real             pclk_period_ns = 10.0;
  real             ra_phase_ns = 0.0;
  real             rb_phase_ns = 0.0;
  real             pclk_phase_ns = 0.0;
  real             watchdog_ns = 200000.0;
  bit              config_done /* verilator public_flat_rw */ = 1'b0;
  bit              ra_paused /* verilator public_flat_rw */ = 1'b0;
  bit              rb_paused /* verilator public_flat_rw */ = 1'b0;
  bit              pclk_paused /* verilator public_flat_rw */ = 1'b0;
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

  function automatic real apb_period_ns();
    return test_mode ? SCAN_PERIOD_NS : pclk_period_ns;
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
  // The rate clocks can be stopped low: clk_rb to hold a rate switch at its last step,
  // and both to show that scan_clk alone clocks the design in test mode. pclk can be
  // stopped low after an access, to show that a RATE write needs no later pclk edge.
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
    pclk = 1'b0;
    wait (config_done);
    #(pclk_phase_ns);
    forever begin
      if (pclk_paused) begin
        wait (!pclk_paused);
      end
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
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

  // In test mode the APB logic runs on scan_clk through the top's root
  wire apb_clk = test_mode ? scan_clk : pclk;

  initial begin
    wait (config_done);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [515:0] case_input   [MAX_LINES];
  logic [639:0] case_output  [MAX_LINES];
  logic [11:0]  case_delays  [8];
  logic [31:0]  case_control [4];
  logic [31:0]  case_acc     [8 * MAX_UPDATES];
  logic [11:0]  case_after   [8 * MAX_UPDATES];
  logic [7:0]   case_limit   [MAX_UPDATES];
  bit           case_has_limit /* verilator public_flat_rw */ = 1'b0;
  int           case_lines /* verilator public_flat_rw */ = 0;
  int           case_rows /* verilator public_flat_rw */ = 0;
  int           case_updates /* verilator public_flat_rw */ = 0;
  int           case_row_line [MAX_LINES];
  longint       case_line_edge [MAX_LINES];

  task automatic load_case(input string name);
    string folder;
    int    expected_rows;
    int    limit_file;

    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < MAX_LINES; i++) begin
      case_input[i] = '1;
      case_output[i] = '1;
    end
    for (int i = 0; i < 4; i++) begin
      case_control[i] = '1;
    end
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "output.hex"}, case_output);
    $readmemh({folder, "delays.hex"}, case_delays);
    $readmemh({folder, "control.hex"}, case_control);

    case_lines = 0;
    while (case_lines < MAX_LINES && case_input[case_lines][515:513] == 3'b000) begin
      case_lines = case_lines + 1;
    end
    case_rows = 0;
    while (case_rows < MAX_LINES && case_output[case_rows] != '1) begin
      case_rows = case_rows + 1;
    end
    case_updates = int'(case_control[3]);
    if (case_lines == 0 || case_rows == 0 || case_control[3] === '1) begin
      fail({"case ", name, " is missing or empty"});
      $display("BENCH FAIL case %s cannot be read", name);
      $finish;
    end
    if (case_updates > MAX_UPDATES) begin
      fail($sformatf("case %s covers %0d updates, the bench holds %0d", name, case_updates, MAX_UPDATES));
      case_updates = MAX_UPDATES;
    end
    if (case_updates > 0) begin
      $readmemh({folder, "acc.hex"}, case_acc);
      $readmemh({folder, "delays_after.hex"}, case_after);
    end

    // LIMIT after each update, in cases written since release 1.1
    case_has_limit = 1'b0;
    limit_file = $fopen({folder, "limit.hex"}, "r");
    if (limit_file != 0) begin
      $fclose(limit_file);
      $readmemh({folder, "limit.hex"}, case_limit);
      case_has_limit = case_updates > 0;
    end

    // Valid output rows are those whose input row and the row before it are valid
    expected_rows = 0;
    for (int j = 1; j < case_lines; j++) begin
      if (case_input[j][512] && case_input[j - 1][512]) begin
        case_row_line[expected_rows] = j;
        expected_rows = expected_rows + 1;
      end
    end
    if (expected_rows != case_rows) begin
      fail($sformatf("case %s: output.hex has %0d rows, the input's valid rows give %0d",
                     name, case_rows, expected_rows));
    end
    $display("case %s: %0d input rows, %0d output rows, %0d updates, CTRL %h STEP %h LANE_EN %h",
             name, case_lines, case_rows, case_updates, case_control[0], case_control[1], case_control[2]);
  endtask

  // ==========================================================================
  // ADC model and rate-side bookkeeping
  // ==========================================================================
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_RANDOM, TRAFFIC_CASE, TRAFFIC_ROW} traffic_t;

  traffic_t     traffic /* verilator public_flat_rw */ = TRAFFIC_IDLE;
  int           valid_permille /* verilator public_flat_rw */ = 1000;
  int           case_pointer /* verilator public_flat_rw */ = 0;
  bit           case_done /* verilator public_flat_rw */ = 1'b0;
  bit           adc_rate /* verilator public_flat_rw */ = 1'b0;
  bit           scan_edges /* verilator public_flat_rw */ = 1'b0;
  int           gap_rows /* verilator public_flat_rw */ = 0;
  logic [511:0] fixed_row /* verilator public_flat_rw */ = '0;
  longint       edge_count /* verilator public_flat_rw */ = 0;
  logic [511:0] ring_data  [RING] = '{default: '0};
  bit           ring_valid [RING] = '{default: 1'b0};
  real          ring_time  [RING] = '{default: 0.0};
  event         rate_tick;

  function automatic int ring_index(input longint edge_number);
    return int'(edge_number & longint'(RING - 1));
  endfunction

  function automatic logic [511:0] random_row();
    logic [511:0] row;

    for (int i = 0; i < 16; i++) begin
      row[32 * i +: 32] = random_word();
    end
    return row;
  endfunction

  // Drives the row that the next edge registers
  task automatic drive_next_row();
    logic [511:0] row;
    bit           valid;
    int           slot;

    row = random_row();
    valid = 1'b0;
    if (traffic == TRAFFIC_RANDOM) begin
      valid = random_range(0, 999) < valid_permille;
      if (gap_rows > 0) begin
        valid = 1'b0;
        gap_rows = gap_rows - 1;
      end
    end else if (traffic == TRAFFIC_ROW) begin
      row = fixed_row;
      valid = 1'b1;
    end else if (traffic == TRAFFIC_CASE) begin
      if (case_pointer < case_lines) begin
        row = case_input[case_pointer][511:0];
        valid = case_input[case_pointer][512];
        case_line_edge[case_pointer] = edge_count + 1;
        case_pointer = case_pointer + 1;
      end else begin
        traffic = TRAFFIC_IDLE;
        case_done = 1'b1;
      end
    end
    adc_data = row;
    adc_valid = valid;
    slot = ring_index(edge_count + 1);
    ring_data[slot] = row;
    ring_valid[slot] = valid;
  endtask

  task automatic rate_edge();
    edge_count = edge_count + 1;
    ring_time[ring_index(edge_count)] = $realtime;
    #(DRIVE_NS);
    drive_next_row();
  endtask

  // In test mode every root takes scan_clk, and the ADC model and monitor follow it
  always @(posedge clk_ra) begin
    if (config_done && !scan_edges && !adc_rate) begin
      rate_edge();
    end
  end

  always @(posedge clk_rb) begin
    if (config_done && !scan_edges && adc_rate) begin
      rate_edge();
    end
  end

  always @(posedge scan_clk) begin
    if (config_done && scan_edges) begin
      rate_edge();
    end
  end

  always @(negedge clk_ra) begin
    if (config_done && !scan_edges && !adc_rate) begin
      rate_sample();
    end
  end

  always @(negedge clk_rb) begin
    if (config_done && !scan_edges && adc_rate) begin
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
  // Quiet windows: out_valid must be low within BLOCKED_CYCLES cycles of these
  // ==========================================================================
  localparam int QUIET_SLOTS = 16;
  localparam real NEVER = 1.0e30;

  real quiet_from [QUIET_SLOTS] = '{default: NEVER};
  real quiet_to   [QUIET_SLOTS] = '{default: NEVER};
  int  quiet_next /* verilator public_flat_rw */ = 0;
  int  hold_window /* verilator public_flat_rw */ = -1;
  int  lane_window /* verilator public_flat_rw */ = -1;
  real settle_until /* verilator public_flat_rw */ = NEVER;

  function automatic int open_quiet(input real from_ns);
    int slot;

    slot = quiet_next;
    quiet_next = (quiet_next + 1) % QUIET_SLOTS;
    quiet_from[slot] = from_ns;
    quiet_to[slot] = NEVER;
    return slot;
  endfunction

  function automatic bit quiet_overlaps(input real from_ns, input real to_ns);
    for (int i = 0; i < QUIET_SLOTS; i++) begin
      if (quiet_from[i] <= to_ns && quiet_to[i] >= from_ns) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Margin for the hold or a reset to cross into the rate domain
  function automatic real sync_margin_ns();
    return test_mode ? 6.0 * SCAN_PERIOD_NS : 6.0 * rb_period_ns;
  endfunction

  task automatic hold_starts(input real from_ns);
    settle_until = NEVER;
    if (hold_window < 0) begin
      hold_window = open_quiet(from_ns);
    end
  endtask

  task automatic hold_ends(input real to_ns);
    if (hold_window >= 0) begin
      quiet_to[hold_window] = to_ns;
      hold_window = -1;
    end
  endtask

  // ==========================================================================
  // Reference data path and estimator
  // ==========================================================================
  logic [79:0] ref_delays /* verilator public_flat_rw */ = '0;
  logic [79:0] pending_delays /* verilator public_flat_rw */ = '0;
  longint      pending_edge /* verilator public_flat_rw */ = 0;
  bit          pending_valid /* verilator public_flat_rw */ = 1'b0;

  function automatic logic [639:0] expected_row(input logic [511:0] history, input logic [511:0] current,
                                                input logic [79:0] delays);
    logic [1023:0] stream;
    logic [639:0]  row;

    stream = {current, history};
    for (int k = 0; k < 64; k++) begin
      row[10 * k +: 10] = farrow_sample(stream[8 * (55 + k) +: WINDOW_BITS], delays[10 * (k % 8) +: 10]);
    end
    return row;
  endfunction

  typedef enum int {EST_IDLE, EST_CAPTURE, EST_ESTIMATE} est_phase_t;

  est_phase_t  est_phase /* verilator public_flat_rw */ = EST_IDLE;
  int          est_count /* verilator public_flat_rw */ = 0;
  longint      est_capture_end /* verilator public_flat_rw */ = 0;
  int          est_samples [16384];
  int          est_acc [8] = '{default: 0};
  int          est_acc_register [8] = '{default: 0};
  logic [79:0] est_delay_register /* verilator public_flat_rw */ = '0;
  int          est_updates /* verilator public_flat_rw */ = 0;
  longint      est_update_edge [$];
  bit          est_ambiguous /* verilator public_flat_rw */ = 1'b0;
  bit          est_run /* verilator public_flat_rw */ = 1'b0;
  bit          est_shot /* verilator public_flat_rw */ = 1'b0;
  bit          est_adapt /* verilator public_flat_rw */ = 1'b0;
  int          est_step /* verilator public_flat_rw */ = 1;

  // ==========================================================================
  // Reference LIMIT flags
  // ==========================================================================
  // An update sets its bits in the cycle after its block cycle 4,351, when the delay
  // registers take the new values. A write clears in the cycle that it reaches the
  // rate domain, which lies write_latency edges after its setup phase once the bench
  // has measured that distance. The log keeps the value of every cycle for reads.
  logic [7:0] limit_flags /* verilator public_flat_rw */ = '0;
  longint     limit_set_edge /* verilator public_flat_rw */ = -1;
  logic [7:0] limit_set_mask /* verilator public_flat_rw */ = '0;
  longint     limit_clear_edge [$];
  logic [7:0] limit_clear_mask [$];
  longint     limit_log_edge [$];
  logic [7:0] limit_log_value [$];
  int         write_latency /* verilator public_flat_rw */ = 0;
  int         write_residue /* verilator public_flat_rw */ = 0;

  // What the updates did at the limits, for the run's own coverage
  logic [7:0] limit_low_lanes /* verilator public_flat_rw */ = '0;
  logic [7:0] limit_high_lanes /* verilator public_flat_rw */ = '0;
  int         limit_at_low /* verilator public_flat_rw */ = 0;
  int         limit_at_high /* verilator public_flat_rw */ = 0;
  int         limit_into_low /* verilator public_flat_rw */ = 0;
  int         limit_into_high /* verilator public_flat_rw */ = 0;
  int         limit_onto_low /* verilator public_flat_rw */ = 0;
  int         limit_onto_high /* verilator public_flat_rw */ = 0;
  int         limit_same_cycle /* verilator public_flat_rw */ = 0;

  task automatic limit_log(input longint edge_number);
    limit_log_edge.push_back(edge_number);
    limit_log_value.push_back(limit_flags);
    while (limit_log_edge.size() > 2 && limit_log_edge[1] < edge_number - 6000) begin
      void'(limit_log_edge.pop_front());
      void'(limit_log_value.pop_front());
    end
  endtask

  task automatic limit_reset();
    limit_flags = '0;
    limit_set_edge = -1;
    limit_clear_edge.delete();
    limit_clear_mask.delete();
    limit_log_edge.delete();
    limit_log_value.delete();
    limit_log(edge_count);
  endtask

  // Set wins over a clear of the same cycle
  task automatic limit_cycle(input longint edge_number);
    logic [7:0] clear;
    logic [7:0] set;
    logic [7:0] next;

    clear = '0;
    while (limit_clear_edge.size() > 0 && limit_clear_edge[0] <= edge_number) begin
      if (limit_clear_edge[0] < edge_number) begin
        fail($sformatf("LIMIT write due at edge %0d was not applied", limit_clear_edge[0]));
      end
      clear = clear | limit_clear_mask[0];
      void'(limit_clear_edge.pop_front());
      void'(limit_clear_mask.pop_front());
    end
    set = (limit_set_edge == edge_number) ? limit_set_mask : 8'h00;
    if (clear != 8'h00 && set != 8'h00) begin
      limit_same_cycle = limit_same_cycle + 1;
    end
    next = (limit_flags & ~clear | set) & 8'hFE;
    if (next != limit_flags) begin
      limit_flags = next;
      limit_log(edge_number);
    end
  endtask

  task automatic limit_write_seen(input longint setup_edge, input logic [7:0] mask);
    if (write_latency > 0) begin
      limit_clear_edge.push_back(setup_edge + write_latency);
      limit_clear_mask.push_back(mask);
    end
  endtask

  // A read returns the value of one cycle between its setup phase and its end
  function automatic bit limit_seen(input logic [7:0] value, input longint from_edge, input longint to_edge);
    logic [7:0] start_value;

    start_value = limit_log_value[0];
    for (int i = 0; i < limit_log_edge.size(); i++) begin
      if (limit_log_edge[i] <= from_edge) begin
        start_value = limit_log_value[i];
      end else if (limit_log_edge[i] <= to_edge && limit_log_value[i] == value) begin
        return 1'b1;
      end
    end
    return start_value == value;
  endfunction

  task automatic est_reset();
    limit_reset();
    est_phase = EST_IDLE;
    est_count = 0;
    est_updates = 0;
    est_ambiguous = 1'b0;
    est_update_edge.delete();
    est_run = 1'b0;
    est_shot = 1'b0;
    est_adapt = 1'b0;
    est_step = 1;
    for (int p = 0; p < 8; p++) begin
      est_acc_register[p] = 0;
    end
    est_delay_register = '0;
    ref_delays = '0;
    pending_valid = 1'b0;
  endtask

  // A hold, a disabled lane or a cleared RUN abandons the block in progress. Near the
  // end of the estimation the bench cannot tell which side of the update the DUT sees.
  task automatic est_abandon();
    if (est_phase == EST_ESTIMATE && edge_count > est_capture_end + 4096 - 200) begin
      est_ambiguous = 1'b1;
    end
    if (est_phase != EST_IDLE) begin
      est_phase = (est_run || est_shot) ? EST_CAPTURE : EST_IDLE;
      est_count = 0;
    end
  endtask

  task automatic est_block_sums();
    for (int p = 0; p < 8; p++) begin
      est_acc[p] = 0;
    end
    for (int i = 8; i <= 16375; i++) begin
      est_acc[i % 8] = est_acc[i % 8] + est_samples[i] * (est_samples[i + 1] - est_samples[i - 1]);
    end
  endtask

  task automatic est_update(input longint edge_number);
    logic [79:0] next_delays;
    logic [7:0]  clamped;
    int          previous;
    int          stepped;

    for (int p = 0; p < 8; p++) begin
      est_acc_register[p] = est_acc[p];
    end
    est_updates = est_updates + 1;
    est_update_edge.push_back(edge_number);
    if (est_adapt) begin
      next_delays = est_delay_register;
      clamped = '0;
      for (int p = 1; p < 8; p++) begin
        next_delays[10 * p +: 10] = stepped_delay(est_delay_register[10 * p +: 10], est_acc[p] - est_acc[0],
                                                  est_step);
        clamped[p] = clamped_delay(est_delay_register[10 * p +: 10], est_acc[p] - est_acc[0], est_step);
        previous = int'(signed'(est_delay_register[10 * p +: 10]));
        stepped = int'(signed'(next_delays[10 * p +: 10]));
        if (clamped[p] && stepped < 0) begin
          limit_low_lanes[p] = 1'b1;
          if (previous == -512) begin
            limit_at_low = limit_at_low + 1;
          end else begin
            limit_into_low = limit_into_low + 1;
          end
        end else if (clamped[p]) begin
          limit_high_lanes[p] = 1'b1;
          if (previous == 511) begin
            limit_at_high = limit_at_high + 1;
          end else begin
            limit_into_high = limit_into_high + 1;
          end
        end else if (stepped == -512 && previous != -512) begin
          limit_onto_low = limit_onto_low + 1;
        end else if (stepped == 511 && previous != 511) begin
          limit_onto_high = limit_onto_high + 1;
        end
      end
      limit_set_edge = edge_number + 1;
      limit_set_mask = clamped;
      est_delay_register = next_delays;
      // The delay registers change in the next cycle, as edge 1 of the first row
      // computed with them, and that row reaches the output register at OUTPUT_EDGE
      pending_delays = next_delays;
      pending_edge = edge_number + OUTPUT_EDGE;
      pending_valid = 1'b1;
    end
    est_shot = 1'b0;
    est_phase = est_run ? EST_CAPTURE : EST_IDLE;
    est_count = 0;
  endtask

  task automatic est_cycle(input longint edge_number, input bit valid, input logic [639:0] row);
    if (est_phase == EST_IDLE && (est_run || est_shot)) begin
      est_phase = EST_CAPTURE;
      est_count = 0;
    end
    if (est_phase == EST_CAPTURE) begin
      if (valid) begin
        for (int k = 0; k < 64; k++) begin
          est_samples[64 * est_count + k] = capture_sample(row[10 * k +: 10]);
        end
        est_count = est_count + 1;
        if (est_count == 256) begin
          est_capture_end = edge_number;
          est_block_sums();
          est_phase = EST_ESTIMATE;
        end
      end else begin
        est_count = 0;
      end
    end else if (est_phase == EST_ESTIMATE) begin
      if (edge_number == est_capture_end + 4096) begin
        est_update(edge_number);
      end
    end
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  bit          checking /* verilator public_flat_rw */ = 1'b0;
  bit          case_active /* verilator public_flat_rw */ = 1'b0;
  int          valid_rows /* verilator public_flat_rw */ = 0;
  int          checked_rows /* verilator public_flat_rw */ = 0;
  int          case_rows_seen /* verilator public_flat_rw */ = 0;
  int          worst_latency /* verilator public_flat_rw */ = 0;
  longint      first_valid_edge /* verilator public_flat_rw */ = 0;
  longint      last_valid_edge /* verilator public_flat_rw */ = 0;
  logic [79:0] seen_delays /* verilator public_flat_rw */ = '0;
  longint      delay_change_edge [$];
  bit          abandon_watch /* verilator public_flat_rw */ = 1'b0;
  real         rst_n_fall_ns /* verilator public_flat_rw */ = NEVER;
  longint      blocked_edge /* verilator public_flat_rw */ = -1;

  task automatic rate_sample();
    longint       t;
    int           current_slot;
    int           history_slot;
    bit           inputs_valid;
    bit           quiet;
    logic [639:0] expected;
    int           line;
    int           latency;

    t = edge_count;
    if (checking && t > BLOCKED_CYCLES) begin
      limit_cycle(t);
      if (pending_valid && t >= pending_edge) begin
        ref_delays = pending_delays;
        pending_valid = 1'b0;
      end
      current_slot = ring_index(t - OUTPUT_EDGE);
      history_slot = ring_index(t - OUTPUT_EDGE - 1);
      inputs_valid = ring_valid[current_slot] && ring_valid[history_slot];
      quiet = quiet_overlaps(ring_time[ring_index(t - BLOCKED_CYCLES + 1)], ring_time[ring_index(t)]);
      if ($realtime > rst_n_fall_ns + 0.1 && out_valid !== 1'b0) begin
        fail("out_valid high while rst_n is asserted");
      end

      if (out_valid === 1'b1) begin
        valid_rows = valid_rows + 1;
        if (quiet) begin
          fail($sformatf("out_valid high within %0d cycles of the hold, a disabled lane or a rate-domain reset",
                         BLOCKED_CYCLES));
        end
        if (!inputs_valid) begin
          fail($sformatf("out_valid high without valid input rows registered %0d and %0d cycles before",
                         OUTPUT_EDGE + 1, OUTPUT_EDGE));
        end else begin
          expected = expected_row(ring_data[history_slot], ring_data[current_slot], ref_delays);
          checked_rows = checked_rows + 1;
          if (out_data !== expected) begin
            fail($sformatf("output row at edge %0d differs from the reference: got %h expected %h",
                           t, out_data, expected));
          end
        end

        if (case_active) begin
          if (case_rows_seen >= case_rows) begin
            fail("more valid output rows than output.hex holds");
          end else begin
            if (out_data !== case_output[case_rows_seen]) begin
              fail($sformatf("output row %0d differs from output.hex: got %h expected %h",
                             case_rows_seen, out_data, case_output[case_rows_seen]));
            end
            line = case_row_line[case_rows_seen];
            latency = int'(t - case_line_edge[line - 1]);
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
            if (case_rows_seen == 0) begin
              first_valid_edge = t;
            end
            last_valid_edge = t;

            // Port view of a delay update: the first row that the old delays no longer explain
            if (out_data !== expected_row(ring_data[history_slot], ring_data[current_slot], seen_delays)) begin
              if (out_data === expected_row(ring_data[history_slot], ring_data[current_slot], ref_delays)) begin
                delay_change_edge.push_back(t);
                seen_delays = ref_delays;
              end
            end
          end
          case_rows_seen = case_rows_seen + 1;
        end
      end else begin
        if (out_valid !== 1'b0) begin
          fail("out_valid is neither 0 nor 1");
        end
        if (inputs_valid && !quiet && ring_time[history_slot] > settle_until) begin
          fail($sformatf("no valid output row at edge %0d after two consecutive valid input rows", t));
        end
      end
      // With the watch on, the first row that a cleared LANE_EN bit blocks is the block
      // cycle of the abandon, so the reference needs no guess near the update
      if (abandon_watch && blocked_edge < 0 && out_valid === 1'b0 && inputs_valid) begin
        blocked_edge = t;
        if (est_phase == EST_ESTIMATE) begin
          est_phase = (est_run || est_shot) ? EST_CAPTURE : EST_IDLE;
          est_count = 0;
        end
      end
      est_cycle(t, out_valid === 1'b1, out_data);
    end
    ->rate_tick;
  endtask

  // out_valid falls with rst_n, since the reset asserts without a clock
  always @(negedge rst_n) begin
    rst_n_fall_ns = $realtime;
    #(0.2);
    if (checking && !rst_n && out_valid !== 1'b0) begin
      fail("out_valid high just after rst_n fell");
    end
  end

  always @(posedge rst_n) begin
    rst_n_fall_ns = NEVER;
  end

  // The root gate of the top closes in reset, so out_data holds until rst_n rises
  always @(negedge rst_n) begin
    logic [639:0] held;

    if (checking && !test_mode) begin
      #(4.0 * rb_period_ns);
      held = out_data;
      if (!rst_n) begin
        @(posedge rst_n);
        if (out_data !== held) begin
          fail("out_data changed while rst_n was asserted");
        end
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  bit  apb_abort_on_presetn /* verilator public_flat_rw */ = 1'b0;
  real presetn_rise_ns /* verilator public_flat_rw */ = 0.0;
  real apb_start_ns /* verilator public_flat_rw */ = 0.0;
  longint apb_start_edge /* verilator public_flat_rw */ = 0;
  longint apb_wanted_edge /* verilator public_flat_rw */ = -1;
  longint apb_end_edge /* verilator public_flat_rw */ = 0;
  real apb_end_ns /* verilator public_flat_rw */ = 0.0;
  int  apb_accesses /* verilator public_flat_rw */ = 0;
  bit  apb_back_to_back /* verilator public_flat_rw */ = 1'b0;

  // Result of an access that runs beside the main sequence
  bit          background_done /* verilator public_flat_rw */ = 1'b0;
  bit          background_ready /* verilator public_flat_rw */ = 1'b0;
  bit          background_error /* verilator public_flat_rw */ = 1'b0;
  bit          background_lost /* verilator public_flat_rw */ = 1'b0;
  logic [31:0] background_data /* verilator public_flat_rw */ = '0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit lost,
                            output int waits);
    bit          ready_seen;
    bit          error_seen;
    logic [31:0] data_seen;

    read_data = '0;
    error = 1'b0;
    lost = 1'b0;
    waits = 0;
    // Back to back, the setup phase follows the last access's completing edge with no
    // idle cycle, so the call must come straight after that access
    if (!apb_back_to_back) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    // A setup phase can be held back to a given rate edge
    while (apb_wanted_edge >= 0 && edge_count < apb_wanted_edge) begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    if (apb_abort_on_presetn && !presetn) begin
      lost = 1'b1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    apb_start_ns = $realtime;
    apb_start_edge = edge_count;
    if (write && address[11:2] == ADDR_LIMIT[11:2]) begin
      limit_write_seen(apb_start_edge, write_data[7:0]);
    end
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (apb_abort_on_presetn && !presetn) begin
        psel = 1'b0;
        penable = 1'b0;
        lost = 1'b1;
        return;
      end
      ready_seen = pready;
      error_seen = pslverr;
      data_seen = prdata;
      @(posedge apb_clk);
      if (ready_seen) begin
        break;
      end
      waits = waits + 1;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        psel = 1'b0;
        penable = 1'b0;
        lost = 1'b1;
        return;
      end
    end
    apb_end_ns = $realtime;
    apb_end_edge = edge_count;
    apb_accesses = apb_accesses + 1;
    read_data = data_seen;
    error = error_seen;
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // pready stays low from the moment presetn falls
  bit apb_judging /* verilator public_flat_rw */ = 1'b0;

  always @(posedge apb_clk) begin
    apb_judging <= config_done;
  end

  always @(negedge apb_clk) begin
    if (apb_judging && !presetn && pready !== 1'b0) begin
      fail("pready high while presetn is asserted");
    end
  end

  // Errors are reported in the last cycle of an access, so pslverr is low without pready.
  // In a netlist, scan shift loads the pslverr register from its chain, and presetn
  // follows every shift; the check rests from the shift until that reset.
  bit apb_shifted = 1'b0;
  always @(posedge scan_en) apb_shifted = 1'b1;
  always @(negedge presetn) apb_shifted = 1'b0;

  always @(negedge apb_clk) begin
    if (apb_judging && !apb_shifted && presetn && $realtime > presetn_rise_ns + 3.0 * apb_period_ns() &&
        pslverr !== 1'b0 && pready !== 1'b1) begin
      fail("pslverr high with pready low");
    end
  end

  // prdata may change only with pready high or in reset. The interface leaves it free
  // while an access waits, and the bench holds it to its last value there, so that a
  // stray load of the read register shows at the port.
  logic [31:0] prdata_held /* verilator public_flat_rw */ = '0;
  bit          prdata_judging /* verilator public_flat_rw */ = 1'b1;

  always @(negedge apb_clk) begin
    if (apb_judging) begin
      if (!prdata_judging || pready === 1'b1 || !presetn ||
          $realtime < presetn_rise_ns + 3.0 * apb_period_ns()) begin
        prdata_held = prdata;
      end else if (prdata !== prdata_held) begin
        fail($sformatf("prdata moved from %h to %h with pready low", prdata_held, prdata));
        prdata_held = prdata;
      end
    end
  end

  always @(negedge presetn) begin
    #(0.2);
    if (apb_judging && !presetn && pready !== 1'b0) begin
      fail("pready high just after presetn fell");
    end
  end

  // ==========================================================================
  // APB agent
  // ==========================================================================
  // The register tasks hand their access to a process of its own. The simulator inlines
  // a task into every place that calls it, and the one process that runs the tests
  // would otherwise hold hundreds of copies of the access and take long to compile.
  // The hand-over takes no time, so every access starts at the same pclk edge as a call.
  bit          agent_request /* verilator public_flat_rw */ = 1'b0;
  bit          agent_write /* verilator public_flat_rw */ = 1'b0;
  logic [11:0] agent_address /* verilator public_flat_rw */ = '0;
  logic [31:0] agent_write_data /* verilator public_flat_rw */ = '0;
  logic [31:0] agent_read_data /* verilator public_flat_rw */ = '0;
  bit          agent_error /* verilator public_flat_rw */ = 1'b0;
  bit          agent_lost /* verilator public_flat_rw */ = 1'b0;
  int          agent_waits /* verilator public_flat_rw */ = 0;

  initial begin
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    int          waits;

    forever begin
      wait (agent_request);
      apb_access(agent_write, agent_address, agent_write_data, read_data, error, lost, waits);
      agent_read_data = read_data;
      agent_error = error;
      agent_lost = lost;
      agent_waits = waits;
      agent_request = 1'b0;
    end
  end

  task automatic agent_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit lost,
                              output int waits);
    agent_write = write;
    agent_address = address;
    agent_write_data = write_data;
    agent_request = 1'b1;
    wait (!agent_request);
    read_data = agent_read_data;
    error = agent_error;
    lost = agent_lost;
    waits = agent_waits;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    int          waits;

    agent_access(1'b1, address, data, read_data, error, lost, waits);
    if (error || lost) begin
      fail($sformatf("write of %h to %h: PSLVERR %0d, lost %0d", data, address, error, lost));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit lost;
    int waits;

    agent_access(1'b0, address, '0, data, error, lost, waits);
    if (error || lost) begin
      fail($sformatf("read of %h: PSLVERR %0d, lost %0d", address, error, lost));
    end
    if ((address == ADDR_RATE || address == ADDR_STATUS) && waits != 0 && !lost &&
        apb_start_ns > presetn_rise_ns + 5.0 * pclk_period_ns) begin
      fail($sformatf("read of %h took %0d wait cycles, expected none", address, waits));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string name);
    logic [31:0] data;

    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string name);
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    int          waits;

    agent_access(write, address, data, read_data, error, lost, waits);
    if (lost || !error) begin
      fail($sformatf("%s: expected PSLVERR, got PSLVERR %0d lost %0d", name, error, lost));
    end
    if (!write && read_data !== '0) begin
      fail($sformatf("%s: read data %h with PSLVERR, expected 0", name, read_data));
    end
  endtask

  // Register writes that the reference follows
  task automatic write_ctrl(input logic [31:0] value);
    reg_write(ADDR_CTRL, value);
    est_run = value[0];
    est_adapt = value[2];
    if (value[1]) begin
      est_shot = 1'b1;
    end
    if (!est_run && !est_shot) begin
      est_abandon();
      est_phase = EST_IDLE;
    end
  endtask

  task automatic write_step(input int value);
    reg_write(ADDR_STEP, value);
    est_step = value;
  endtask

  task automatic write_delay(input int lane, input logic [9:0] value);
    reg_write(ADDR_DELAY + 12'(4 * lane), {22'b0, value});
    ref_delays[10 * lane +: 10] = value;
    est_delay_register[10 * lane +: 10] = value;
  endtask

  // Until write_latency is known, a LIMIT write is taken to act at its end, so the
  // bench keeps it away from updates
  task automatic write_limit(input logic [31:0] value);
    reg_write(ADDR_LIMIT, value);
    if (write_latency == 0) begin
      limit_flags = limit_flags & ~value[7:0];
      limit_log(edge_count);
    end
  endtask

  // LIMIT holds bits 7 to 1, and the other bits of the word read 0
  task automatic check_limit(input string when);
    logic [31:0] data;

    read_limit(when, data);
  endtask

  task automatic read_limit(input string when, output logic [31:0] data);
    reg_read(ADDR_LIMIT, data);
    if (est_ambiguous) begin
      $display("LIMIT not compared %s: a block was abandoned near its update", when);
    end else if (data[31:8] !== '0 || data[0] !== 1'b0 ||
                 !limit_seen(data[7:0], apb_start_edge, apb_end_edge)) begin
      fail($sformatf("LIMIT reads %h %s, reference %h", data, when, limit_flags));
    end
  endtask

  task automatic expect_limit(input logic [7:0] expected, input string when);
    if (limit_flags !== expected) begin
      fail($sformatf("reference LIMIT is %h %s, the stimulus is built for %h", limit_flags, when, expected));
    end
    check_limit(when);
  endtask

  // ==========================================================================
  // Resets, hold and rate switch
  // ==========================================================================
  // The reference clears its registers a moment after the pin falls, so that a row
  // sampled in the same time step is still judged against the delays that computed it
  task automatic assert_rst_n();
    rst_n = 1'b0;
    hold_starts($realtime + sync_margin_ns());
    #(0.05);
    est_reset();
  endtask

  task automatic pulse_rst_n(input real length_ns);
    assert_rst_n();
    #(length_ns - 0.05);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
    presetn_rise_ns = $realtime;
  endtask

  // Accesses to rate registers fail until STATUS.RATE_RESET clears
  task automatic wait_rate_domain();
    real seen_ns;

    wait_status(STATUS_RATE_RESET, 32'h0, "the rate domain out of reset", seen_ns);
  endtask

  task automatic release_hold();
    hold_ends($realtime);
    reg_write(ADDR_RATE, {30'b0, 1'b0, adc_rate});
    settle_until = apb_end_ns + sync_margin_ns();
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what,
                             output real seen_ns);
    logic [31:0] data;
    int          polls;

    polls = 0;
    seen_ns = 0.0;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == expected) begin
        seen_ns = apb_end_ns;
        break;
      end
      polls = polls + 1;
      if (polls > 200) begin
        fail($sformatf("STATUS never showed %s (last %h)", what, data));
        break;
      end
    end
  endtask

  real worst_switch_ns = 0.0;
  int  switches_measured = 0;

  // Software order: request, wait for the new side, move the ADC model, then clear the hold
  task automatic switch_rate(input bit target, input bit measure);
    real written_ns;
    real seen_ns;

    settle_until = NEVER;
    est_abandon();
    reg_write(ADDR_RATE, {30'b0, 1'(random_range(0, 1)), target});
    written_ns = apb_end_ns;
    hold_starts(written_ns + sync_margin_ns());
    wait_status(STATUS_RATE_A | STATUS_RATE_B | STATUS_SWITCHING | STATUS_HOLD,
                (target ? STATUS_RATE_B : STATUS_RATE_A) | STATUS_HOLD,
                target ? "rate B" : "rate A", seen_ns);
    if (measure) begin
      switches_measured = switches_measured + 1;
      if (seen_ns - written_ns > worst_switch_ns) begin
        worst_switch_ns = seen_ns - written_ns;
      end
      $display("switch to rate %s seen in STATUS %0.1f ns after the write", target ? "B" : "A",
               seen_ns - written_ns);
      // STATUS lags the roots by its synchronizer and one polling read
      if (seen_ns - written_ns > SWITCH_LIMIT_NS + 6.0 * pclk_period_ns) begin
        fail($sformatf("switch took %0.1f ns to show in STATUS", seen_ns - written_ns));
      end
    end
    adc_rate = target;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic power_on_reset(input real rst_length_ns, input real presetn_length_ns, input real presetn_offset_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(presetn_offset_ns + presetn_length_ns);
        presetn = 1'b1;
        presetn_rise_ns = $realtime;
      end
      begin
        #(rst_length_ns);
        rst_n = 1'b1;
      end
    join
    est_reset();
    hold_starts(0.0);
    adc_rate = 1'b0;
    checking = 1'b1;
    wait_rate_domain();
  endtask

  task automatic check_reset_values(input string when);
    reg_check(ADDR_CTRL, 32'h7, 32'h0, {"CTRL ", when});
    reg_check(ADDR_STEP, 32'hF, 32'h1, {"STEP ", when});
    reg_check(ADDR_LANE_EN, 32'hFF, 32'hFF, {"LANE_EN ", when});
    reg_check(ADDR_EST_STATUS, 32'hFFFF_0001, 32'h0, {"EST_STATUS ", when});
    reg_check(ADDR_RATE, 32'h3, 32'h2, {"RATE ", when});
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, {"STATUS ", when});
    reg_check(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h0, {"LIMIT ", when});
    for (int p = 0; p < 8; p++) begin
      reg_check(ADDR_DELAY + 12'(4 * p), 32'h3FF, 32'h0, $sformatf("DELAY[%0d] %s", p, when));
      reg_check(ADDR_ACC + 12'(4 * p), 32'hFFFF_FFFF, 32'h0, $sformatf("ACC[%0d] %s", p, when));
    end
  endtask

  task automatic program_random(input logic [31:0] control, input bit nonzero_delays);
    write_step(random_range(1, 15));
    for (int p = 0; p < 8; p++) begin
      write_delay(p, nonzero_delays ? 10'(random_range(-512, 511)) : 10'd0);
    end
    write_ctrl(control);
  endtask

  task automatic start_random_traffic(input int permille);
    valid_permille = permille;
    traffic = TRAFFIC_RANDOM;
  endtask

  // Reads and checks the estimator registers after the reference's update
  task automatic check_update(input int number, input bit against_case);
    logic [31:0] data;
    int          polls;
    longint      due;

    polls = 0;
    while (est_updates < number) begin
      wait_cycles(1);
      polls = polls + 1;
      if (polls > 3 * 4352 + 4000) begin
        fail($sformatf("the reference reached no update %0d", number));
        return;
      end
    end
    due = est_update_edge[number - 1] + 40;
    while (edge_count < due) begin
      wait_cycles(1);
    end
    polls = 0;
    forever begin
      reg_read(ADDR_EST_STATUS, data);
      if (data[31:16] >= 16'(number) || polls > 20) begin
        break;
      end
      polls = polls + 1;
    end
    if (data[31:16] !== 16'(number)) begin
      fail($sformatf("EST_STATUS.UPDATES reads %0d, expected %0d", data[31:16], number));
    end
    for (int p = 0; p < 8; p++) begin
      reg_read(ADDR_ACC + 12'(4 * p), data);
      if (data !== est_acc_register[p]) begin
        fail($sformatf("update %0d: ACC[%0d] reads %0d, reference %0d", number, p, $signed(data),
                       est_acc_register[p]));
      end
      if (against_case && data !== case_acc[8 * (number - 1) + p]) begin
        fail($sformatf("update %0d: ACC[%0d] reads %0d, acc.hex %0d", number, p, $signed(data),
                       $signed(case_acc[8 * (number - 1) + p])));
      end
    end
    for (int p = 0; p < 8; p++) begin
      reg_read(ADDR_DELAY + 12'(4 * p), data);
      if (data[9:0] !== est_delay_register[10 * p +: 10]) begin
        fail($sformatf("update %0d: DELAY[%0d] reads %0d, reference %0d", number, p, $signed(data[9:0]),
                       $signed(est_delay_register[10 * p +: 10])));
      end
      if (against_case && data[9:0] !== case_after[8 * (number - 1) + p][9:0]) begin
        fail($sformatf("update %0d: DELAY[%0d] reads %0d, delays_after.hex %0d", number, p,
                       $signed(data[9:0]), $signed(case_after[8 * (number - 1) + p][9:0])));
      end
    end
    read_limit($sformatf("after update %0d", number), data);
    if (against_case && case_has_limit) begin
      if (data !== {24'b0, case_limit[number - 1]}) begin
        fail($sformatf("update %0d: LIMIT reads %h, limit.hex %h", number, data, case_limit[number - 1]));
      end
    end
    $display("update %0d checked at edge %0d, LIMIT %h", number, edge_count, limit_flags);
  endtask

  task automatic check_update_count(input string when);

    if (est_ambiguous) begin
      $display("EST_STATUS.UPDATES not compared %s: a block was abandoned near its update", when);
    end else begin
      reg_check(ADDR_EST_STATUS, 32'hFFFF_0000, {16'(est_updates), 16'h0}, {"EST_STATUS.UPDATES ", when});
    end
  endtask

  task automatic print_figure(input string name, input real value);
    if (value == real'(longint'(value))) begin
      $display("FIGURE %s %0d", name, longint'(value));
    end else begin
      $display("FIGURE %s %0.3f", name, value);
    end
  endtask

  // ==========================================================================
  // Runs on model cases: workload, rate_b, gaps, clipped
  // ==========================================================================
  task automatic run_case(input bit rate_b, input bit continuous);
    int  interval;
    real samples_per_cycle;

    load_case(case_name);
    power_on_reset(100.0, 50.0, 0.0);
    if (rate_b) begin
      switch_rate(1'b1, 1'b1);
    end
    write_step(int'(case_control[1]));
    for (int p = 0; p < 8; p++) begin
      write_delay(p, case_delays[p][9:0]);
    end
    reg_write(ADDR_LANE_EN, case_control[2]);
    write_ctrl(case_control[0]);
    release_hold();
    seen_delays = ref_delays;
    wait_cycles(20);
    case_active = 1'b1;
    case_pointer = 0;
    traffic = TRAFFIC_CASE;

    for (int b = 1; b <= case_updates; b++) begin
      check_update(b, 1'b1);
    end
    wait (case_done);
    wait_cycles(30);

    if (case_rows_seen != case_rows) begin
      fail($sformatf("%0d valid output rows seen, output.hex holds %0d", case_rows_seen, case_rows));
    end
    if (case_rows_seen > 0) begin
      print_figure("latency_cycles", real'(worst_latency));
      if (continuous) begin
        samples_per_cycle = 64.0 * real'(case_rows_seen) / real'(last_valid_edge - first_valid_edge + 1);
        print_figure("samples_per_cycle", samples_per_cycle);
      end
    end
    if (continuous && case_updates >= 2) begin
      if (delay_change_edge.size() < 2) begin
        fail($sformatf("update interval not measurable: %0d delay changes seen at the output",
                       delay_change_edge.size()));
      end else begin
        interval = 0;
        for (int i = 1; i < delay_change_edge.size(); i++) begin
          if (int'(delay_change_edge[i] - delay_change_edge[i - 1]) > interval) begin
            interval = int'(delay_change_edge[i] - delay_change_edge[i - 1]);
          end
        end
        print_figure("update_interval_cycles", real'(interval));
      end
    end
  endtask

  // ==========================================================================
  // Equal accumulators: D = 0 leaves a delay unchanged
  // ==========================================================================
  // At delay 0 every lane passes its sample unchanged into the capture, and captured
  // slot k holds input sample k - 8 of a row. The row below, the same in every cycle,
  // gives ACC = 255, -765, 255, -255, 255, -255, 255, 255, so lanes 2, 4, 6 and 7 meet
  // D = 0 with both kinds of comparator input. The low eight bits of 255 are set, so a
  // fault in any bit of a compared accumulator moves a delay.
  task automatic run_equal_accumulators();
    int number;

    case_active = 1'b0;
    write_ctrl(32'h0);
    for (int p = 0; p < 8; p++) begin
      write_delay(p, 10'd0);
    end
    write_step(random_range(1, 15));
    fixed_row = '0;
    fixed_row[8 * 48 +: 8] = 8'd1;
    fixed_row[8 * 49 +: 8] = 8'd3;
    fixed_row[8 * 52 +: 8] = 8'd1;
    fixed_row[8 * 53 +: 8] = 8'd1;
    fixed_row[8 * 55 +: 8] = 8'd1;
    fixed_row[8 * 56 +: 8] = 8'd2;
    fixed_row[8 * 58 +: 8] = 8'd1;
    fixed_row[8 * 59 +: 8] = 8'd1;
    fixed_row[8 * 62 +: 8] = 8'd1;
    fixed_row[8 * 63 +: 8] = 8'd1;
    write_ctrl(CTRL_RUN | CTRL_ADAPT);
    traffic = TRAFFIC_ROW;
    number = est_updates + 1;
    check_update(number, 1'b0);
    $display("equal accumulators: ACC %0d %0d %0d %0d %0d %0d %0d %0d", est_acc_register[0], est_acc_register[1],
             est_acc_register[2], est_acc_register[3], est_acc_register[4], est_acc_register[5],
             est_acc_register[6], est_acc_register[7]);
    if (est_acc_register[0] != 255 || est_acc_register[2] != 255 || est_acc_register[4] != 255 ||
        est_acc_register[6] != 255 || est_acc_register[7] != 255) begin
      fail("the block of equal rows did not give ACC = 255 in lanes 0, 2, 4, 6 and 7");
    end
    for (int p = 2; p < 8; p += 2) begin
      reg_check(ADDR_DELAY + 12'(4 * p), 32'h3FF, 32'h0, $sformatf("DELAY[%0d] after an update with D = 0", p));
    end
    reg_check(ADDR_DELAY + 12'd28, 32'h3FF, 32'h0, "DELAY[7] after an update with D = 0");
    write_ctrl(32'h0);
    traffic = TRAFFIC_IDLE;
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Run: rate switch under traffic
  // ==========================================================================
  task automatic run_switch();
    real seen_ns;

    power_on_reset(100.0, 50.0, 0.0);
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    start_random_traffic(1000);
    wait_cycles(random_range(150, 300));

    for (int i = 0; i < 4; i++) begin
      switch_rate(!adc_rate, 1'b1);
      wait_cycles(random_range(0, 40));
      release_hold();
      wait_cycles(random_range(150, 300));
    end

    // Rate-domain write right behind the switch request: it waits and then takes effect
    settle_until = NEVER;
    est_abandon();
    reg_write(ADDR_RATE, {30'b0, 1'b1, !adc_rate});
    hold_starts(apb_end_ns + sync_margin_ns());
    reg_write(ADDR_STEP, 32'd6);
    est_step = 6;
    wait_status(STATUS_RATE_A | STATUS_RATE_B | STATUS_SWITCHING,
                !adc_rate ? STATUS_RATE_B : STATUS_RATE_A, "the new rate", seen_ns);
    adc_rate = !adc_rate;
    wait_cycles(4);
    release_hold();
    reg_check(ADDR_STEP, 32'hF, 32'd6, "STEP written during the switch");
    wait_cycles(200);

    // Hold the switch at its last step by stopping clk_rb
    if (adc_rate) begin
      switch_rate(1'b0, 1'b1);
      release_hold();
      wait_cycles(100);
    end
    start_random_traffic(900);
    wait_cycles(100);
    settle_until = NEVER;
    est_abandon();
    rb_paused = 1'b1;
    reg_write(ADDR_RATE, 32'h3);
    hold_starts(apb_end_ns + sync_margin_ns());
    repeat (4) @(posedge pclk);
    reg_check(ADDR_STATUS, STATUS_SWITCHING | STATUS_RATE_B, STATUS_SWITCHING, "STATUS with clk_rb stopped");
    reg_expect_error(1'b1, ADDR_RATE, 32'h2, "RATE write while switching");
    background_done = 1'b0;
    fork
      begin
        logic [31:0] read_data;
        bit          error;
        bit          lost;
        int          waits;

        apb_access(1'b0, ADDR_STEP, '0, read_data, error, lost, waits);
        background_data = read_data;
        background_error = error;
        background_lost = lost;
        background_done = 1'b1;
      end
    join_none
    repeat (20) @(posedge pclk);
    if (background_done) begin
      fail("rate-domain read completed while the new clock was stopped");
    end
    rb_paused = 1'b0;
    wait (background_done);
    if (background_error || background_lost || background_data[3:0] !== 4'd6) begin
      fail($sformatf("STEP read during the switch: PSLVERR %0d lost %0d data %h", background_error,
                     background_lost, background_data));
    end
    wait_status(STATUS_RATE_B | STATUS_SWITCHING, STATUS_RATE_B, "rate B after the stopped clock", seen_ns);
    adc_rate = 1'b1;
    wait_cycles(4);
    release_hold();
    wait_cycles(200);
    switch_rate(1'b0, 1'b1);
    release_hold();
    wait_cycles(200);
    reg_check(ADDR_RATE, 32'h3, 32'h0, "RATE after the switches");
    while (edge_count < 6000) begin
      wait_cycles(1);
    end
    check_update_count("after the switches");
    $display("%0d switches, worst %0.1f ns to STATUS", switches_measured, worst_switch_ns);
  endtask

  // ==========================================================================
  // Run: hold written back to back, then pclk stopped
  // ==========================================================================
  // A written hold reaches the ADC input register by the third rate edge after the
  // pclk edge that completes its write, with no later pclk edge. A set hold blocks the
  // row registered at that edge, which leaves OUTPUT_EDGE cycles later. A cleared hold
  // lets rows through once the forced-low window has passed, which starts at the cycle
  // before that edge and outlasts the pipeline refill.
  localparam int  HOLD_EDGES    = 3;
  localparam real HOLD_PAUSE_NS = 3000.0;

  // A clear can act from its setup phase at the earliest. After another write that
  // phase lies one pclk cycle beyond that write's end back to back, and two with an
  // idle cycle.
  task automatic write_hold(input bit hold, input bit follows, input bit back_to_back);
    real setup_ns;

    setup_ns = $realtime;
    if (follows) begin
      setup_ns = apb_end_ns + (back_to_back ? 1.0 : 2.0) * pclk_period_ns;
    end
    if (hold) begin
      settle_until = NEVER;
      est_abandon();
    end else begin
      hold_ends(setup_ns);
    end
    apb_back_to_back = follows && back_to_back;
    reg_write(ADDR_RATE, {30'b0, hold, adc_rate});
    apb_back_to_back = 1'b0;
    if (hold) begin
      hold_starts(apb_end_ns + sync_margin_ns());
    end else begin
      settle_until = apb_end_ns + sync_margin_ns();
    end
  endtask

  // Writes holds[0] first, then pclk stops low right after the last completing edge
  task automatic hold_sequence(input logic [2:0] holds, input int count, input bit back_to_back);
    string  name;
    string  spacing;
    bit     last_hold;
    real    end_ns;
    longint end_edge;
    longint first_edge;
    longint bound;
    longint last_wrong;
    longint first_miss;
    int     misses;

    name = "";
    spacing = back_to_back ? "back to back" : "with idle cycles";
    for (int i = 0; i < count; i++) begin
      name = {name, (i > 0) ? "," : "", holds[i] ? "set" : "clear"};
      write_hold(holds[i], i > 0, back_to_back);
    end
    pclk_paused = 1'b1;
    end_ns = apb_end_ns;
    end_edge = apb_end_edge;
    last_hold = holds[count - 1];

    // Rate edges count from the first one after the completing pclk edge
    first_edge = -1;
    bound = -1;
    last_wrong = end_edge;
    first_miss = -1;
    misses = 0;
    while ($realtime < end_ns + HOLD_PAUSE_NS) begin
      wait_cycles(1);
      for (longint n = end_edge + 1; first_edge < 0 && n <= edge_count; n++) begin
        if (ring_time[ring_index(n)] > end_ns) begin
          first_edge = n;
          bound = n + HOLD_EDGES - 1 + (last_hold ? OUTPUT_EDGE : BLOCKED_CYCLES - 1);
        end
      end
      if (out_valid !== !last_hold) begin
        last_wrong = edge_count;
        if (first_edge >= 0 && edge_count >= bound) begin
          misses = misses + 1;
          if (first_miss < 0) begin
            first_miss = edge_count;
          end
        end
      end
    end
    if (first_edge < 0) begin
      fail("no rate edge followed the last RATE write");
    end else if (misses > 0) begin
      fail($sformatf("hold %s %s with pclk stopped: out_valid not %0d in %0d rows from rate edge %0d, bound %0d",
                     name, spacing, !last_hold, misses, first_miss - first_edge + 1, bound - first_edge + 1));
    end
    $display("hold %s %s at rate %s: out_valid %0d from rate edge %0d after the last write, bound %0d, %0d rows missed",
             name, spacing, adc_rate ? "B" : "A", !last_hold, last_wrong - first_edge + 2, bound - first_edge + 1,
             misses);

    // Registers once pclk runs again
    pclk_paused = 1'b0;
    reg_check(ADDR_RATE, 32'h3, {30'b0, last_hold, adc_rate}, {"RATE after hold ", name});
    reg_check(ADDR_STATUS, 32'h1F, (adc_rate ? STATUS_RATE_B : STATUS_RATE_A) | (last_hold ? STATUS_HOLD : 32'h0),
              {"STATUS after hold ", name});
    wait_cycles(50);
  endtask

  // A RATE write waits while the last change of the hold is unacknowledged, which the
  // stopped rate clock holds back here. rst_n ends the wait with PSLVERR and no effect.
  task automatic hold_write_waits(input bit reset);
    ra_paused = !adc_rate;
    rb_paused = adc_rate;
    write_hold(1'b0, 1'b0, 1'b0);
    settle_until = NEVER;
    est_abandon();
    background_done = 1'b0;
    apb_back_to_back = 1'b1;
    fork
      begin
        logic [31:0] read_data;
        bit          error;
        bit          lost;
        int          waits;

        apb_access(1'b1, ADDR_RATE, {30'b0, 1'b1, adc_rate}, read_data, error, lost, waits);
        background_error = error;
        background_lost = lost;
        background_done = 1'b1;
      end
    join_none
    repeat (20) @(posedge pclk);
    apb_back_to_back = 1'b0;
    if (background_done) begin
      fail("RATE write completed before the last hold change was acknowledged");
    end

    // The rate clock restarts with rst_n, so that the root gate closes in reset. The
    // switch controller sees the reset at the next pclk edge, before any acknowledge.
    if (reset) begin
      assert_rst_n();
      ra_paused = 1'b0;
      rb_paused = 1'b0;
      repeat (4) @(posedge pclk);
      if (!background_done || !background_error || background_lost) begin
        fail($sformatf("waiting RATE write in rst_n: done %0d PSLVERR %0d lost %0d", background_done,
                       background_error, background_lost));
      end
      wait (background_done);
      #(RST_MIN_NS);
      rst_n = 1'b1;
      adc_rate = 1'b0;
      first_access_after_rst_n();
      reg_check(ADDR_RATE, 32'h3, 32'h2, "RATE after rst_n in a waiting RATE write");
      reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, "STATUS after rst_n in a waiting RATE write");
    end else begin
      ra_paused = 1'b0;
      rb_paused = 1'b0;
      wait (background_done);
      if (background_error || background_lost) begin
        fail($sformatf("waiting RATE write: PSLVERR %0d lost %0d", background_error, background_lost));
      end
      hold_starts(apb_end_ns + sync_margin_ns());
      reg_check(ADDR_RATE, 32'h3, {30'b0, 1'b1, adc_rate}, "RATE after a waiting RATE write");
      reg_check(ADDR_STATUS, 32'h1F, (adc_rate ? STATUS_RATE_B : STATUS_RATE_A) | STATUS_HOLD,
                "STATUS after a waiting RATE write");
    end
    wait_cycles(50);
  endtask

  // Each round starts with the hold set: clear and set, clear, set and clear, then
  // set and clear, set, clear and set. Rate B follows rate A, each with writes back
  // to back and with idle cycles.
  task automatic run_hold_sequence();
    bit back_to_back;

    power_on_reset(100.0, 50.0, 0.0);
    program_random(32'h0, 1'b1);
    start_random_traffic(1000);
    wait_cycles(50);
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        switch_rate(1'b1, 1'b0);
      end
      back_to_back = (round % 2) == 0;
      hold_sequence(3'b010, 2, back_to_back);
      hold_sequence(3'b010, 3, back_to_back);
      hold_sequence(3'b001, 2, back_to_back);
      hold_sequence(3'b101, 3, back_to_back);
    end
    hold_write_waits(1'b0);
    hold_write_waits(1'b1);
    program_random(32'h0, 1'b1);
    release_hold();
    wait_cycles(200);
    check_update_count("after the hold sequences");
  endtask

  // ==========================================================================
  // Run: rst_n across a RATE write
  // ==========================================================================
  // The write is called right after pclk edge E0, so its setup phase runs from E1 to
  // E2, the switch controller takes it at E3 with the hold settled, and it completes
  // at E4. The pclk logic sees rst_n at the first edge after the fall, or at either
  // edge for a fall exactly on one. Seen by E3 the write must end with PSLVERR and no
  // effect. Seen at E4 the response is already set, so either outcome passes. Seen
  // later the write completed OKAY, and a STATUS read right after it, sampled at E5
  // before the reset acts, must show its effect.
  localparam int RESET_QUARTERS = 20;
  localparam int TAKE_EDGE      = 3;

  task automatic rate_write_under_reset(input bit start_switch, input int quarters, output bit error,
                                        output bit shown);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] expected;
    bit          lost;
    bit          status_error;
    bit          status_lost;
    int          waits;
    int          status_waits;
    int          first_seen;
    int          last_seen;
    string       name;

    name = $sformatf("RATE write %s, rst_n %0d quarter cycles after the call",
                     start_switch ? "starting a switch" : "clearing the hold", quarters);
    first_seen = (quarters + 3) / 4;
    last_seen = quarters / 4 + 1;

    @(posedge pclk);
    fork
      begin
        agent_access(1'b1, ADDR_RATE, {30'b0, 1'b0, start_switch}, data, error, lost, waits);
        apb_back_to_back = 1'b1;
        agent_access(1'b0, ADDR_STATUS, '0, status, status_error, status_lost, status_waits);
        apb_back_to_back = 1'b0;
      end
      begin
        #(quarters * pclk_period_ns / 4.0);
        pulse_rst_n(RST_MIN_NS);
      end
    join

    // Response against the edge that saw the reset
    if (lost || status_lost || status_error || status_waits != 0) begin
      fail($sformatf("%s: write lost %0d, STATUS read PSLVERR %0d lost %0d waits %0d", name, lost,
                     status_error, status_lost, status_waits));
    end
    if (error && first_seen > TAKE_EDGE + 1) begin
      fail($sformatf("%s: PSLVERR, but the reset came after the completing edge", name));
    end
    if (!error && last_seen <= TAKE_EDGE) begin
      fail($sformatf("%s: OKAY, but the reset was seen by the edge that takes the write", name));
    end
    if (error && (waits > 1 || (last_seen <= 1 && waits != 0))) begin
      fail($sformatf("%s: PSLVERR after %0d wait cycles", name, waits));
    end
    if (!error && waits != 1) begin
      fail($sformatf("%s: OKAY after %0d wait cycles, expected 1", name, waits));
    end

    // STATUS.RATE_RESET in the read tells whether the reset had acted by then
    shown = !status[3];
    if (shown) begin
      mask = start_switch ? (STATUS_SWITCHING | STATUS_HOLD) : 32'h1F;
      if (error) begin
        expected = STATUS_RATE_A | STATUS_HOLD;
      end else begin
        expected = start_switch ? (STATUS_SWITCHING | STATUS_HOLD) : STATUS_RATE_A;
      end
    end else begin
      mask = STATUS_SWITCHING | STATUS_HOLD;
      expected = STATUS_HOLD;
    end
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("%s: PSLVERR %0d, STATUS right after reads %h, expected %h (mask %h)", name, error,
                     status, expected, mask));
    end
    if (shown && last_seen <= TAKE_EDGE + 1) begin
      fail($sformatf("%s: STATUS right after shows no reset", name));
    end
    if (!shown && first_seen > TAKE_EDGE + 1 && !error) begin
      fail($sformatf("%s: STATUS right after the OKAY write shows the reset already", name));
    end

    // Reset values, then a write of the same kind
    wait_rate_domain();
    reg_check(ADDR_RATE, 32'h3, 32'h2, {"RATE after ", name});
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, {"STATUS after ", name});
    if (start_switch) begin
      switch_rate(1'b1, 1'b0);
      reg_check(ADDR_RATE, 32'h1, 32'h1, {"RATE in the switch after ", name});
      switch_rate(1'b0, 1'b0);
    end else begin
      write_hold(1'b0, 1'b0, 1'b0);
      reg_check(ADDR_RATE, 32'h3, 32'h0, {"RATE written after ", name});
      reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A, {"STATUS written after ", name});
      write_hold(1'b1, 1'b0, 1'b0);
    end
    reg_check(ADDR_RATE, 32'h3, 32'h2, {"RATE before the next write after ", name});
    repeat (4) @(posedge pclk);
  endtask

  task automatic run_rate_write_reset();
    string responses;
    string effects;
    bit    error;
    bit    shown;

    power_on_reset(100.0, 50.0, 0.0);
    for (int kind = 0; kind < 2; kind++) begin
      responses = "";
      effects = "";
      for (int quarters = 0; quarters < RESET_QUARTERS; quarters++) begin
        rate_write_under_reset(kind == 1, quarters, error, shown);
        responses = {responses, error ? "E" : "O"};
        effects = {effects, shown ? "S" : "-"};
      end
      $display("rst_n 0 to %0d quarter cycles after the call of a RATE write %s: responses %s,",
               RESET_QUARTERS - 1, (kind == 1) ? "starting a switch" : "clearing the hold", responses);
      $display("  STATUS read ahead of the reset %s", effects);
    end
  endtask

  // ==========================================================================
  // Run: presetn alone at rate B, in traffic, in accesses and in a switch
  // ==========================================================================
  task automatic run_presetn();
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    int          waits;
    logic [31:0] step_value;
    logic [79:0] delays_before;
    real         seen_ns;

    power_on_reset(100.0, 50.0, 0.0);
    switch_rate(1'b1, 1'b0);
    program_random(CTRL_RUN, 1'b1);
    reg_write(ADDR_LANE_EN, 32'hFF);
    release_hold();
    start_random_traffic(1000);
    wait_cycles(random_range(100, 200));

    // presetn alone in traffic: no row lost, no register changed
    delays_before = ref_delays;
    #(random_range(0, 9999) * 0.001);
    pulse_presetn(PRESETN_MIN_NS);
    wait_cycles(100);
    reg_check(ADDR_RATE, 32'h3, 32'h1, "RATE after presetn");
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_B, "STATUS after presetn");
    reg_check(ADDR_CTRL, 32'h7, CTRL_RUN, "CTRL after presetn");
    reg_check(ADDR_STEP, 32'hF, 32'(est_step), "STEP after presetn");
    for (int p = 0; p < 8; p++) begin
      reg_check(ADDR_DELAY + 12'(4 * p), 32'h3FF, 32'(delays_before[10 * p +: 10]),
                $sformatf("DELAY[%0d] after presetn", p));
    end

    // presetn in each cycle of a rate-domain access; the master drops the access
    apb_abort_on_presetn = 1'b1;
    step_value = 32'(est_step);
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          apb_access(1'b1, ADDR_STEP, 32'(1 + (k % 15)), read_data, error, lost, waits);
        end
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(random_range(0, 9999) * 0.001);
          pulse_presetn(PRESETN_MIN_NS + random_range(0, 10));
        end
      join
      reg_read(ADDR_STEP, data);
      if (data[3:0] !== step_value[3:0] && data[3:0] !== 4'(1 + (k % 15))) begin
        fail($sformatf("STEP reads %h after presetn in an access, neither old %h nor new %h", data,
                       step_value, 1 + (k % 15)));
      end
      reg_write(ADDR_STEP, 32'(2 + (k % 13)));
      reg_check(ADDR_STEP, 32'hF, 32'(2 + (k % 13)), "STEP written after presetn in an access");
      step_value = 32'(2 + (k % 13));
      est_step = 2 + (k % 13);
      wait_cycles(random_range(10, 40));
    end

    // presetn in each cycle of local reads, which complete in their first access cycle
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          apb_access(1'b0, (k % 2 == 1) ? ADDR_STATUS : ADDR_RATE, '0, read_data, error, lost, waits);
          apb_access(1'b0, (k % 2 == 1) ? ADDR_RATE : ADDR_STATUS, '0, read_data, error, lost, waits);
        end
        begin
          @(posedge pclk);
          repeat (k / 2) @(posedge pclk);
          #(1.5 + (k % 2) * 4.0 + random_range(0, 999) * 0.003);
          pulse_presetn(PRESETN_MIN_NS);
        end
      join
      reg_check(ADDR_RATE, 32'h3, {31'b0, adc_rate}, "RATE after presetn in a local read");
    end

    // presetn in each of the first cycles of a switch: the switch still completes
    for (int k = 0; k < 6; k++) begin
      settle_until = NEVER;
      est_abandon();
      reg_write(ADDR_RATE, {30'b0, 1'b1, !adc_rate});
      hold_starts(apb_end_ns + sync_margin_ns());
      repeat (k) @(posedge pclk);
      #(random_range(0, 9999) * 0.001);
      pulse_presetn(PRESETN_MIN_NS + random_range(0, 10));
      wait_status(STATUS_RATE_A | STATUS_RATE_B | STATUS_SWITCHING,
                  !adc_rate ? STATUS_RATE_B : STATUS_RATE_A, "the new rate after presetn in a switch", seen_ns);
      adc_rate = !adc_rate;
      wait_cycles(4);
      release_hold();
      wait_cycles(random_range(60, 120));
    end
    apb_abort_on_presetn = 1'b0;
    reg_check(ADDR_RATE, 32'h3, {31'b0, adc_rate}, "RATE after the switches with presetn");
    reg_check(ADDR_STATUS, 32'h1F, adc_rate ? STATUS_RATE_B : STATUS_RATE_A, "STATUS after the switches with presetn");
    check_update_count("after presetn");
  endtask

  // ==========================================================================
  // Run: rst_n alone in traffic, in accesses and in a switch
  // ==========================================================================
  // Back-to-back writes from the release on, each setup phase in the cycle after the last
  // access completed: the first one that completes OKAY must take effect. Refused writes
  // take two cycles, so the start alternates by one cycle between calls.
  int first_access_calls = 0;

  task automatic first_access_after_rst_n();
    int attempt;
    int value;
    int waits;
    bit ready_seen;
    bit error_seen;

    attempt = 0;
    value = 2;
    first_access_calls = first_access_calls + 1;
    repeat (1 + first_access_calls % 2) @(posedge apb_clk);
    #(APB_DRIVE_NS);
    forever begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = ADDR_STEP;
      pwdata = 32'(value);
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_clk);
        ready_seen = pready;
        error_seen = pslverr;
        @(posedge apb_clk);
        if (ready_seen || waits > APB_TIMEOUT) begin
          break;
        end
        waits = waits + 1;
      end
      #(APB_DRIVE_NS);
      apb_accesses = apb_accesses + 1;
      if (!ready_seen) begin
        fail("write after rst_n never completed");
        break;
      end
      if (!error_seen) begin
        break;
      end
      attempt = attempt + 1;
      value = 2 + (attempt % 14);
      if (attempt > 100) begin
        fail("rate domain never left reset");
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    $display("first OKAY rate-domain write after %0d refused ones from the rst_n release", attempt);
    reg_check(ADDR_STEP, 32'hF, 32'(value), "STEP written in the first access after rst_n");
    reg_check(ADDR_STATUS, STATUS_RATE_RESET, 32'h0, "STATUS.RATE_RESET after rst_n");
    est_step = value;
  endtask

  task automatic run_rst_n();
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    int          waits;

    power_on_reset(100.0, 50.0, 0.0);
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    start_random_traffic(1000);
    wait_cycles(random_range(200, 400));

    // rst_n alone in traffic, with accesses during the reset
    #(random_range(0, 9999) * 0.001);
    assert_rst_n();
    #(RST_MIN_NS / 2.0);
    reg_expect_error(1'b0, ADDR_CTRL, '0, "CTRL read in rst_n reset");
    reg_expect_error(1'b1, ADDR_RATE, 32'h0, "RATE write in rst_n reset");
    reg_check(ADDR_STATUS, STATUS_RATE_RESET, STATUS_RATE_RESET, "STATUS.RATE_RESET in reset");
    rst_n = 1'b1;
    first_access_after_rst_n();
    reg_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after rst_n");
    reg_check(ADDR_LANE_EN, 32'hFF, 32'hFF, "LANE_EN after rst_n");
    reg_check(ADDR_RATE, 32'h3, 32'h2, "RATE after rst_n");
    reg_check(ADDR_DELAY + 12'd12, 32'h3FF, 32'h0, "DELAY[3] after rst_n");
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    wait_cycles(random_range(100, 200));

    // rst_n in each cycle of a rate-domain access
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          apb_access(1'b1, ADDR_STEP, 32'(3 + k % 12), read_data, error, lost, waits);
          if (lost) begin
            fail("rate-domain write never completed across rst_n");
          end
        end
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(random_range(0, 9999) * 0.001);
          pulse_rst_n(RST_MIN_NS);
        end
      join
      first_access_after_rst_n();
      reg_check(ADDR_RATE, 32'h3, 32'h2, "RATE after rst_n in an access");
    end
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    wait_cycles(150);

    // rst_n in each of the first cycles of a switch: the reset returns to rate A
    for (int k = 0; k < 6; k++) begin
      settle_until = NEVER;
      est_abandon();
      reg_write(ADDR_RATE, 32'h3);
      hold_starts(apb_end_ns + sync_margin_ns());
      repeat (k) @(posedge pclk);
      #(random_range(0, 9999) * 0.001);
      pulse_rst_n(RST_MIN_NS);
      adc_rate = 1'b0;
      first_access_after_rst_n();
      reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, "STATUS after rst_n in a switch");
      reg_check(ADDR_RATE, 32'h3, 32'h2, "RATE after rst_n in a switch");
      program_random(CTRL_RUN, 1'b1);
      release_hold();
      wait_cycles(random_range(60, 120));
    end

    // rst_n alone at rate B
    switch_rate(1'b1, 1'b0);
    release_hold();
    wait_cycles(150);
    pulse_rst_n(RST_MIN_NS);
    adc_rate = 1'b0;
    first_access_after_rst_n();
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, "STATUS after rst_n at rate B");
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    wait_cycles(200);

    // rst_n released before the rate clocks run: the rate domain stays in reset
    ra_paused = 1'b1;
    rb_paused = 1'b1;
    repeat (2) @(posedge pclk);
    #(random_range(0, 9999) * 0.001);
    pulse_rst_n(RST_MIN_NS);
    repeat (random_range(4, 8)) @(posedge pclk);
    reg_check(ADDR_STATUS, STATUS_RATE_RESET | STATUS_HOLD, STATUS_RATE_RESET | STATUS_HOLD,
              "STATUS with rst_n released and no rate clock");
    apb_access(1'b0, ADDR_STEP, '0, read_data, error, lost, waits);
    if (!error || read_data !== '0 || waits > 0) begin
      fail($sformatf("STEP read with no rate clock after rst_n: PSLVERR %0d data %h waits %0d", error,
                     read_data, waits));
    end
    reg_expect_error(1'b1, ADDR_LANE_EN, 32'h0F, "LANE_EN write with no rate clock after rst_n");
    ra_paused = 1'b0;
    rb_paused = 1'b0;
    first_access_after_rst_n();
    reg_check(ADDR_LANE_EN, 32'hFF, 32'hFF, "LANE_EN after rst_n with the rate clocks stopped");
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    wait_cycles(200);
    check_update_count("after rst_n");
  endtask

  // ==========================================================================
  // Run: every reset together at minimum length from random states
  // ==========================================================================
  task automatic run_resets();
    real offset_ns;
    int  start_state;

    // Power-on at the minimum lengths
    offset_ns = random_range(0, 30000) * 0.001;
    power_on_reset(RST_MIN_NS, PRESETN_MIN_NS, offset_ns);
    check_reset_values("after power-on reset");

    for (int i = 0; i < 4; i++) begin
      program_random(CTRL_RUN | CTRL_ADAPT, 1'b1);
      reg_write(ADDR_LANE_EN, 32'hFF);
      start_state = (i == 0) ? 0 : random_range(0, 3);
      if (start_state >= 2) begin
        switch_rate(1'b1, 1'b0);
      end
      release_hold();
      start_random_traffic(random_range(850, 1000));
      wait_cycles(random_range(100, 600));

      // Start states: rate A, rate A in a switch, rate B, rate B in a switch
      if (start_state == 1 || start_state == 3) begin
        settle_until = NEVER;
        est_abandon();
        reg_write(ADDR_RATE, {30'b0, 1'b1, !adc_rate});
        hold_starts(apb_end_ns + sync_margin_ns());
        repeat (random_range(0, 4)) @(posedge pclk);
      end
      #(random_range(0, 9999) * 0.001);
      offset_ns = random_range(0, 30000) * 0.001;
      fork
        pulse_rst_n(RST_MIN_NS);
        begin
          #(offset_ns);
          pulse_presetn(PRESETN_MIN_NS);
        end
      join
      adc_rate = 1'b0;
      wait_rate_domain();
      check_reset_values($sformatf("after both resets from start state %0d", start_state));
    end
    program_random(CTRL_RUN, 1'b1);
    release_hold();
    start_random_traffic(1000);
    wait_cycles(300);
  endtask

  // ==========================================================================
  // Run: APB outcomes, reset values and accesses right after presetn
  // ==========================================================================
  task automatic run_apb();
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    int          waits;
    real         phase_ns;
    int          value;

    power_on_reset(100.0, 50.0, 0.0);
    check_reset_values("after reset");

    // Errors: unmapped, read-only, DELAY with ADAPT set
    reg_expect_error(1'b0, 12'h01C, '0, "read of unmapped 0x01C");
    reg_expect_error(1'b1, 12'h01C, 32'h1, "write of unmapped 0x01C");
    reg_expect_error(1'b0, 12'h060, '0, "read of unmapped 0x060");
    reg_expect_error(1'b0, 12'h098, '0, "read of unmapped 0x098");
    reg_expect_error(1'b1, 12'h084, 32'h3, "write of unmapped 0x084");
    reg_expect_error(1'b1, 12'h100, 32'h5, "write of unmapped 0x100");
    reg_expect_error(1'b0, 12'hFFC, '0, "read of unmapped 0xFFC");
    reg_expect_error(1'b1, ADDR_EST_STATUS, 32'hFFFF_FFFF, "write of EST_STATUS");
    reg_expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "write of STATUS");
    reg_expect_error(1'b1, ADDR_ACC + 12'd12, 32'h1234_5678, "write of ACC[3]");
    reg_check(ADDR_EST_STATUS, 32'hFFFF_0001, 32'h0, "EST_STATUS after a refused write");
    reg_check(ADDR_ACC + 12'd12, 32'hFFFF_FFFF, 32'h0, "ACC[3] after a refused write");
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, "STATUS after a refused write");
    reg_check(ADDR_STEP, 32'hF, 32'h1, "STEP after a refused write");
    write_limit(32'hFFFF_FFFF);
    reg_check(ADDR_LIMIT | 12'h3, 32'hFFFF_FFFF, 32'h0, "LIMIT read at offset 0x01B after a write of ones");

    write_delay(5, 10'h155);
    reg_write(ADDR_CTRL, CTRL_ADAPT);
    reg_expect_error(1'b1, ADDR_DELAY + 12'd20, 32'h0AA, "DELAY write with ADAPT set");
    reg_check(ADDR_DELAY + 12'd20, 32'h3FF, 32'h155, "DELAY[5] after a refused write");
    reg_write(ADDR_CTRL, 32'h0);
    write_delay(5, 10'h0AA);
    reg_check(ADDR_DELAY + 12'd20, 32'h3FF, 32'h0AA, "DELAY[5] written with ADAPT clear");

    // Fields, SHOT reading 0, and the two low address bits ignored
    reg_write(ADDR_STEP | 12'h3, 32'hFFFF_FFF9);
    reg_check(ADDR_STEP, 32'hF, 32'h9, "STEP written at offset 0x007");
    reg_check(ADDR_STATUS | 12'h1, 32'h1F, STATUS_RATE_A | STATUS_HOLD, "STATUS read at offset 0x015");
    reg_write(ADDR_CTRL, CTRL_SHOT);
    reg_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after SHOT");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_LANE_EN, 32'h5A);
    reg_check(ADDR_LANE_EN, 32'hFF, 32'h5A, "LANE_EN");
    reg_write(ADDR_LANE_EN, 32'hFF);
    for (int p = 0; p < 8; p++) begin
      write_delay(p, 10'(100 * p - 400));
    end
    for (int p = 0; p < 8; p++) begin
      reg_check(ADDR_DELAY + 12'(4 * p), 32'h3FF, 32'(10'(100 * p - 400)), $sformatf("DELAY[%0d]", p));
    end

    // Rate-domain accesses while rst_n is asserted fail at once
    assert_rst_n();
    repeat (3) @(posedge pclk);
    apb_access(1'b0, ADDR_STEP, '0, read_data, error, lost, waits);
    $display("STEP read in rst_n reset: PSLVERR %0d after %0d wait cycles", error, waits);
    if (!error || read_data !== '0 || waits > 2) begin
      fail($sformatf("STEP read in rst_n reset: PSLVERR %0d data %h waits %0d", error, read_data, waits));
    end
    reg_expect_error(1'b1, ADDR_DELAY, 32'h5, "DELAY write in rst_n reset");
    reg_expect_error(1'b0, ADDR_ACC, '0, "ACC read in rst_n reset");
    reg_expect_error(1'b0, ADDR_LIMIT, '0, "LIMIT read in rst_n reset");
    reg_expect_error(1'b1, ADDR_LIMIT, 32'hFE, "LIMIT write in rst_n reset");
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_RATE_RESET | STATUS_HOLD, "STATUS in rst_n reset");
    #(RST_MIN_NS);
    rst_n = 1'b1;
    first_access_after_rst_n();
    check_reset_values_after_first_access();

    // Accesses whose access phase would end in pclk cycle 1, 2 or 3 after presetn rises
    for (int trial = 0; trial < 9; trial++) begin
      case (trial % 3)
        0: phase_ns = 0.1;
        1: phase_ns = pclk_period_ns - 0.1;
        default: phase_ns = random_range(100, 9900) * 0.001;
      endcase
      for (int k = 1; k <= 3; k++) begin
        value = 1 + ((trial * 3 + k) % 15);
        presetn_then_access(k, phase_ns, 1'b1, ADDR_STEP, 32'(value));
        reg_check(ADDR_STEP, 32'hF, 32'(value), $sformatf("STEP written to end in cycle %0d after presetn", k));
        presetn_then_access(k, phase_ns, 1'b1, ADDR_RATE, {30'b0, 1'(k % 2), 1'b0});
        reg_check(ADDR_RATE, 32'h3, {30'b0, 1'(k % 2), 1'b0},
                  $sformatf("RATE written to end in cycle %0d after presetn", k));
        presetn_then_access(k, phase_ns, 1'b0, ADDR_STEP, '0);
      end
    end
    reg_write(ADDR_RATE, 32'h2);
  endtask

  task automatic check_reset_values_after_first_access();
    reg_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after rst_n");
    reg_check(ADDR_LANE_EN, 32'hFF, 32'hFF, "LANE_EN after rst_n");
    reg_check(ADDR_EST_STATUS, 32'hFFFF_0001, 32'h0, "EST_STATUS after rst_n");
    reg_check(ADDR_RATE, 32'h3, 32'h2, "RATE after rst_n");
    reg_check(ADDR_STATUS, 32'h1F, STATUS_RATE_A | STATUS_HOLD, "STATUS after rst_n");
    reg_check(ADDR_LIMIT, 32'hFFFF_FFFF, 32'h0, "LIMIT after rst_n");
    for (int p = 0; p < 8; p++) begin
      reg_check(ADDR_DELAY + 12'(4 * p), 32'h3FF, 32'h0, $sformatf("DELAY[%0d] after rst_n", p));
    end
  endtask

  // presetn rises phase_ns after pclk edge E0. The setup phase sits in the cycle ending
  // at E(k-1), so the access could complete at E(k), the k-th edge after the rise.
  task automatic presetn_then_access(input int k, input real phase_ns, input bit write, input logic [11:0] address,
                                     input logic [31:0] data);
    int cycles;

    @(posedge pclk);
    #(APB_DRIVE_NS);
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge pclk);
        #(phase_ns);
        presetn = 1'b1;
        presetn_rise_ns = $realtime;
      end
      begin
        repeat (2 + k) @(posedge pclk);
        #(APB_DRIVE_NS);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #(APB_DRIVE_NS);
        penable = 1'b1;
        cycles = 0;
        background_ready = 1'b0;
        background_error = 1'b0;
        forever begin
          @(negedge pclk);
          background_ready = pready;
          background_error = pslverr;
          background_data = prdata;
          @(posedge pclk);
          if (background_ready || cycles > APB_TIMEOUT) begin
            break;
          end
          cycles = cycles + 1;
        end
      end
    join
    if (!background_ready) begin
      fail("access started before the presetn rise never completed");
    end else if (background_error) begin
      fail($sformatf("access to %h ending %0d cycles after presetn got PSLVERR", address, k));
    end
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // ==========================================================================
  // Run: lane enable off and on under traffic, estimator blocks and SHOT
  // ==========================================================================
  function automatic logic [79:0] lane_slots(input logic [639:0] row, input int lane);
    logic [79:0] slots;

    for (int m = 0; m < 8; m++) begin
      slots[10 * m +: 10] = row[10 * (8 * m + lane) +: 10];
    end
    return slots;
  endfunction

  // A cleared LANE_EN bit stops the lane's root clock, so its slots of out_data hold
  task automatic disable_lane_for(input int lane, input int cycles);
    logic [79:0] held;

    settle_until = NEVER;
    est_abandon();
    reg_write(ADDR_LANE_EN, 32'hFF & ~(32'h1 << lane));
    lane_window = open_quiet(apb_end_ns);
    wait_cycles(2);
    held = lane_slots(out_data, lane);
    for (int i = 2; i < cycles; i++) begin
      wait_cycles(1);
      if (lane_slots(out_data, lane) !== held) begin
        fail($sformatf("slots of lane %0d in out_data changed while its LANE_EN bit was 0", lane));
        held = lane_slots(out_data, lane);
      end
    end
    quiet_to[lane_window] = $realtime;
    reg_write(ADDR_LANE_EN, 32'hFF);
    settle_until = apb_end_ns + rb_period_ns;
  endtask

  task automatic run_lane_enable();
    int          updates_before;
    longint      abandoned_end;

    power_on_reset(100.0, 50.0, 0.0);
    program_random(CTRL_RUN | CTRL_ADAPT, 1'b1);
    release_hold();
    start_random_traffic(1000);

    // A lane stopped in the estimation: the block is abandoned
    while (!(est_phase == EST_ESTIMATE && edge_count > est_capture_end + 300)) begin
      wait_cycles(1);
    end
    abandoned_end = est_capture_end;
    disable_lane_for(random_range(0, 7), random_range(30, 90));
    while (edge_count < abandoned_end + 4096 + 150) begin
      wait_cycles(1);
    end
    reg_check(ADDR_EST_STATUS, 32'hFFFF_0000, 32'h0, "EST_STATUS.UPDATES after an abandoned block");
    check_update(1, 1'b0);

    // A lane stopped in the capture of the next block
    while (!(est_phase == EST_CAPTURE && est_count > 40 && est_count < 120)) begin
      wait_cycles(1);
    end
    disable_lane_for(random_range(0, 7), random_range(5, 40));
    check_update(2, 1'b0);

    // RUN cleared in the estimation: the block is abandoned
    while (!(est_phase == EST_ESTIMATE && edge_count > est_capture_end + 300)) begin
      wait_cycles(1);
    end
    abandoned_end = est_capture_end;
    write_ctrl(CTRL_ADAPT);
    reg_check(ADDR_EST_STATUS, 32'h1, 32'h0, "EST_STATUS.BUSY with RUN cleared in the estimation");
    while (edge_count < abandoned_end + 4096 + 150) begin
      wait_cycles(1);
    end
    reg_check(ADDR_EST_STATUS, 32'hFFFF_0000, 32'h0002_0000, "EST_STATUS.UPDATES after RUN was cleared");

    // Exactly one block on SHOT, started with no traffic
    traffic = TRAFFIC_IDLE;
    wait_cycles(40);
    write_ctrl(CTRL_ADAPT);
    reg_check(ADDR_EST_STATUS, 32'h1, 32'h0, "EST_STATUS.BUSY with RUN cleared");
    write_ctrl(CTRL_ADAPT | CTRL_SHOT);
    reg_check(ADDR_CTRL, 32'h7, CTRL_ADAPT, "CTRL after SHOT");
    reg_check(ADDR_EST_STATUS, 32'h1, 32'h1, "EST_STATUS.BUSY after SHOT");
    start_random_traffic(1000);
    updates_before = est_updates;
    check_update(updates_before + 1, 1'b0);
    reg_check(ADDR_EST_STATUS, 32'h1, 32'h0, "EST_STATUS.BUSY after the SHOT block");
    wait_cycles(4500);
    reg_check(ADDR_EST_STATUS, 32'hFFFF_0001, {16'(updates_before + 1), 16'h0}, "EST_STATUS after SHOT");
    if (est_updates != updates_before + 1) begin
      fail("reference ran more than one block on SHOT");
    end

    write_ctrl(CTRL_RUN | CTRL_ADAPT);
    lane_enable_at_update();
    check_update_count("after LANE_EN at the update");
  endtask

  // ==========================================================================
  // LANE_EN cleared at the last cycle of the estimation
  // ==========================================================================
  // The setup phase of the write can be held to a rate edge, and the first blocked row
  // gives the cycle in which the bit was 0, which the reference takes as the abandon.
  task automatic disable_lane_at(input int lane, input longint start_edge, output longint write_edge,
                                 output longint blocked);
    int waited;

    settle_until = NEVER;
    blocked_edge = -1;
    abandon_watch = 1'b1;
    apb_wanted_edge = start_edge;
    reg_write(ADDR_LANE_EN, 32'hFF & ~(32'h1 << lane));
    apb_wanted_edge = -1;
    write_edge = apb_start_edge;
    lane_window = open_quiet(apb_end_ns);
    waited = 0;
    while (blocked_edge < 0 && waited < 100) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    abandon_watch = 1'b0;
    blocked = blocked_edge;
    if (blocked < 0) begin
      fail("no output row was blocked after a LANE_EN bit was cleared");
    end
    wait_cycles(random_range(5, 20));
    quiet_to[lane_window] = $realtime;
    reg_write(ADDR_LANE_EN, 32'hFF);
    settle_until = apb_end_ns + rb_period_ns;
  endtask

  task automatic check_estimator_registers(input string when);
    logic [31:0] data;

    reg_read(ADDR_EST_STATUS, data);
    if (data[31:16] !== 16'(est_updates)) begin
      fail($sformatf("EST_STATUS.UPDATES reads %0d %s, reference %0d", data[31:16], when, est_updates));
    end
    for (int p = 0; p < 8; p++) begin
      reg_read(ADDR_ACC + 12'(4 * p), data);
      if (data !== est_acc_register[p]) begin
        fail($sformatf("ACC[%0d] reads %0d %s, reference %0d", p, $signed(data), when, est_acc_register[p]));
      end
      reg_read(ADDR_DELAY + 12'(4 * p), data);
      if (data[9:0] !== est_delay_register[10 * p +: 10]) begin
        fail($sformatf("DELAY[%0d] reads %0d %s, reference %0d", p, $signed(data[9:0]), when,
                       $signed(est_delay_register[10 * p +: 10])));
      end
    end
    check_limit(when);
  endtask

  // Rate A and pclk have a ratio of exactly 10, so every setup phase starts at the same
  // rate edge modulo 10. An ADC gap at the start of capture moves the block to match.
  task automatic lane_enable_at_update();
    longint write_edge;
    longint blocked;
    longint latency;
    longint residue;
    longint update_edge;
    longint target;
    int     offset;
    int     hits;
    int     tries;
    string  outcome;

    if (adc_rate || pclk_period_ns != 10.0 * ra_period_ns) begin
      fail("LANE_EN at the update needs rate A at a tenth of the pclk period");
      return;
    end

    // Latency from the setup phase to the first blocked row, well inside the estimation
    while (!(est_phase == EST_ESTIMATE && edge_count > est_capture_end + 300)) begin
      wait_cycles(1);
    end
    disable_lane_at(random_range(0, 7), -1, write_edge, blocked);
    latency = blocked - write_edge;
    residue = write_edge % 10;
    $display("LANE_EN write: first blocked row %0d rate cycles after the setup phase", latency);

    hits = 0;
    tries = 0;
    while (tries < 5 && !(tries >= 3 && hits > 0)) begin
      offset = (tries == 1) ? 1 : ((tries == 2) ? -1 : 0);
      tries = tries + 1;

      // Gap of g rows from edge n + 2: capture restarts at n + g + 3 + OUTPUT_EDGE and
      // the block reaches cycle 4,351 at n + g + 4354 + OUTPUT_EDGE. Edge n + 1 is
      // already driven at a sample.
      do begin
        wait_cycles(1);
      end while (!(est_phase == EST_CAPTURE && est_count >= 1 && est_count < 100));
      for (int g = 1; g <= 10; g++) begin
        target = edge_count + g + 4354 + OUTPUT_EDGE + offset - latency;
        if (((target - residue) % 10 + 10) % 10 == 0) begin
          gap_rows = g;
          break;
        end
      end
      while (!(est_phase == EST_ESTIMATE)) begin
        wait_cycles(1);
      end
      check_estimator_registers($sformatf("before LANE_EN try %0d", tries));

      update_edge = est_capture_end + 4096;
      target = update_edge + offset - latency;
      disable_lane_at(random_range(0, 7), target, write_edge, blocked);
      if (blocked == update_edge) begin
        hits = hits + 1;
      end
      outcome = (blocked <= update_edge) ? "abandoned" : "updated";
      $display("LANE_EN try %0d: first blocked row in block cycle %0d, the block is %s", tries,
               4351 + blocked - update_edge, outcome);
    end
    if (hits == 0) begin
      fail("no LANE_EN write blocked the last cycle of the estimation");
    end
    wait_cycles(100);
    check_estimator_registers("after the LANE_EN tries");
  endtask

  // ==========================================================================
  // Run: LIMIT flags
  // ==========================================================================
  // Each limits case repeats one row that drives lanes 1 to 7 toward one limit, -512 in
  // limits_low and +511 in limits_high. From the case's first presets the update clamps
  // lanes 1, 2, 4, 5 and 7 and steps lanes 3 and 6 exactly onto the limit, and leaves
  // all seven there. The partial presets of limits_low keep lanes 3 to 6 inside.
  localparam logic [7:0] LIMIT_FIRST   = 8'hB6;
  localparam logic [7:0] LIMIT_ALL     = 8'hFE;
  localparam logic [7:0] LIMIT_PARTIAL = 8'h86;
  localparam int         LIMIT_STEP    = 15;

  logic [79:0]  first_delays /* verilator public_flat_rw */ = '0;
  logic [79:0]  limit_delays /* verilator public_flat_rw */ = '0;
  logic [79:0]  partial_delays /* verilator public_flat_rw */ = '0;
  logic [511:0] limit_row /* verilator public_flat_rw */ = '0;
  longint       traffic_start_edge /* verilator public_flat_rw */ = 0;
  longint       start_to_update /* verilator public_flat_rw */ = 0;

  task automatic preset_delays(input logic [79:0] delays);
    for (int p = 0; p < 8; p++) begin
      write_delay(p, delays[10 * p +: 10]);
    end
  endtask

  // A block starts with the first valid output row once the estimator is enabled, so the
  // rows start after the control write, at an edge that gives the update edge a chosen
  // residue modulo 10 (none for a negative residue)
  task automatic start_limit_block(input logic [79:0] delays, input int step, input logic [31:0] control,
                                   input int residue);
    traffic = TRAFFIC_IDLE;
    wait_cycles(20);
    write_ctrl(32'h0);
    write_step(step);
    preset_delays(delays);
    write_ctrl(control);
    wait_cycles(1);
    while (residue >= 0 && ((edge_count + start_to_update - residue) % 10 + 10) % 10 != 0) begin
      wait_cycles(1);
    end
    traffic_start_edge = edge_count;
    traffic = TRAFFIC_ROW;
  endtask

  task automatic finish_limit_block(input string what);
    int     number;
    longint distance;

    number = est_updates + 1;
    check_update(number, 1'b0);
    distance = est_update_edge[number - 1] - traffic_start_edge;
    if (start_to_update == 0) begin
      start_to_update = distance;
      $display("update %0d rate cycles after the row traffic starts", distance);
    end else if (distance != start_to_update) begin
      fail($sformatf("update %0d cycles after the row traffic started, %0d before", distance, start_to_update));
    end
    $display("LIMIT block %s: update at edge %0d, LIMIT %h", what, est_update_edge[number - 1], limit_flags);
  endtask

  // The first blocked row gives the cycle in which a write reaches the rate domain. Rate A
  // and pclk have a ratio of exactly 10, so every setup phase has the same residue.
  task automatic measure_write_latency();
    longint write_edge;
    longint blocked;

    if (adc_rate || pclk_period_ns != 10.0 * ra_period_ns) begin
      fail("the LIMIT run needs rate A at a tenth of the pclk period");
      return;
    end
    disable_lane_at(random_range(0, 7), -1, write_edge, blocked);
    write_latency = int'(blocked - write_edge);
    write_residue = int'(write_edge % 10);
    $display("rate-domain write: first cycle with the new value %0d rate cycles after the setup phase",
             write_latency);
  endtask

  // A LIMIT write of ones placed so that it acts offset cycles after the cycle in which the
  // update sets its bits. Its setup edge must be the one asked for.
  task automatic limit_write_at_update(input int offset, input logic [7:0] expected);
    int     number;
    longint update_edge;
    longint target;

    number = est_updates + 1;
    start_limit_block(partial_delays, LIMIT_STEP, CTRL_RUN | CTRL_ADAPT,
                      ((write_residue + write_latency - 1 - offset) % 10 + 10) % 10);
    while (est_phase != EST_ESTIMATE) begin
      wait_cycles(1);
    end
    update_edge = est_capture_end + 4096;
    target = update_edge + 1 - write_latency + offset;
    apb_wanted_edge = target;
    write_limit(32'hFE);
    apb_wanted_edge = -1;
    if (apb_start_edge != target) begin
      fail($sformatf("LIMIT write set up at edge %0d, wanted %0d", apb_start_edge, target));
    end
    check_update(number, 1'b0);
    if (est_update_edge[number - 1] != update_edge) begin
      fail($sformatf("update at edge %0d, expected %0d", est_update_edge[number - 1], update_edge));
    end
    expect_limit(expected, $sformatf("after a write of ones acting %0d cycles after the update's", offset));
  endtask

  // Back-to-back reads from the rst_n release: PSLVERR and 0 while the rate domain is in
  // reset, then 0
  task automatic first_limit_read_after_rst_n();
    int          attempt;
    int          refused;
    int          waits;
    bit          ready_seen;
    bit          error_seen;
    logic [31:0] data_seen;

    attempt = 0;
    refused = 0;
    @(posedge apb_clk);
    #(APB_DRIVE_NS);
    forever begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = ADDR_LIMIT;
      pwdata = '0;
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge apb_clk);
        ready_seen = pready;
        error_seen = pslverr;
        data_seen = prdata;
        @(posedge apb_clk);
        if (ready_seen || waits > APB_TIMEOUT) begin
          break;
        end
        waits = waits + 1;
      end
      #(APB_DRIVE_NS);
      apb_accesses = apb_accesses + 1;
      attempt = attempt + 1;
      if (!ready_seen) begin
        fail("LIMIT read after rst_n never completed");
        break;
      end
      if (data_seen !== '0) begin
        fail($sformatf("LIMIT read %0d after rst_n returned %h with PSLVERR %0d", attempt, data_seen, error_seen));
      end
      if (!error_seen) begin
        break;
      end
      refused = refused + 1;
      if (attempt > 100) begin
        fail("rate domain never left reset");
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    $display("LIMIT reads from the rst_n release: %0d with PSLVERR, then 0", refused);
  endtask

  task automatic limit_random_clears(input int updates);
    int          last;
    int          writes;
    int          reads;
    logic [31:0] value;

    start_limit_block(limit_delays, LIMIT_STEP, CTRL_RUN | CTRL_ADAPT, -1);
    last = est_updates + updates;
    writes = 0;
    reads = 0;
    while (est_updates < last) begin
      wait_cycles(random_range(20, 700));
      if (random_range(0, 2) != 0) begin
        value = random_word();
        if (random_range(0, 3) == 0) begin
          value = value & 32'hFF;
        end
        write_limit(value);
        writes = writes + 1;
      end else begin
        check_limit("between random writes");
        reads = reads + 1;
      end
    end
    check_limit("after the random writes");
    last = est_updates + 1;
    while (est_updates < last) begin
      wait_cycles(1);
    end
    wait_cycles(2);
    $display("%0d random LIMIT writes and %0d reads over %0d updates", writes, reads, updates);
  endtask

  // Each kind of block and write stands in one place of a loop, because the simulator
  // inlines every register access into the one process that runs the tests
  task automatic run_limit();
    longint      abandoned_end;
    longint      from_edge;
    real         phase_ns;
    int          reset_cycle;
    logic [31:0] clear_values [5];
    logic [7:0]  clear_results [5];
    int          offsets [3];
    logic [7:0]  offset_results [3];
    string       kinds [5];
    string       sides [2];

    // Each case: one update from its first presets against the model, and one with every
    // lane at the limit. The high side comes first, and the low side's blocks follow.
    sides = '{"limits_high", "limits_low"};
    partial_delays = {10'(-512), 10'(-100), 10'(-200), 10'(-300), 10'(-400), 10'(-512), 10'(-512), 10'(0)};
    for (int side = 0; side < 2; side++) begin
      traffic = TRAFFIC_IDLE;
      wait_cycles(30);
      load_case(sides[side]);
      if (!case_has_limit || case_updates != 1) begin
        fail({"case ", sides[side], " holds no LIMIT for its update"});
      end
      limit_row = case_input[0][511:0];
      for (int p = 0; p < 8; p++) begin
        first_delays[10 * p +: 10] = case_delays[p][9:0];
        limit_delays[10 * p +: 10] = case_after[p][9:0];
      end

      power_on_reset(100.0, 50.0, 0.0);
      check_limit("after power-on reset");
      write_step(int'(case_control[1]));
      preset_delays(first_delays);
      reg_write(ADDR_LANE_EN, case_control[2]);
      write_ctrl(case_control[0]);
      release_hold();
      seen_delays = ref_delays;
      wait_cycles(20);
      case_rows_seen = 0;
      case_active = 1'b1;
      case_pointer = 0;
      traffic = TRAFFIC_CASE;
      check_update(1, 1'b1);
      expect_limit(LIMIT_FIRST, {"after the update from the first presets of ", sides[side]});
      wait (case_done);
      wait_cycles(30);
      if (case_rows_seen != case_rows) begin
        fail($sformatf("%0d valid output rows seen, output.hex holds %0d", case_rows_seen, case_rows));
      end
      case_active = 1'b0;
      if (side == 0) begin
        fixed_row = limit_row;
        start_limit_block(limit_delays, LIMIT_STEP, CTRL_RUN | CTRL_ADAPT, -1);
        finish_limit_block("with every lane at +511");
        expect_limit(LIMIT_ALL, "after the update with every lane at +511");
      end
    end

    // Blocks from the limit presets: every lane already at its limit, then ADAPT at 0,
    // STEP at 0 and a zero row (D = 0), which clamp nothing, and every lane again
    kinds = '{"with every lane at a limit", "with ADAPT at 0", "with STEP at 0", "on a zero row",
              "with every lane at a limit again"};
    for (int kind = 0; kind < 5; kind++) begin
      fixed_row = (kind == 3) ? '0 : limit_row;
      start_limit_block(limit_delays, (kind == 2) ? 0 : LIMIT_STEP,
                        (kind == 1) ? CTRL_RUN : (CTRL_RUN | CTRL_ADAPT), -1);
      finish_limit_block(kinds[kind]);
      if (kind == 3) begin
        for (int p = 0; p < 8; p++) begin
          if (est_acc_register[p] != 0) begin
            fail($sformatf("the zero row gave ACC[%0d] = %0d", p, est_acc_register[p]));
          end
        end
      end
      expect_limit((kind == 0 || kind == 4) ? LIMIT_ALL : 8'h00, {"after the update ", kinds[kind]});

      // Blocks abandoned by LANE_EN and by RUN set no bit. RUN is cleared after the
      // LANE_EN bit is set again, so that no block follows before the check.
      if (kind == 0) begin
        write_limit(32'hFE);
        for (int cause = 0; cause < 2; cause++) begin
          if (cause == 1) begin
            start_limit_block(limit_delays, LIMIT_STEP, CTRL_RUN | CTRL_ADAPT, -1);
          end
          while (!(est_phase == EST_ESTIMATE && edge_count > est_capture_end + 300)) begin
            wait_cycles(1);
          end
          abandoned_end = est_capture_end;
          if (cause == 0) begin
            measure_write_latency();
          end
          write_ctrl(CTRL_ADAPT);
          while (edge_count < abandoned_end + 4096 + 150) begin
            wait_cycles(1);
          end
          check_estimator_registers((cause == 0) ? "after a block abandoned by LANE_EN"
                                                 : "after a block abandoned by RUN");
          if (limit_flags != 8'h00) begin
            fail("the reference set LIMIT bits in an abandoned block");
          end
        end
      end
    end

    // A write of ones around the update's cycle: set wins only in that cycle
    offsets = '{0, 1, -1};
    offset_results = '{LIMIT_PARTIAL, 8'h00, LIMIT_PARTIAL};
    for (int i = 0; i < 3; i++) begin
      limit_write_at_update(offsets[i], offset_results[i]);
    end

    // Writes of other registers leave LIMIT, with every DELAY word in the rate domain's
    // address range
    traffic = TRAFFIC_IDLE;
    write_ctrl(32'h0);
    for (int p = 0; p < 8; p++) begin
      write_delay(p, 10'h3FE);
    end
    write_step(15);
    reg_write(ADDR_LANE_EN, 32'hFF);
    expect_limit(LIMIT_PARTIAL, "after writes of DELAY, STEP and LANE_EN");

    // Write 1 clears, write 0 leaves, bit 0 and bits above 7 do nothing
    clear_values = '{32'h0, 32'h1, 32'h4, 32'hFFFF_FF80, 32'h2};
    clear_results = '{LIMIT_PARTIAL, LIMIT_PARTIAL, 8'h82, 8'h02, 8'h00};
    for (int i = 0; i < 5; i++) begin
      write_limit(clear_values[i]);
      expect_limit(clear_results[i], $sformatf("after a write of %h", clear_values[i]));
    end

    // Clearing writes at random times under continuous blocks
    limit_random_clears(3);

    // presetn leaves every bit, also for an access right after it
    if (limit_flags != LIMIT_ALL) begin
      fail($sformatf("reference LIMIT is %h before presetn, the stimulus is built for %h", limit_flags,
                     LIMIT_ALL));
    end
    for (int k = 1; k <= 3; k++) begin
      phase_ns = random_range(100, 9900) * 0.001;
      from_edge = edge_count;
      presetn_then_access(k, phase_ns, 1'b0, ADDR_LIMIT, '0);
      if (background_data[31:8] !== '0 || background_data[0] !== 1'b0 ||
          !limit_seen(background_data[7:0], from_edge, edge_count)) begin
        fail($sformatf("LIMIT read ending %0d cycles after presetn: %h, reference %h", k, background_data,
                       limit_flags));
      end
    end
    #(random_range(0, 9999) * 0.001);
    pulse_presetn(PRESETN_MIN_NS);
    check_limit("after presetn in traffic");

    // rst_n in the estimation of a block that clamps every lane
    reset_cycle = random_range(300, 3500);
    while (!(est_phase == EST_ESTIMATE && edge_count > est_capture_end + reset_cycle)) begin
      wait_cycles(1);
    end
    abandoned_end = est_capture_end;
    if (limit_flags == 8'h00) begin
      fail("no LIMIT bit set before rst_n");
    end
    #(random_range(0, 9999) * 0.001);
    assert_rst_n();
    #(RST_MIN_NS / 2.0);
    reg_expect_error(1'b0, ADDR_LIMIT, '0, "LIMIT read in rst_n reset");
    #(RST_MIN_NS / 2.0);
    rst_n = 1'b1;
    first_limit_read_after_rst_n();
    check_reset_values_after_first_access();
    while (edge_count < abandoned_end + 4096 + 200) begin
      wait_cycles(1);
    end
    check_limit("after the update time of the block that rst_n stopped");

    $display("LIMIT lanes set at -512 %b, at +511 %b", limit_low_lanes, limit_high_lanes);
    $display("LIMIT updates: %0d and %0d at a limit already, %0d and %0d from inside, %0d and %0d onto a limit",
             limit_at_low, limit_at_high, limit_into_low, limit_into_high, limit_onto_low, limit_onto_high);
    if (limit_low_lanes != LIMIT_ALL || limit_high_lanes != LIMIT_ALL || limit_at_low == 0 ||
        limit_at_high == 0 || limit_into_low == 0 || limit_into_high == 0 || limit_onto_low == 0 ||
        limit_onto_high == 0 || limit_same_cycle == 0) begin
      fail("the LIMIT run missed a case that it is built for");
    end
    if (est_ambiguous) begin
      fail("the LIMIT run abandoned a block near its update");
    end
  endtask

  // ==========================================================================
  // Run: test mode, with scan_clk at every root and the reset pins acting directly
  // ==========================================================================
  // Pin changes are placed after a scan_clk fall, away from the rising edges
  task automatic after_scan_fall(input real delay_ns);
    @(negedge scan_clk);
    #(delay_ns);
  endtask

  task automatic run_test_mode();
    int value;

    power_on_reset(RST_MIN_NS, PRESETN_MIN_NS, random_range(0, 30000) * 0.001);
    check_reset_values("after reset in test mode");
    program_random(32'h0, 1'b1);
    release_hold();
    start_random_traffic(900);
    wait_cycles(random_range(150, 250));

    // rst_n alone in traffic
    after_scan_fall(random_range(500, 4500) * 0.001);
    pulse_rst_n(RST_MIN_NS);
    first_access_after_rst_n();
    check_reset_values_after_first_access();
    program_random(32'h0, 1'b1);
    release_hold();
    wait_cycles(random_range(100, 200));

    // presetn alone in traffic, and a write in the first cycle after it
    after_scan_fall(random_range(500, 4500) * 0.001);
    pulse_presetn(PRESETN_MIN_NS);
    value = random_range(1, 15);
    reg_write(ADDR_STEP, 32'(value));
    est_step = value;
    reg_check(ADDR_STEP, 32'hF, 32'(value), "STEP written right after presetn in test mode");
    wait_cycles(random_range(50, 100));

    // The rate side moves under traffic, and then both rate clocks stop
    switch_rate(1'b1, 1'b0);
    release_hold();
    wait_cycles(random_range(100, 200));
    ra_paused = 1'b1;
    rb_paused = 1'b1;
    wait_cycles(random_range(100, 200));
    ra_paused = 1'b0;
    rb_paused = 1'b0;
    wait_cycles(random_range(10, 20));
    switch_rate(1'b0, 1'b0);
    release_hold();
    wait_cycles(random_range(100, 200));

    // Shift moves the chains of a netlist, so both resets follow before outputs count again
    checking = 1'b0;
    prdata_judging = 1'b0;
    traffic = TRAFFIC_IDLE;
    scan_en = 1'b1;
    repeat (30) begin
      @(negedge scan_clk);
      scan_in = 20'(random_word());
    end
    @(negedge scan_clk);
    scan_en = 1'b0;
    scan_in = '0;
    after_scan_fall(random_range(500, 4500) * 0.001);
    fork
      pulse_rst_n(RST_MIN_NS);
      pulse_presetn(PRESETN_MIN_NS);
    join
    adc_rate = 1'b0;
    checking = 1'b1;
    prdata_judging = 1'b1;
    wait_rate_domain();
    check_reset_values("after shift and both resets in test mode");
    program_random(32'h0, 1'b1);
    release_hold();
    start_random_traffic(1000);
    wait_cycles(random_range(100, 200));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  function automatic string default_case(input string name);
    case (name)
      "workload": return "estimator";
      "rate_b": return "farrow_a";
      "gaps": return "gaps";
      "clipped": return "clipped";
      "limit": return "limits_low";
      default: return "";
    endcase
  endfunction

  // A run may name several tests, separated by commas. Each one starts from its own resets.
  task automatic run_selected();
    string names[$];
    int    start;

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        traffic = TRAFFIC_IDLE;
        case_active = 1'b0;
        case_done = 1'b0;
        case_rows_seen = 0;
        wait_cycles(30);
      end
      case_name = default_case(names[i]);
      void'($value$plusargs("case=%s", case_name));
      run_test(names[i]);
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_case(1'b0, 1'b1);
      "rate_b": run_case(1'b1, 1'b1);
      "gaps": run_case(1'b0, 1'b0);
      "clipped": begin
        run_case(1'b0, 1'b1);
        run_equal_accumulators();
      end
      "switch": run_switch();
      "hold_sequence": run_hold_sequence();
      "rate_write_reset": run_rate_write_reset();
      "presetn": run_presetn();
      "rst_n": run_rst_n();
      "resets": run_resets();
      "apb": run_apb();
      "lane_enable": run_lane_enable();
      "test_mode": run_test_mode();
      "limit": run_limit();
      default: fail({"unknown run ", name});
    endcase
  endtask

  task automatic finish_run();
    errors = errors + arithmetic_errors;
    $display("%0d valid rows, %0d checked against the reference, %0d APB accesses", valid_rows, checked_rows,
             apb_accesses);
    if (test_name != "apb" && checked_rows == 0) begin
      fail("no output row was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    adc_data = '0;
    adc_valid = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ra_period_ns));
    random_state = random_state ^ (longint'(seed) * 64'h1000_0001);
    random_state = next_random(random_state);
    ra_phase_ns = random_range(0, 999) * 0.001 * ra_period_ns;
    rb_phase_ns = random_range(0, 999) * 0.001 * rb_period_ns;
    pclk_phase_ns = random_range(0, 999) * 0.001 * pclk_period_ns;
    case_name = default_case(test_name);
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      scan_edges = 1'b1;
      scan_running = 1'b1;
    end
    $display("run %s, case %s, seed %0d, clk_ra %0.5f ns, clk_rb %0.5f ns", test_name, case_name, seed,
             ra_period_ns, rb_period_ns);
    config_done = 1'b1;

    run_selected();
    finish_run();
  end

endmodule
