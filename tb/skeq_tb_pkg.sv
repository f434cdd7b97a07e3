// ============================================================================
// skeq_tb_pkg.sv : reference arithmetic shared by the testbenches
// ============================================================================

package skeq_tb_pkg;

  int arithmetic_errors = 0;

  // Cubic Farrow interpolator, bit-exact
  function automatic logic [9:0] farrow_sample(input logic [7:0] a_bits, input logic [7:0] b_bits,
                                               input logic [7:0] c_bits, input logic [7:0] d_bits,
                                               input logic [9:0] mu_bits);
    int a;
    int b;
    int c;
    int d;
    int mu;
    int k3;
    int k2;
    int k1;
    int k0;
    int v2;
    int v1;
    int v0;
    int t;

    a = int'(signed'(a_bits));
    b = int'(signed'(b_bits));
    c = int'(signed'(c_bits));
    d = int'(signed'(d_bits));
    mu = int'(signed'(mu_bits));

    k3 = -a + 3 * b - 3 * c + d;
    k2 = 3 * a - 6 * b + 3 * c;
    k1 = -2 * a - 3 * b + 6 * c - d;
    k0 = 6 * b;

    v2 = ((k3 * mu) >>> 10) + k2;
    v1 = ((v2 * mu) >>> 10) + k1;
    v0 = ((v1 * mu) >>> 10) + k0;
    t = (v0 * 683 + 512) >>> 10;

    // Every step must fit in 13 bits
    if (v2 < -4096 || v2 > 4095 || v1 < -4096 || v1 > 4095 || v0 < -4096 || v0 > 4095 ||
        t < -4096 || t > 4095) begin
      arithmetic_errors = arithmetic_errors + 1;
      $display("ERROR Farrow step outside 13 bits: a %0d b %0d c %0d d %0d mu %0d", a, b, c, d, mu);
    end

    if (t > 511) begin
      t = 511;
    end
    if (t < -512) begin
      t = -512;
    end
    return t[9:0];
  endfunction

  // Capture reduction to 8 bits, rounded and then saturated
  function automatic int capture_sample(input logic [9:0] y_bits);
    int c;

    c = (int'(signed'(y_bits)) + 2) >>> 2;
    if (c > 127) begin
      c = 127;
    end
    if (c < -128) begin
      c = -128;
    end
    return c;
  endfunction

  // Sign-sign delay step of lane p against lane 0
  function automatic logic [9:0] stepped_delay(input logic [9:0] delay_bits, input int difference,
                                               input int step);
    int delay;

    delay = int'(signed'(delay_bits));
    if (difference > 0) begin
      delay = delay - step;
      if (delay < -512) begin
        delay = -512;
      end
    end else if (difference < 0) begin
      delay = delay + step;
      if (delay > 511) begin
        delay = 511;
      end
    end
    return delay[9:0];
  endfunction

  // Bench random numbers (xorshift64), independent of the simulator's own
  function automatic longint unsigned next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

endpackage
