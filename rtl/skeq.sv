// ============================================================================
// skeq.sv : skew equalizer top with eight lane partitions
// ============================================================================

module skeq #(
  parameter int FARROW_ORDER = 2
) (
  input  logic [511:0] adc_data,
  input  logic         adc_valid,
  output logic [639:0] out_data,
  output logic         out_valid,
  input  logic         clk_ra,
  input  logic         clk_rb,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic  [11:0] paddr,
  input  logic  [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic  [31:0] prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic  [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic  [19:0] scan_out
);

  logic          rate_sel;
  logic          root_enable;
  logic          root_clk;
  logic          rate_clk_pre;
  logic    [1:0] top_rate_ack;
  logic   [15:0] lane_rate_ack;
  logic          pre_reset_n;
  logic          rate_reset_n;
  logic          pclk_root;
  logic          apb_reset_n;
  logic          switch_reset_n;

  logic          hold;
  logic          hold_acknowledge;
  logic          blocking;
  logic [512*(FARROW_ORDER+1)-1:0] feed_data;
  logic          feed_valid;
  logic          lane_valid_in;
  logic  [639:0] lane_data;
  logic    [7:0] lane_valid;

  logic          rate_write;
  logic    [1:0] rate_write_data;
  logic          rate_taken;
  logic          rate_select;
  logic          hold_field;
  logic          rate_a;
  logic          rate_b;
  logic          switching;
  logic          rate_reset;

  logic          request;
  logic    [4:0] request_address;
  logic          request_write;
  logic    [9:0] request_data;
  logic          acknowledge;
  logic   [31:0] read_data;
  logic          read_error;

  logic          run;
  logic          shot;
  logic          adapt;
  logic    [3:0] step;
  logic    [7:0] lane_enable;
  logic    [7:0] lane_clock_enable;
  logic          lane_reset_window;
  logic          delay_write;
  logic    [2:0] delay_index;
  logic    [9:0] delay_data;
  logic   [79:0] delay;
  logic  [255:0] acc;
  logic          busy;
  logic   [15:0] updates;
  logic    [7:1] clamped;

  // ==========================================================================
  // Clock root and resets of the top's rate logic
  // ==========================================================================

  skeq_clock_root u_root_top (
    .clk_ra       (clk_ra),
    .clk_rb       (clk_rb),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rate_sel     (rate_sel),
    .gate_en      (root_enable),
    .root_clk     (root_clk),
    .rate_clk_pre (rate_clk_pre),
    .rate_ack     (top_rate_ack)
  );

  skeq_reset_sync u_reset_pre (
    .clk         (rate_clk_pre),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (pre_reset_n)
  );

  // The root gate closes in reset, so the rate logic has no clock then
  always_ff @(posedge rate_clk_pre) begin
    if (!pre_reset_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= 1'b1;
    end
  end

  skeq_reset_sync u_reset_rate (
    .clk         (root_clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (rate_reset_n)
  );

  // ==========================================================================
  // APB clock and resets
  // ==========================================================================

  // In test mode the APB logic takes scan_clk from the top's root
  skeq_clock_mux u_pclk_mux (
    .clk_0   (pclk),
    .clk_1   (root_clk),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

  skeq_reset_sync u_reset_apb (
    .clk         (pclk_root),
    .test_mode   (test_mode),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  skeq_reset_sync u_reset_switch (
    .clk         (pclk_root),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (switch_reset_n)
  );

  // ==========================================================================
  // APB interface and rate switch
  // ==========================================================================

  skeq_apb u_apb (
    .clk             (pclk_root),
    .reset_n         (apb_reset_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr[11:2]),
    .pwdata          (pwdata[9:0]),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .rate_write      (rate_write),
    .rate_write_data (rate_write_data),
    .rate_taken      (rate_taken),
    .rate_select     (rate_select),
    .hold            (hold_field),
    .rate_a          (rate_a),
    .rate_b          (rate_b),
    .switching       (switching),
    .rate_reset      (rate_reset),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .read_error      (read_error)
  );

  skeq_switch_ctrl u_switch (
    .clk              (pclk_root),
    .reset_n          (switch_reset_n),
    .rate_write       (rate_write),
    .rate_write_data  (rate_write_data),
    .rate_taken       (rate_taken),
    .hold_acknowledge (hold_acknowledge),
    .rate_running     (rate_reset_n),
    .rate_ack         ({top_rate_ack, lane_rate_ack}),
    .rate_sel         (rate_sel),
    .hold             (hold),
    .rate_select      (rate_select),
    .hold_field       (hold_field),
    .rate_a           (rate_a),
    .rate_b           (rate_b),
    .switching        (switching),
    .rate_reset       (rate_reset)
  );

  // ==========================================================================
  // Rate-domain registers and estimator
  // ==========================================================================

  skeq_regfile u_regfile (
    .clk             (root_clk),
    .reset_n         (rate_reset_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .read_error      (read_error),
    .run             (run),
    .shot            (shot),
    .adapt           (adapt),
    .step            (step),
    .lane_enable     (lane_enable),
    .delay_write     (delay_write),
    .delay_index     (delay_index),
    .delay_data      (delay_data),
    .busy            (busy),
    .updates         (updates),
    .delay           (delay),
    .acc             (acc),
    .clamped         (clamped)
  );

  skeq_estimator u_estimator (
    .clk         (root_clk),
    .rst_n       (rate_reset_n),
    .row_data    (out_data),
    .row_valid   (out_valid),
    .run         (run),
    .shot        (shot),
    .adapt       (adapt),
    .step        (step),
    .abandon     (blocking),
    .delay_write (delay_write),
    .delay_index (delay_index),
    .delay_data  (delay_data),
    .delay       (delay),
    .acc         (acc),
    .busy        (busy),
    .updates     (updates),
    .clamped     (clamped)
  );

  // ==========================================================================
  // Data path and lanes
  // ==========================================================================

  skeq_datapath #(
    .TAPS (FARROW_ORDER + 1)
  ) u_datapath (
    .clk              (root_clk),
    .reset_n          (rate_reset_n),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .hold_request     (hold),
    .hold_acknowledge (hold_acknowledge),
    .lane_enable      (lane_enable),
    .blocking         (blocking),
    .feed_data        (feed_data),
    .feed_valid       (feed_valid),
    .lane_data        (lane_data),
    .lane_valid       (lane_valid),
    .out_data         (out_data),
    .out_valid        (out_valid)
  );

  // Lane gates. While the rate domain is in reset every lane gate is open,
  // whatever the top's own gate does, so each lane's reset synchronizer and
  // valid pipeline see clock edges while rst_n is still asserted, and
  // LANE_EN, which is unknown until the first root edge, is not read. The
  // top's gate is closed in reset, so the reset term is not ANDed with it.
  // The reset term is registered on the ungated rate clock, because
  // rate_reset_n asserts without a clock and must not reach a lane gate's
  // enable directly.
  always_ff @(posedge rate_clk_pre) begin
    lane_reset_window <= ~rate_reset_n;
  end

  assign lane_clock_enable = {8{lane_reset_window}} | ({8{root_enable}} & lane_enable);

  // The lanes leave reset two of their own edges after rst_n releases, and
  // the feed valid register takes its reset value only at the first root
  // edge after the top's gate opens, two edges later. The lanes therefore
  // take a valid that is 0 while the rate domain is in reset. The reset
  // synchronizer's output is a register of the root clock after release.
  assign lane_valid_in = feed_valid & rate_reset_n;

  // A hardened lane takes no parameter override, so its own default order
  // must equal FARROW_ORDER.
  skeq_lane u_lane [7:0] (
    .clk_ra    (clk_ra),
    .clk_rb    (clk_rb),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .rate_sel  (rate_sel),
    .rate_ack  (lane_rate_ack),
    .lane_en   (lane_clock_enable),
    .in_data   (feed_data),
    .in_valid  (lane_valid_in),
    .delay     (delay),
    .out_data  (lane_data),
    .out_valid (lane_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:4]),
    .scan_out  (scan_out[19:4])
  );

  // Chains of the top's own logic are stitched after placement
  assign scan_out[3:0] = 4'b0000;

endmodule
