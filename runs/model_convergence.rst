.. ===========================================================================
.. model_convergence.rst : estimator convergence runs of the reference model
.. ===========================================================================

=====================================
Estimator convergence in the model
=====================================

1 Setup
=======

The closed loop of section 4 of the interface specification was run in the
bit-exact reference model: Farrow lanes, capture with saturation, the
detector e[i] = z[i] (z[i+1] - z[i-1]), and sign-sign updates against lane
0, with the first rows of every block carrying the previous delays (ten rows
with the cubic interpolator, eight with the second-order one). Each block
is fed with fresh band-limited Gaussian noise (flat spectrum up to 0.5 or 0.9
of the Nyquist frequency, 32 rms, rounded and saturated to 8 bits) sampled by
eight sub-ADCs at times n + t[n mod 8] by an exact FFT fractional delay. The
skew set is t = (0, +0.05, -0.08, +0.03, +0.10, -0.04, +0.06, -0.10) sample,
and every delay starts at 0. One sample is 15.625 ps at 64 GS/s.

Two residuals are given. The first is t[p] + DELAY[p]/1024, less lane 0's,
a first-order figure. The second is measured: the least-squares timing
offset of each lane's corrected samples (y/4) against the slope of the
noise-free signal, less lane 0's, over the rows of each block that carry
the current delays. The figures after convergence are means over the last
100 blocks.

The runs were made with Python 3.11.7 and numpy 2.4.6 on one thread. The
cubic interpolator (order 3) was run first, with the two commands below. They
were made before the model had an order option, and the option ``--order 3``
now repeats them. The sign table and run a1 (seed 1) were repeated that way
and gave the same figures. The first command took 34 s.

.. code-block:: sh

   python3 model/convergence.py --order 3 --gains --sign --gain-blocks 16
   python3 model/convergence.py --order 3 --seed 2 a1 a2 a3 a4 b1 c1

