// ============================================================================
// scan_shift_tb.sv : shifts a stimulus through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int  CHAINS = 1;
  parameter int  CYCLES = 1;
  parameter real PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];

  `include "scan_shift_dut.svh"

  // scan_in changes with the falling edge, and scan_out is sampled just
  // before the rising edge, so sample c shows what edges 0 to c-1 shifted.
  initial begin
    string stimulus_file;
    string response_file;
    int    response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("SCANSHIFT ERROR no +stimulus or +response file");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCANSHIFT ERROR cannot write %s", response_file);
      $finish;
    end

    scan_in = stimulus[0];
    #(2 * PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(0.4 * PERIOD);
      $fdisplay(response, "%b", scan_out);
      #(0.1 * PERIOD);
      scan_clk = 1'b1;
      #(0.5 * PERIOD);
      scan_clk = 1'b0;
    end

    $fclose(response);
    $display("SCANSHIFT DONE cycles=%0d", CYCLES);
    $finish;
  end

endmodule
