// ============================================================================
// switch_simulation_sram.v : behavioural fakeram_256x64 for netlist runs
// ============================================================================

`timescale 1ns / 1ps

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  // Read before write, output held while the macro is idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
