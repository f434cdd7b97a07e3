// ============================================================================
// skeq_sync.sv : two-stage synchronizer with synchronous reset
// ============================================================================

module skeq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  // The reset gives the receiving logic a known value in its first cycle
  // after reset, whatever state the sending domain is in.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1   <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      stage1   <= data_in;
      data_out <= stage1;
    end
  end

endmodule
