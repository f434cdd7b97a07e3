// ============================================================================
// skeq_switch_ctrl.sv : rate select, hold and switch sequence
// ============================================================================

module skeq_switch_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rate_write,
  input  logic  [1:0] rate_write_data,
  output logic        rate_taken,
  input  logic        hold_acknowledge,
  input  logic        rate_running,
  input  logic [17:0] rate_ack,
  output logic        rate_sel,
  output logic        hold,
  output logic        rate_select,
  output logic        hold_field,
  output logic        rate_a,
  output logic        rate_b,
  output logic        switching,
  output logic        rate_reset
);

  logic        hold_wait;
  logic        hold_settled;
  logic        root_wait;
  logic        hold_acknowledge_synced;
  logic        running_synced;
  logic [17:0] ack_synced;
  logic  [8:0] root_a;
  logic  [8:0] root_b;
  logic        new_side_running;

  // Crossings from the rate domain and the nine roots
  skeq_sync u_hold_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (hold_acknowledge),
    .data_out (hold_acknowledge_synced)
  );

  skeq_sync u_running_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (rate_running),
    .data_out (running_synced)
  );

  // The root sides are read live, in reset too
  skeq_sync u_ack_sync [17:0] (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (rate_ack),
    .data_out (ack_synced)
  );

  // Side running at each root
  for (genvar root = 0; root < 9; root++) begin : root_side
    assign root_a[root] = ack_synced[2*root] & ~ack_synced[2*root+1];
    assign root_b[root] = ack_synced[2*root+1] & ~ack_synced[2*root];
  end

  assign rate_a           = &root_a;
  assign rate_b           = &root_b;
  assign new_side_running = rate_sel ? rate_b : rate_a;

  // A RATE write waits until the last change of the hold has come back
  // acknowledged. The hold it writes is then sent at once, so it needs no
  // pclk edge after the write, and an acknowledge seen high in the hold wait
  // always answers the current hold.
  assign hold_settled = (hold_acknowledge_synced == hold);
  assign rate_taken   = rate_write & hold_settled;

  // Switch sequence and RATE register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_wait <= 1'b0;
      root_wait <= 1'b0;
      rate_sel  <= 1'b0;
      hold      <= 1'b1;
    end else if (hold_wait) begin
      if (hold & hold_acknowledge_synced) begin
        hold_wait <= 1'b0;
        root_wait <= 1'b1;
        rate_sel  <= ~rate_sel;
      end
    end else if (root_wait) begin
      if (new_side_running) begin
        root_wait <= 1'b0;
      end
    end else if (rate_taken) begin
      if (rate_write_data[0] != rate_sel) begin
        hold_wait <= 1'b1;
        hold      <= 1'b1;
      end else begin
        hold      <= rate_write_data[1];
      end
    end
  end

  // The reset synchronizer's output asserts without a clock, so the APB
  // interface, which rst_n does not reset, takes the rate reset from a
  // register.
  always_ff @(posedge clk) begin
    rate_reset <= ~reset_n | ~running_synced;
  end

  assign switching   = hold_wait | root_wait;
  assign rate_select = rate_sel ^ hold_wait;
  assign hold_field  = hold;

endmodule
