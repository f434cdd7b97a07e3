// ============================================================================
// switch_simulation_tb.sv : rate switch of the timed netlists under traffic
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
  // before software clears the hold.
  logic adc_on_b = 1'b0;

  function automatic logic [511:0] random_row();
    logic [511:0] row;
    for (int word = 0; word < 16; word++) begin
      row[32*word +: 32] = $urandom;
    end
    return row;
  endfunction

  always @(posedge clk_ra) begin
    if (!adc_on_b) begin
      adc_data  <= #0.05 random_row();
      adc_valid <= #0.05 1'b1;
    end
  end

  always @(posedge clk_rb) begin
    if (adc_on_b) begin
      adc_data  <= #0.05 random_row();
      adc_valid <= #0.05 1'b1;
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
  real gate_rise_ns[ROOTS];

  initial begin
    for (int k = 0; k < ROOTS; k++) begin
      rises[k]        = 0;
      unknowns[k]     = 0;
      min_high_ns[k]  = 1.0e9;
      min_low_ns[k]   = 1.0e9;
      gate_rise_ns[k] = -1.0;
    end
  end

  for (genvar k = 0; k < ROOTS; k++) begin : root
    real last_rise_ns  = -1.0;
    real last_fall_ns  = -1.0;
    real input_rise_ns = -1.0;

    always @(posedge root_input[k]) begin
      input_rise_ns = $realtime;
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
          last_fall_ns = $realtime;
        end
      end
    end
  end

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
  // pready high completes the access.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output real done_ns);
    @(negedge pclk);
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
    if (pslverr !== 1'b0) begin
      $display("SWITCH APB_ERROR %s 0x%03h at %0.3f ns", write ? "write" : "read", address, done_ns);
      apb_errors = 1'b1;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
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
  // Sequence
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

  task automatic rate_switch(input bit target_b, input string name);
    real         done_ns;
    real         last_ns;
    int          last_root;
    logic [31:0] status;
    bit          reported;

    for (int k = 0; k < ROOTS; k++) begin
      new_edge[k] = 1'b0;
    end
    to_b = target_b;
    apb_write(RATE, {30'h0, 1'b0, target_b}, done_ns);
    request_ns = done_ns;
    measuring  = 1'b1;

    // Completion as software sees it
    reported = 1'b0;
    while (!reported && $realtime < request_ns + SWITCH_NS) begin
      apb_read(STATUS, status);
      reported = status[target_b ? 1 : 0] && !status[2];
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

  initial begin
    real         done_ns;
    logic [31:0] status;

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
    while (status[3] !== 1'b0 && $realtime < LIMIT_NS) begin
      apb_read(STATUS, status);
    end
    $display("SWITCH READY at %0.3f ns", $realtime);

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
      $display("SWITCH ROOT %0d rises=%0d min_high_ns=%0.4f at %0.3f min_low_ns=%0.4f at %0.3f gate_rise_ns=%0.4f unknowns=%0d",
               k, rises[k], min_high_ns[k], high_at_ns[k], min_low_ns[k], low_at_ns[k], gate_rise_ns[k],
               unknowns[k]);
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
    #(LIMIT_NS);
    $display("SWITCH TIMEOUT simulation at %0.3f ns", $realtime);
    report();
    $finish;
  end

endmodule
