// ============================================================================
// skeq_datapath.sv : input, history, feed and output registers
// ============================================================================

module skeq_datapath #(
  parameter int TAPS = 3
) (
  input  logic          clk,
  input  logic          reset_n,
  input  logic  [511:0] adc_data,
  input  logic          adc_valid,
  input  logic          hold_request,
  output logic          hold_acknowledge,
  input  logic    [7:0] lane_enable,
  output logic          blocking,
  output logic [512*TAPS-1:0] feed_data,
  output logic          feed_valid,
  input  logic  [639:0] lane_data,
  input  logic    [7:0] lane_valid,
  output logic  [639:0] out_data,
  output logic          out_valid
);

  logic  [511:0] input_row;
  logic          input_valid;
  logic          input_valid_last;
  logic   [71:0] history_tail;
  logic  [535:0] stream;
  logic [512*TAPS-1:0] window;
  logic  [639:0] output_row;
  logic          row_valid;
  logic          hold;
  logic    [3:0] blocked_count;

  // Hold from the switch controller
  skeq_sync #(
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (hold_request),
    .data_out (hold)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_acknowledge <= 1'b0;
    end else begin
      hold_acknowledge <= hold;
    end
  end

  // ADC input register, edge 0
  always_ff @(posedge clk) begin
    input_row <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid      <= 1'b0;
      input_valid_last <= 1'b0;
    end else begin
      input_valid      <= adc_valid & ~hold;
      input_valid_last <= input_valid;
    end
  end

  // History row. Windows reach back only to sample 55 of the previous row,
  // so only its last nine samples are kept.
  always_ff @(posedge clk) begin
    if (input_valid) begin
      history_tail <= input_row[511:440];
    end
  end

  // Lane windows. With s the history row followed by the current row, lane
  // p, slot m, tap i takes s[55 + 8m + p + i], and stream holds s[55] to
  // s[121].
  assign stream = {input_row[463:0], history_tail};

  for (genvar lane = 0; lane < 8; lane++) begin : lane_feed
    for (genvar slot = 0; slot < 8; slot++) begin : slot_feed
      for (genvar tap = 0; tap < TAPS; tap++) begin : tap_feed
        assign window[64*TAPS*lane + 8*TAPS*slot + 8*tap +: 8] = stream[8*(8*slot + lane + tap) +: 8];
      end
    end
  end

  // Lane feed register, edge 1
  always_ff @(posedge clk) begin
    feed_data <= window;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= input_valid & input_valid_last;
    end
  end

  // Output slot 8m + p comes from lane p, slot m
  for (genvar lane = 0; lane < 8; lane++) begin : lane_output
    for (genvar slot = 0; slot < 8; slot++) begin : slot_output
      assign output_row[10*(8*slot + lane) +: 10] = lane_data[80*lane + 10*slot +: 10];
    end
  end

  // Output register, one edge after the lane output register
  always_ff @(posedge clk) begin
    out_data <= output_row;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= &lane_valid;
    end
  end

  // Forced-low window. The count reloads to 11 in every cycle with the hold,
  // a disabled lane or the reset, so it is nonzero in the 11 cycles after
  // the last such cycle, and that cycle itself is covered by the terms
  // taken directly.
  assign blocking = hold | ~&lane_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocked_count <= 4'd11;
    end else if (blocking) begin
      blocked_count <= 4'd11;
    end else if (blocked_count != 4'd0) begin
      blocked_count <= blocked_count - 4'd1;
    end
  end

  assign out_valid = row_valid & reset_n & ~blocking & (blocked_count == 4'd0);

endmodule