The adopted second-order interpolator (order 2, the model's default) was
run with the specified detector only, with the commands below. Its figures
are those of the arithmetic at the output scale with both products rounded.
The first command took 38 s.

.. code-block:: sh

   python3 model/convergence.py --order 2 --sign --reach --gain-blocks 16 a1 a2 a3 a4 d1 d2
   python3 model/convergence.py --order 2 --seed 2 a1 a2 a3 a4
   python3 model/convergence.py --order 2 d3 d4
   python3 model/convergence.py --order 2 --seed 2 d1 d2 d3 d4

Runs d1 to d4 take larger skews of the pattern t = (0, +0.30, -0.30, +0.10,
+0.20, -0.15, +0.25, -0.25) sample in d1 and d2, scaled by 1/3 in d3 and by
2/3 in d4.

2 Sign convention
=================

With mu > 0 the lane output moves toward x[n+1], so a lane whose sub-ADC
samples t samples late produces samples at n + t + DELAY/1024. The loop must
therefore settle at DELAY[p] = -1024 (t[p] - t[0]) + DELAY[0]. The table
below, from the first command of each order, measures the skew of the
corrected stream with fixed delays over 16 blocks and confirms this sign at
both orders.

====  ================  ============  ============  ============  ============
Band  Delays            Order 3 rms,  Order 3 max,  Order 2 rms,  Order 2 max,
                        sample        sample        sample        sample
====  ================  ============  ============  ============  ============
0.5   0                 0.0706        0.0998        0.0706        0.0998
0.5   -1024 t           0.0062        0.0124        0.0162        0.0231
0.5   +1024 t           0.1353        0.1958        0.1238        0.1745
0.9   0                 0.0703        0.0993        0.0703        0.0993
0.9   -1024 t           0.0297        0.0455        0.0412        0.0575
0.9   +1024 t           0.1102        0.1596        0.0986        0.1394
====  ================  ============  ============  ============  ============

The update rule of 4.3 matches. A lane that samples late has
acc[p] - acc[0] > 0 and its delay is stepped down (unit test
``test_late_lane_steps_its_delay_down``). The first-order residual is only
a first-order figure, because the interpolator also takes x[n-1], x[n+1] and
x[n+2] from the neighbouring sub-ADCs with their own skews. The
interpolator's delay also departs from mu/1024 as the frequency rises, so at
0.9 the delays -1024 t leave 0.030 sample rms with the cubic and 0.041 with
the second-order interpolator, which departs already at 0.5 (0.016).

The table below, from the same command at order 2, gives the timing offset
that a fixed DELAY applies, measured on a lane against lane 0 with no skew
and DELAY[0] = 0, over 16 blocks. It bounds the skew that the loop can
reach in each band.

====  ==========  ==========  ==========  ==========
Band  DELAY -512  DELAY -256  DELAY +256  DELAY +511
====  ==========  ==========  ==========  ==========
0.5   -0.3869     -0.1934     +0.1932     +0.3853
0.9   -0.1978     -0.1001     +0.0993     +0.1981
====  ==========  ==========  ==========  ==========

The second-order interpolator applies about 0.77 of mu/1024 at 0.5 and 0.39
of it at 0.9.

3 Open-loop gain
================

For a stationary signal the response of the accumulators to the skews is
circulant over the eight lanes, so it is described by one gain per spatial
mode m (skew pattern cos(2 pi m p / 8)). The gains below are per detector
term and per unit rms squared, from 16 blocks with common noise and a skew
of 0.05 sample on one lane at a time. A loop can only correct a mode with a
clearly positive gain. The delays are 0 here, where both orders pass every
sample through as 4b, so the gains hold for either order.

================================  ====  ======  ======  ======  ======
Detector                          Band  m = 1   m = 2   m = 3   m = 4
================================  ====  ======  ======  ======  ======
specified, z (z+1 - z-1)          0.5   +0.373  +1.273  +2.173  +2.546
specified                         0.9   +0.619  +2.113  +3.608  +4.227
long differentiator               0.5   -0.000  +0.106  +1.831  +2.443
long differentiator               0.9   +1.335  +3.025  +4.048  +4.390
specified + Hilbert term          0.5   +0.455  +0.592  +0.146  +0.013
specified + Hilbert term          0.9   +0.452  +0.602  +0.356  +0.019
long differentiator + Hilbert     0.5   -0.153  -0.870  -0.188  +0.045
long differentiator + Hilbert     0.9   +0.677  +1.119  +0.889  +0.051
================================  ====  ======  ======  ======  ======

The specified detector follows ``-2 R'(1) (1 - cos(2 pi m / 8)) / R(0)``,
with R the autocorrelation of the signal (``-R'(1) / R(0)`` is 2/pi at 0.5
and 1.06 at 0.9). Every mode except the common delay responds, at both bands. Mode
1, the smoothest pattern, has about a seventh of the gain of mode 4, which
sets the settling time and most of the residual wander.

The long differentiator is the ideal (-1)^(k+1)/k response with 32 taps per
side and a Blackman window. At 0.5 it has no response to modes 1 and 2 (and
7 and 6), because the skew images of those modes stay inside the band, where
the differentiator is exact and the image terms cancel. The Hilbert variants
add h[i] (h[i+1] - h[i-1]), or h times the long slope, with h from a 31-tap
Blackman-windowed Hilbert FIR over the captured block, in floating point.
The added term cancels most of the response to modes 3 and 4, and with the
long differentiator it turns the low modes negative.

4 Closed-loop runs
==================

The table below gives the rms over lanes 1 to 7 of the residual skew before
the first update (0.0707 sample, 1.105 ps, and at most 0.100 sample, 1.56
ps, in every run) and after convergence, with the cubic interpolator.
"Settled" is the first block whose measured rms is at most 0.02 sample.

===  ====  ===============  ====  ====  ======  ===============  ===============  =========  =======
Run  Seed  Detector         Band  STEP  Blocks  First-order rms  Measured rms     Measured   Settled
                                                sample (ps)      sample (ps)      max
===  ====  ===============  ====  ====  ======  ===============  ===============  =========  =======
a1   1     specified        0.5   4     300     0.0093 (0.146)   0.0081 (0.126)   0.0242     33
a1   2     specified        0.5   4     300     0.0102 (0.159)   0.0080 (0.125)   0.0235     47
a2   1     specified        0.5   1     600     0.0086 (0.134)   0.0111 (0.173)   0.0243     127
a2   2     specified        0.5   1     600     0.0059 (0.093)   0.0046 (0.073)   0.0116     207
a3   1     specified        0.9   4     300     0.0451 (0.704)   0.0245 (0.382)   0.0514     43
a3   2     specified        0.9   4     300     0.0477 (0.746)   0.0234 (0.365)   0.0452     63
a4   1     specified        0.9   1     600     0.0461 (0.720)   0.0225 (0.351)   0.0409     208
a4   2     specified        0.9   1     600     0.0428 (0.669)   0.0228 (0.356)   0.0425     238
b1   1     long             0.5   4     300     0.0652 (1.019)   0.0616 (0.963)   0.1304     never
b1   2     long             0.5   4     300     0.1429 (2.233)   0.1315 (2.054)   0.2666     never
b2   1     long             0.9   4     300     0.0980 (1.531)   0.0411 (0.642)   0.0767     31
c1   1     spec. + Hilbert  0.5   4     300     0.0449 (0.702)   0.0408 (0.638)   0.0841     never
c1   2     spec. + Hilbert  0.5   4     300     0.0294 (0.460)   0.0258 (0.403)   0.0589     99
c2   1     spec. + Hilbert  0.9   4     300     0.0626 (0.979)   0.0464 (0.725)   0.1204     never
c3   1     long + Hilbert   0.5   4     300     0.4816 (7.525)   0.4276 (6.681)   0.5374     never
===  ====  ===============  ====  ====  ======  ===============  ===============  =========  =======

The runs of the specified detector with the second-order interpolator are
listed below in the same form.

===  ====  ====  ====  ======  ===============  ===============  =========  =======
Run  Seed  Band  STEP  Blocks  First-order rms  Measured rms     Measured   Settled
                               sample (ps)      sample (ps)      max
===  ====  ====  ====  ======  ===============  ===============  =========  =======
a1   1     0.5   4     300     0.0209 (0.327)   0.0079 (0.124)   0.0232     37
a1   2     0.5   4     300     0.0210 (0.327)   0.0082 (0.128)   0.0240     50
a2   1     0.5   1     600     0.0200 (0.313)   0.0105 (0.165)   0.0214     145
a2   2     0.5   1     600     0.0188 (0.293)   0.0044 (0.069)   0.0113     238
a3   1     0.9   4     300     0.0666 (1.041)   0.0156 (0.243)   0.0326     56
a3   2     0.9   4     300     0.0708 (1.106)   0.0159 (0.248)   0.0413     65
a4   1     0.9   1     600     0.0653 (1.020)   0.0143 (0.223)   0.0258     263
a4   2     0.9   1     600     0.0620 (0.969)   0.0155 (0.242)   0.0262     222
===  ====  ====  ====  ======  ===============  ===============  =========  =======

The runs with larger skews are listed below, with the measured rms of the
first block in place of the skew before correction. Peak is the largest
skew of the set, STEP is 4 and every run has 300 blocks.

===  ====  ====  =====  ===========  ===============  ===============  =========  =======
Run  Seed  Band  Peak   First block  First-order rms  Measured rms     Measured   Settled
                        measured     sample (ps)      sample (ps)      max
===  ====  ====  =====  ===========  ===============  ===============  =========  =======
d1   1     0.9   0.30   0.2209       0.1354 (2.115)   0.0572 (0.894)   0.1077     never
d1   2     0.9   0.30   0.2195       0.1330 (2.079)   0.0550 (0.860)   0.0981     never
d2   1     0.5   0.30   0.2285       0.0496 (0.776)   0.0305 (0.477)   0.0726     170
d2   2     0.5   0.30   0.2282       0.0491 (0.767)   0.0283 (0.442)   0.0638     never
d3   1     0.9   0.10   0.0770       0.0707 (1.105)   0.0184 (0.287)   0.0331     44
d3   2     0.9   0.10   0.0769       0.0721 (1.126)   0.0168 (0.262)   0.0279     52
d4   1     0.5   0.20   0.1536       0.0419 (0.655)   0.0204 (0.319)   0.0503     92
d4   2     0.5   0.20   0.1535       0.0389 (0.608)   0.0168 (0.262)   0.0449     62
===  ====  ====  =====  ===========  ===============  ===============  =========  =======

The per-lane result of run d1 (seed 1) is listed below, with the delays of
block 299 and measured residuals averaged over blocks 200 to 299.

====  ======  =====  ==================
Lane  t       DELAY  Measured after,
                     sample (ps)
====  ======  =====  ==================
0     0       0      0
1     +0.300  -452   +0.0448 (+0.700)
2     -0.300  +492   -0.0369 (-0.577)
3     +0.100  +36    +0.0983 (+1.537)
4     +0.200  -300   +0.0416 (+0.650)
5     -0.150  +276   -0.0617 (-0.964)
6     +0.250  -404   +0.0602 (+0.941)
7     -0.250  +436   -0.0219 (-0.342)
====  ======  =====  ==================

The per-lane result of run a1 (seed 1) with the cubic interpolator is listed
below. The delays are
those of block 299, and the residuals are means over blocks 200 to 299.

====  ======  =====  ===============  ==================  ==================
Lane  t       DELAY  Before, sample   After, sample       Measured after,
                                      (ps)                sample (ps)
====  ======  =====  ===============  ==================  ==================
0     0       0      0                0                   0
1     +0.050  -68    +0.0500          -0.0063 (-0.099)    +0.0004 (+0.006)
2     -0.080  +76    -0.0800          -0.0041 (-0.065)    -0.0048 (-0.074)
3     +0.030  -20    +0.0300          -0.0034 (-0.052)    -0.0018 (-0.027)
4     +0.100  -100   +0.1000          -0.0071 (-0.111)    +0.0058 (+0.090)
5     -0.040  +52    -0.0400          +0.0077 (+0.120)    +0.0052 (+0.082)
6     +0.060  -76    +0.0600          -0.0047 (-0.073)    +0.0037 (+0.057)
7     -0.100  +100   -0.1000          +0.0005 (+0.009)    -0.0006 (-0.009)
====  ======  =====  ===============  ==================  ==================

5 Findings
==========

The specified detector converges at half the Nyquist frequency, the case in
which a long differentiator fails. From 1.1 ps rms it settles within 33 to
47 blocks at STEP 4 (about 0.2 ms at 1 GHz) to 0.008 sample (0.13 ps) rms
measured, at most 0.024 sample. STEP 1 takes 127 to 207 blocks and ends
between 0.005 and 0.011 sample, so a smaller step buys little against the
noise of one 256-row block.

At 0.9 of the Nyquist frequency the specified detector still converges, to
about 0.023 sample (0.36 ps) rms measured. That is slightly better than
setting the delays to -1024 t (0.030 sample), so the limit there is the
cubic interpolator near the band edge, not the detector. The first-order
residual stays at 0.045 sample because DELAY/1024 is no longer the delay
that the interpolator applies.

The long ideal differentiator fails at 0.5 (runs b1). Modes 1 and 2 are not
observed, the delays drift, and after 300 blocks the measured skew is 0.062
and 0.13 sample rms for the two seeds, against 0.071 at the start. At 0.9 it
converges only to 0.041 sample.

Adding a Hilbert term in the analytic-signal form hurts. With the specified
slope it leaves modes 3 and 4 almost unobserved, and the loop stalls at 0.026
to 0.046 sample at both bands. With the long differentiator the loop runs
away to the delay limit. These runs support the specification's detector
without a Hilbert filter. The requirement names a polyphase Hilbert filter
in the estimator, so that departure needs a recorded decision.

With the second-order interpolator the loop behaves as with the cubic one at
half the Nyquist frequency. It settles within 37 to 50 blocks at STEP 4 to
0.008 sample rms measured (0.12 to 0.13 ps), and STEP 1 ends between 0.004
and 0.011 sample. At 0.9 it settles to 0.014 to 0.016 sample (0.22 to 0.25
ps), below the cubic interpolator's 0.023 to 0.025. The loop steers each
delay to the value at which the timing fit is zero, so the quadratic's
departure from mu/1024 costs nothing there. It only moves the delays, for
example to -204 on lane 4 (t = +0.10) in run a3, where -1024 t is -102. The
first-order residual (0.019 to 0.021 at 0.5, 0.062 to 0.071 at 0.9) shows
that departure and is not a timing error. These figures moved by less than
the spread between seeds when the quadratic's products were rounded and its
scale raised to the output's, since a mean offset common to a lane barely
changes a timing fit.

Larger skews leave a residual that grows with the skew, even where the
delays stay inside their range. Each window takes x[n-1] and x[n+1] from the
neighbouring sub-ADCs, whose own skews bend the quadratic, and the loop then
balances lanes against each other rather than against time. With skews up
to +-0.2 sample at 0.5 (d4) and +-0.1 sample at 0.9 (d3) the loop still
settles to 0.02 sample rms or less. With +-0.3 sample it ends at 0.028 to
0.031 sample at 0.5 (d2) and at 0.055 to 0.057 sample at 0.9 (d1), where no
block reaches 0.02. In d1 lane 3 (t = +0.10) is driven to +36, the wrong
sign, and keeps 0.098 sample. At 0.9 a skew of 0.3 sample is also beyond
the reach of the delay range, +-0.20 sample.

6 Model checks
==============

``python3 -m pytest model/test_model.py`` passed 47 tests in 4.3 s with
both interpolator orders. Each check was seen to fail on a model copy with
one deliberate fault. The faults below were made in ``build/model/mutants``
on the cubic model, before the order option existed.

=========================================================  ================
Fault                                                      Failing tests
=========================================================  ================
capture wraps to 8 bits instead of saturating              3
update sign reversed                                       3
lane pipeline one stage short (9 old-delay rows)           5
detector index range moved by eight samples                2
scale step without the rounding constant 512               6
feed row valid without the previous input row              7
out_valid forced low for 11 cycles after a hold, not 12    1
capture not restarted by a row without out_valid           2
history row loaded on every cycle                          0
=========================================================  ================

The last fault is equivalent to the model. An output row is valid only when
its input row and the one before were both valid, and then the history row
holds that previous row either way.

The faults below were made on copies of the model with both orders, in a
scratch folder outside the repository, while the quadratic still had its
previous arithmetic.

=========================================================  ================
Fault                                                      Failing tests
=========================================================  ================
first quadratic product rounded toward zero                3
quadratic k1 = a - c                                       7
quadratic output without saturation                        2
order-2 lane pipeline one stage short                      4
order-2 rows with the old delays one short                 3
window taps start one sample late                          2
quadratic width checks at 12 bits instead of 11            0
=========================================================  ================

The last fault is equivalent for every legal input, because no quadratic
step leaves 11 bits. The unit test of the width check calls it directly.

When the quadratic moved to the output scale with rounded products, three
tests were added: the error against the exact polynomial (mean at most 0.1
step, maximum at most 3/4 step, the bound that two roundings of half a step
allow when abs(mu/1024) is at most 1/2), the mean error of every delay (at most
0.3 step), and odd outputs away from saturation (45% to 55% of them). The
faults below were made in ``build/model_round`` on copies of the model and
its tests, and each copy was run without the test of the committed cases,
which every arithmetic fault also fails.

=========================================================  ================
Fault                                                      Failing tests
=========================================================  ================
previous arithmetic (scale 2, products floored, t = 2 v0)  8
first product floored                                      2
second product floored                                     7
both products floored                                      7
both products rounded with 511, halves down                1
first product rounded toward zero                          1
quadratic k1 = 2(a - c)                                    8
quadratic output without saturation                        1
quadratic width checks at 12 bits instead of 11            0
=========================================================  ================

All three new tests fail on the previous arithmetic. Its mean error is
-0.99 step, its largest error 2.97 steps, the mean error of one delay
reaches 1.5 steps in magnitude, and no output is odd. Of the new tests, a
floored first product fails only the maximum (0.98 step), and so does a
first product rounded toward zero. Rounding halves down is caught by the hand-worked Horner steps
alone, since it moves only outputs whose products end in exactly one half.
The width fault is equivalent for the reason above (k2 reaches +-1,020, v1
+-765 and v0 -639 to +636).

7 Not run
=========

The alternative detectors (runs b and c) were run only with the cubic
interpolator, and the second-order runs repeat the specified detector alone.
The large-skew runs (d1 to d4) and the delay reach were made at order 2
only, with one skew pattern.
The measured residual is a timing fit, so interpolation error that is not a
delay, such as the quadratic's amplitude response near the band edge, is not
in these figures. The alternative detectors were run in floating point on
the captured block, without the fixed-point widths, the polyphase structure
or the four-per-cycle schedule of an implementation. Only skew was modelled:
no gain or offset mismatch, bandwidth mismatch, jitter or tones. Every block was captured from
continuous traffic, so no run covers abandoned blocks, and no run used the
48 GS/s rate (where one sample is 20.8 ps). The skew set was the one above,
with one further seed for the main runs. No run compared the model with the
RTL.
