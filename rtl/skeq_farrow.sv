// ============================================================================
// skeq_farrow.sv : Farrow interpolator of order 2 or 3
// ============================================================================

module skeq_farrow #(
  parameter int ORDER = 2
) (
  input  logic                    clk,
  input  logic [8*(ORDER+1)-1:0] window,
  input  logic signed      [9:0] mu,
  output logic signed      [9:0] y
);

  if (ORDER == 2) begin : quadratic

    // Register names end in the pipeline edge that loads them. The
    // quadratic through x[n-1], x[n] and x[n+1] is scaled by 4, the output
    // scale. Each product is registered already shifted right by 10, with
    // its bit 9 beside it, and the following add takes that bit as its
    // carry in, which rounds the product half up without a constant adder.

    logic signed [10:0] a;
    logic signed [10:0] b;
    logic signed [10:0] c;

    logic signed [10:0] k2_3;
    logic signed [10:0] k1_3;
    logic signed [10:0] k0_3;
    logic signed  [9:0] mu_3;

    logic signed [10:0] k2_mu_4;
    logic               k2_round_4;
    logic signed [10:0] k1_4;
    logic signed [10:0] k0_4;
    logic signed  [9:0] mu_4;

    logic signed [10:0] v1_5;
    logic signed [10:0] k0_5;
    logic signed  [9:0] mu_5;

    logic signed [10:0] v1_mu_6;
    logic               v1_round_6;
    logic signed [10:0] k0_6;

    logic signed [10:0] v0_7;

    logic signed [20:0] k2_product;
    logic signed [20:0] v1_product;

    // Window samples x[n-1] to x[n+1]
    assign a = {{3{window[7]}}, window[7:0]};
    assign b = {{3{window[15]}}, window[15:8]};
    assign c = {{3{window[23]}}, window[23:16]};

    // Edge 3: coefficients. Every unit keeps its own copy of mu, so the
    // multiplier select lines stay inside the unit.
    always_ff @(posedge clk) begin
      k2_3 <= 11'sd2 * (a + c) - 11'sd4 * b;
      k1_3 <= 11'sd2 * (c - a);
      k0_3 <= 11'sd4 * b;
      mu_3 <= mu;
    end

    // Edge 4: k2 * mu
    assign k2_product = k2_3 * mu_3;

    always_ff @(posedge clk) begin
      k2_mu_4    <= k2_product[20:10];
      k2_round_4 <= k2_product[9];
      k1_4       <= k1_3;
      k0_4       <= k0_3;
      mu_4       <= mu_3;
    end

    // Edge 5: v1
    always_ff @(posedge clk) begin
      v1_5 <= k2_mu_4 + k1_4 + {10'd0, k2_round_4};
      k0_5 <= k0_4;
      mu_5 <= mu_4;
    end

    // Edge 6: v1 * mu
    assign v1_product = v1_5 * mu_5;

    always_ff @(posedge clk) begin
      v1_mu_6    <= v1_product[20:10];
      v1_round_6 <= v1_product[9];
      k0_6       <= k0_5;
    end

    // Edge 7: v0
    always_ff @(posedge clk) begin
      v0_7 <= v1_mu_6 + k0_6 + {10'd0, v1_round_6};
    end

    // Edge 8: saturate where bits 10 and 9 of v0 differ
    always_ff @(posedge clk) begin
      if (v0_7[10:9] == {2{v0_7[10]}}) begin
        y <= v0_7[9:0];
      end else if (v0_7[10]) begin
        y <= -10'sd512;
      end else begin
        y <= 10'sd511;
      end
    end

  end else begin : cubic

    // Register names end in the pipeline edge that loads them. Each product
    // is registered already shifted right by 10, since its low bits never
    // reach the following sum.

    logic signed [12:0] a;
    logic signed [12:0] b;
    logic signed [12:0] c;
    logic signed [12:0] d;

    logic signed [12:0] k3_3;
    logic signed [12:0] k2_3;
    logic signed [12:0] k1_3;
    logic signed [12:0] k0_3;
    logic signed  [9:0] mu_3;

    logic signed [12:0] k3_mu_4;
    logic signed [12:0] k2_4;
    logic signed [12:0] k1_4;
    logic signed [12:0] k0_4;
    logic signed  [9:0] mu_4;

    logic signed [12:0] v2_5;
    logic signed [12:0] k1_5;
    logic signed [12:0] k0_5;
    logic signed  [9:0] mu_5;

    logic signed [12:0] v2_mu_6;
    logic signed [12:0] k1_6;
    logic signed [12:0] k0_6;
    logic signed  [9:0] mu_6;

    logic signed [12:0] v1_7;
    logic signed [12:0] k0_7;
    logic signed  [9:0] mu_7;

    logic signed [12:0] v1_mu_8;
    logic signed [12:0] k0_8;

    logic signed [12:0] v0_9;

    logic signed [22:0] k3_product;
    logic signed [22:0] v2_product;
    logic signed [22:0] v1_product;
    logic signed [22:0] scaled;
    logic signed [12:0] t;

    // Window samples x[n-1] to x[n+2]
    assign a = {{5{window[7]}}, window[7:0]};
    assign b = {{5{window[15]}}, window[15:8]};
    assign c = {{5{window[23]}}, window[23:16]};
    assign d = {{5{window[31]}}, window[31:24]};

    // Edge 3: coefficients. Every unit keeps its own copy of mu, so the
    // multiplier select lines stay inside the unit.
    always_ff @(posedge clk) begin
      k3_3 <= d - a + 13'sd3 * (b - c);
      k2_3 <= 13'sd3 * (a + c) - 13'sd6 * b;
      k1_3 <= 13'sd6 * c - 13'sd2 * a - 13'sd3 * b - d;
      k0_3 <= 13'sd6 * b;
      mu_3 <= mu;
    end

    // Edge 4: k3 * mu
    assign k3_product = k3_3 * mu_3;

    always_ff @(posedge clk) begin
      k3_mu_4 <= k3_product[22:10];
      k2_4    <= k2_3;
      k1_4    <= k1_3;
      k0_4    <= k0_3;
      mu_4    <= mu_3;
    end

    // Edge 5: v2
    always_ff @(posedge clk) begin
      v2_5 <= k3_mu_4 + k2_4;
      k1_5 <= k1_4;
      k0_5 <= k0_4;
      mu_5 <= mu_4;
    end

    // Edge 6: v2 * mu
    assign v2_product = v2_5 * mu_5;

    always_ff @(posedge clk) begin
      v2_mu_6 <= v2_product[22:10];
      k1_6    <= k1_5;
      k0_6    <= k0_5;
      mu_6    <= mu_5;
    end

    // Edge 7: v1
    always_ff @(posedge clk) begin
      v1_7 <= v2_mu_6 + k1_6;
      k0_7 <= k0_6;
      mu_7 <= mu_6;
    end

    // Edge 8: v1 * mu
    assign v1_product = v1_7 * mu_7;

    always_ff @(posedge clk) begin
      v1_mu_8 <= v1_product[22:10];
      k0_8    <= k0_7;
    end

    // Edge 9: v0
    always_ff @(posedge clk) begin
      v0_9 <= v1_mu_8 + k0_8;
    end

    // Edge 10: scale by 683/1024 and saturate where bits 12 to 9 of t differ
    assign scaled = v0_9 * 23'sd683 + 23'sd512;
    assign t      = scaled[22:10];

    always_ff @(posedge clk) begin
      if (t[12:9] == {4{t[12]}}) begin
        y <= t[9:0];
      end else if (t[12]) begin
        y <= -10'sd512;
      end else begin
        y <= 10'sd511;
      end
    end

  end

endmodule
