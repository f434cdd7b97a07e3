// ============================================================================
// patch.sv : LIMIT logic on release 1.0's signals
// ============================================================================

// The patched RTL's changed registers, with each next state built from
// signals that release 1.0's routed top already carries: register outputs
// (QN, so inverted), the 1.0 next state at a changed register's D pin, two
// clock-gate enables and some ports. Where the change leaves a register as
// it was, its 1.0 next state passes through.
module skeq_eco1_patch (
  // Ports and reset synchronizer outputs
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic [11:2] paddr,
  input  logic        rate_synced_n,
  input  logic        apb_synced_n,
  input  logic        switch_synced_n,

  // Rate-domain registers, inverted
  input  logic [69:0] delay_n,
  input  logic  [3:0] step_n,
  input  logic  [7:1] greater_n,
  input  logic  [7:1] less_n,
  input  logic        adapt_n,
  input  logic        request_write_n,
  input  logic  [4:0] request_address_n,
  input  logic  [7:1] request_data_n,
  input  logic  [7:1] limit_n,
  input  logic  [7:0] lane_enable_n,

  // pclk-domain registers, inverted
  input  logic        running_n,
  input  logic        ready_n,
  input  logic        pslverr_n,
  input  logic [31:0] prdata_n,

  // Release 1.0 nets
  input  logic        accept,
  input  logic        block_end,
  input  logic        start,
  input  logic  [7:0] read_value,
  input  logic  [7:0] lane_enable_next,
  input  logic        waiting_next,
  input  logic        ready_next,
  input  logic        pslverr_next,
  input  logic [31:0] prdata_next,

  // Next states
  output logic  [7:1] limit_d,
  output logic  [7:0] read_data_d,
  output logic  [7:0] lane_enable_d,
  output logic        waiting_d,
  output logic        ready_d,
  output logic        pslverr_d,
  output logic [31:0] prdata_d
);

  logic       rate_reset_n;
  logic       apb_reset_n;
  logic       rate_reset;
  logic       complete;
  logic       adapt;
  logic [3:0] step;
  logic [7:1] below;
  logic [7:1] above;
  logic [7:1] clamped;
  logic [7:1] limit;
  logic       limit_selected;
  logic       limit_write;
  logic       limit_access;

  // Resets as the reset synchronizers' test multiplexers give them
  assign rate_reset_n = test_mode ? rst_n : rate_synced_n;
  assign apb_reset_n  = test_mode ? presetn : apb_synced_n;
  assign rate_reset   = ~(test_mode ? rst_n : switch_synced_n) | running_n;

  // Clamped updates. The clock gate of the accumulator registers opens at
  // the end of a completed block and during reset.
  assign complete = block_end & rate_reset_n;
  assign adapt    = ~adapt_n;
  assign step     = ~step_n;

  always_comb begin
    for (int p = 1; p < 8; p++) begin
      logic [9:0] delay;
      logic [9:0] from_bottom;
      delay       = ~delay_n[10*(p-1) +: 10];
      from_bottom = {~delay[9], delay[8:0]};
      below[p]    = from_bottom < 10'(step);
      above[p]    = ~from_bottom < 10'(step);
      clamped[p]  = complete & adapt & (~greater_n[p] ? below[p] : ~less_n[p] & above[p]);
    end
  end

  // LIMIT flags
  assign limit          = ~limit_n;
  assign limit_selected = request_address_n == 5'b11001;
  assign limit_write    = accept & ~request_write_n & limit_selected;
  assign limit_d        = rate_reset_n ? clamped | (limit & ~({7{limit_write}} & ~request_data_n)) : 7'd0;

  // Read data and LANE_EN, which word 6 no longer reaches
  assign read_data_d   = limit_selected ? {limit, 1'b0} : read_value;
  assign lane_enable_d = (rate_reset_n & limit_write) ? ~lane_enable_n : lane_enable_next;

  // APB access to word 6, forwarded now where 1.0 refused it
  assign limit_access = apb_reset_n & start & ~rate_reset & (paddr == 10'd6);
  assign waiting_d    = limit_access | waiting_next;
  assign ready_d      = limit_access ? ~ready_n : ready_next;
  assign pslverr_d    = limit_access ? ~pslverr_n : pslverr_next;
  assign prdata_d     = limit_access ? ~prdata_n : prdata_next;

endmodule
