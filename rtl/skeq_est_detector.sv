// ============================================================================
// skeq_est_detector.sv : row buffer, skew detector and accumulators
// ============================================================================

module skeq_est_detector (
  input  logic         clk,
  input  logic [511:0] captured_row,
  input  logic [511:0] read_row,
  input  logic         estimating,
  input  logic         loading,
  input  logic         window_valid,
  input  logic         window_first,
  output logic [215:0] accumulators,
  output logic   [7:1] greater,
  output logic   [7:1] less
);

  // The row buffer holds row a in samples 0 to 63 and the first five
  // samples of row a + 1 in samples 64 to 68. It shifts up by one group of
  // four samples per cycle, and samples 63 to 68 form the window z[i-1] to
  // z[i+4]. Rows are read from the SRAMs from 254 down to 0, so the period of
  // a row starts with the first group of the row after it. Row 255 is loaded
  // from the capture path instead, three groups ahead, because its read
  // latency and its three unused groups would otherwise put the update after
  // block cycle 4,351.

  logic signed  [7:0] row_buffer [0:68];

  logic signed  [7:0] sample_1 [0:3];
  logic signed  [8:0] slope_1 [0:3];
  logic               first_1;

  logic signed [16:0] product_2 [0:3];
  logic               first_2;

  logic signed [26:0] due [0:3];
  logic signed [26:0] added [0:3];

  // Row buffer
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      row_buffer[k] <= read_row[8*k +: 8];
    end
    for (int k = 4; k < 12; k++) begin
      row_buffer[k] <= loading ? read_row[8*k +: 8] : row_buffer[k-4];
    end
    for (int k = 12; k < 64; k++) begin
      if (loading) begin
        row_buffer[k] <= read_row[8*k +: 8];
      end else if (estimating) begin
        row_buffer[k] <= row_buffer[k-4];
      end else begin
        row_buffer[k] <= captured_row[8*(k-12) +: 8];
      end
    end
    for (int k = 64; k < 69; k++) begin
      row_buffer[k] <= estimating ? row_buffer[k-4] : captured_row[8*(k-12) +: 8];
    end
  end

  // Window samples and slopes. A window that is not used gets a zero slope,
  // so its products add nothing.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      sample_1[j] <= row_buffer[64+j];
      if (window_valid) begin
        slope_1[j] <= 9'(row_buffer[65+j]) - 9'(row_buffer[63+j]);
      end else begin
        slope_1[j] <= '0;
      end
    end
    first_1 <= window_first;
  end

  // Products
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_2[j] <= sample_1[j] * slope_1[j];
    end
    first_2 <= first_1;
  end

  // Accumulators. Product j of an even group belongs to accumulator j and
  // of an odd group to accumulator j + 4. Groups alternate every cycle, so
  // the two accumulators of product j swap places every cycle: due[j] holds
  // the one that takes this cycle's product and added[j] the one that took
  // the last. No select stands between the registers and the adder. The last
  // used group is even, so in block cycle 4,350 added[j] holds accumulator j,
  // and in block cycle 4,351 due[j] does.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (estimating) begin
        due[j]   <= added[j];
        added[j] <= (first_2 ? 27'sd0 : due[j]) + 27'(product_2[j]);
      end
    end
  end

  // Signs of acc[p] - acc[0], as registered in block cycle 4,350
  always_ff @(posedge clk) begin
    for (int p = 1; p < 4; p++) begin
      greater[p] <= added[p] > added[0];
      less[p]    <= added[p] < added[0];
    end
    for (int p = 4; p < 8; p++) begin
      greater[p] <= due[p-4] > added[0];
      less[p]    <= due[p-4] < added[0];
    end
  end

  // Accumulators as they stand in block cycle 4,351
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      accumulators[27*j +: 27]     = due[j];
      accumulators[27*(j+4) +: 27] = added[j];
    end
  end

endmodule
