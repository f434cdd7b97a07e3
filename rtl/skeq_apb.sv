// ============================================================================
// skeq_apb.sv : APB3 slave and rate-domain request side
// ============================================================================

module skeq_apb (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic  [9:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        rate_write,
  output logic  [1:0] rate_write_data,
  input  logic        rate_taken,
  input  logic        rate_select,
  input  logic        hold,
  input  logic        rate_a,
  input  logic        rate_b,
  input  logic        switching,
  input  logic        rate_reset,
  output logic        request,
  output logic  [4:0] request_address,
  output logic        request_write,
  output logic  [9:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic  [9:0] word;
  logic        low_page;
  logic        control_page;
  logic        rate_selected;
  logic        status_selected;
  logic        forward_selected;
  logic        read_only;
  logic        start;
  logic        active;
  logic        waiting;
  logic        ready;
  logic        error;
  logic        acknowledge_synced;
  logic        complete;
  logic        forward;
  logic        refused;
  logic        rate_change;
  logic        rate_done;
  logic [31:0] local_data;

  // Address decode: words 0 to 6 and 8 to 23
  assign word             = paddr;
  assign low_page         = (word[9:5] == 5'd0);
  assign control_page     = low_page & (word[4:3] == 2'b00);
  assign rate_selected    = control_page & (word[2:0] == 3'd4);
  assign status_selected  = control_page & (word[2:0] == 3'd5);
  assign forward_selected = (control_page & ~word[2]) | (control_page & (word[2:0] == 3'd6)) |
                            (low_page & (word[4:3] == 2'b01)) | (low_page & (word[4:3] == 2'b10));
  assign read_only        = (control_page & (word[2:0] == 3'd3)) | status_selected | (low_page & (word[4:3] == 2'b10));

  always_comb begin
    if (rate_selected) begin
      local_data = {30'd0, hold, rate_select};
    end else if (status_selected) begin
      local_data = {27'd0, hold, rate_reset, switching, rate_b, rate_a};
    end else begin
      local_data = 32'd0;
    end
  end

  // An access is taken when psel is seen with no access open, in the setup
  // phase or, just after presetn, in the access phase.
  assign start    = psel & ~active;
  assign complete = psel & penable & ready;

  // Outcome of an access that completes at once
  assign forward = forward_selected & ~(pwrite & read_only) & ~rate_reset;
  assign refused = ~(rate_selected | status_selected) | (pwrite & (read_only | switching | rate_reset));

  // A RATE write waits in rate_write until the switch controller takes it.
  // It reaches the switch controller, which presetn does not reset, only
  // from registers.
  assign rate_change     = rate_selected & pwrite & ~refused;
  assign rate_write_data = request_data[1:0];

  // Acknowledge from the rate domain. Its reset value keeps a new request
  // back until the acknowledge of an access lost to presetn has fallen.
  skeq_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Held request, stable while request is high
  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= word[4:0];
      request_write   <= pwrite;
      request_data    <= pwdata;
    end
  end

  // Access state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active     <= 1'b0;
      waiting    <= 1'b0;
      rate_write <= 1'b0;
      request    <= 1'b0;
      ready      <= 1'b0;
      error      <= 1'b0;
      prdata     <= 32'd0;
    end else if (start) begin
      active <= 1'b1;
      if (forward) begin
        waiting <= 1'b1;
      end else if (rate_change) begin
        rate_write <= 1'b1;
      end else begin
        ready  <= 1'b1;
        error  <= refused;
        prdata <= refused ? 32'd0 : local_data;
      end
    end else if (rate_write) begin
      if (rate_taken) begin
        rate_write <= 1'b0;
        ready      <= 1'b1;
      end else if (rate_reset) begin
        rate_write <= 1'b0;
        ready      <= 1'b1;
        error      <= 1'b1;
      end
    end else if (waiting) begin
      if (rate_reset) begin
        waiting <= 1'b0;
        request <= 1'b0;
        ready   <= 1'b1;
        error   <= 1'b1;
        prdata  <= 32'd0;
      end else if (request & acknowledge_synced) begin
        waiting <= 1'b0;
        request <= 1'b0;
        ready   <= 1'b1;
        error   <= read_error;
        prdata  <= read_error ? 32'd0 : read_data;
      end else if (~request & ~acknowledge_synced & ~switching) begin
        request <= 1'b1;
      end
    end else if (complete) begin
      active <= 1'b0;
      ready  <= 1'b0;
      error  <= 1'b0;
    end
  end

  // The APB interface sees rst_n one edge after the switch controller, so a
  // RATE write taken at the edge where rst_n resets the switch controller is
  // lost there. The rate reset register then reads 1 in the completing cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_done <= 1'b0;
    end else begin
      rate_done <= rate_taken;
    end
  end

  assign pready  = ready & reset_n;
  assign pslverr = error | (rate_done & rate_reset);

endmodule
