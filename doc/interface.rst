.. ===========================================================================
.. interface.rst : ports, registers, timing and resets of skeq
.. ===========================================================================

==========================================
Nouakchott-SKEQ interface specification
==========================================

1 Overview
==========

``skeq`` takes one 64-sample row per cycle from the ADC demultiplexer, corrects
the sampling skew of each of the eight sub-ADCs with second-order Farrow
interpolators in eight ``skeq_lane`` partitions, and sends one 64-sample row
per cycle to the dispersion equalizer. A background estimator captures 256
corrected rows into eight SRAMs, measures each sub-ADC's residual skew and
steps its delay. Software controls the block through an APB3 port.

Every number that verification needs is given once, in this document. The
bit-exact reference model, written in Python, implements sections 3 and 4
and the valid rules of section 5, and is the judge where the text and the
model are read differently.

2 Ports
=======

Both ``skeq`` and ``skeq_lane`` have the parameter ``FARROW_ORDER``, the
order of the interpolator in section 3.3. Order 2 is adopted and is the
default of both modules. Order 3 is kept in the RTL as a build option. At
the top, order 3 also needs ``skeq_lane``'s own default set to 3, since the
hardened lane takes no parameter override. The port widths and figures in
this document are those of order 2 unless order 3 is named.

2.1 Top ports
-------------

The top ports are listed below. Port prefixes name the die edge.

================  =====  =====  ====================================================
Port              Width  Dir    Description
================  =====  =====  ====================================================
``adc_data``      512    in     row of 64 samples, sample k in bits [8k+7:8k], signed
``adc_valid``     1      in     row valid, no backpressure
``out_data``      640    out    row of 64 corrected samples, sample k in [10k+9:10k]
``out_valid``     1      out    row valid
``clk_ra``        1      in     rate A clock, 1.000 GHz
``clk_rb``        1      in     rate B clock, 750 MHz
``scan_clk``      1      in     scan shift clock, 100 MHz
``rst_n``         1      in     rate domain and switch control reset, active low
``pclk``          1      in     APB clock, 100 MHz
``presetn``       1      in     APB reset, active low
``psel``          1      in     APB3
``penable``       1      in     APB3
``pwrite``        1      in     APB3
``paddr``         12     in     APB3 byte address, bits [1:0] ignored
``pwdata``        32     in     APB3
``prdata``        32     out    APB3
``pready``        1      out    APB3
``pslverr``       1      out    APB3
``test_mode``     1      in     selects ``scan_clk`` at every root, bypasses reset synchronizers
``scan_en``       1      in     scan shift enable
``scan_in``       20     in     scan chain inputs
``scan_out``      20     out    scan chain outputs
================  =====  =====  ====================================================

All four clocks are asynchronous to each other. ``clk_ra`` and ``clk_rb``
are never both selected. In functional use ``test_mode`` and ``scan_en`` are
held at 0.

2.2 Lane ports
--------------

Lane p (``u_lane[p]``, p = 0 to 7) corrects sub-ADC p. Every port is on the
lane's south edge.

================  =====  =====  ====================================================
Port              Width  Dir    Description
================  =====  =====  ====================================================
``clk_ra``        1      in     rate A clock
``clk_rb``        1      in     rate B clock
``scan_clk``      1      in     scan shift clock
``rst_n``         1      in     raw reset, synchronized inside the lane
``rate_sel``      1      in     0 selects ``clk_ra``, 1 selects ``clk_rb``, asynchronous,
                                each value held at least 10 ns
``rate_ack``      2      out    bit 0: ``clk_ra`` runs at the root, bit 1: ``clk_rb`` runs
``lane_en``       1      in     root clock gate enable, from a top rate-domain register
``in_data``       192    in     three-sample windows, see 3.2 (256 at order 3)
``in_valid``      1      in     window row valid
``delay``         10     in     fractional delay, signed, units of 1/1024 sample
``out_data``      80     out    eight corrected samples, slot m in [10m+9:10m]
``out_valid``     1      out    row valid
``test_mode``     1      in     as at the top
``scan_en``       1      in     as at the top
``scan_in``       2      in     lane scan chain inputs
``scan_out``      2      out    lane scan chain outputs
================  =====  =====  ====================================================

Top scan port bits 0 to 3 serve the top's own four chains. Bits 4 + 2p and
5 + 2p connect to lane p's ``scan_in[0]``, ``scan_in[1]`` and
``scan_out[0]``, ``scan_out[1]``. In the RTL the top's own ``scan_out[3:0]``
and each lane's ``scan_out`` are driven low. Chains are stitched after
placement.

3 Data path
===========

3.1 Row framing
---------------

Input row r holds samples x[64r + k], k = 0 to 63, and sample k comes from
sub-ADC k mod 8. Output row r holds y[64r + k - 8], k = 0 to 63, so the
output lags the input by eight samples and output slot k is still corrected
by lane k mod 8. Lane p produces output samples k = 8m + p, m = 0 to 7, and m
is the lane's output slot.

Output sample y[n] is interpolated from the window x[n-1], x[n] and x[n+1],
to which order 3 adds x[n+2]. For output row r every window lies in input
rows r - 1 and r. The top keeps the last valid input row (the history row)
for this.

3.2 Lane feed
-------------

Let s[0..127] be the history row followed by the current row, s[j] = x[64(r-1)
+ j]. Each slot has TAPS = ``FARROW_ORDER`` + 1 taps, three at order 2. The
window of lane p, slot m, is s[55 + 8m + p + i], i = 0 to TAPS - 1:

    in_data[8 TAPS m + 8i + 7 : 8 TAPS m + 8i] = s[55 + 8m + p + i]

``in_data`` is therefore 64 TAPS bits wide, 192 at order 2, and slot m
occupies bits [24m + 23 : 24m] at order 2.

3.3 Farrow interpolator
-----------------------

Every lane runs eight identical second-order interpolators, one per output
slot. With a = x[n-1], b = x[n], c = x[n+1] (8-bit signed) and mu the lane's
``delay`` (10-bit signed, -512 to +511), the arithmetic below is exact.
``>>>`` is an arithmetic shift right, which rounds toward minus infinity, so
adding 512 before it rounds a product to the nearest multiple of 1024, with
halves rounded up.

=======  ==================================================  ===========
Step     Value                                               Width
=======  ==================================================  ===========
coeff    k2 = 2(a + c) - 4b                                  11 signed
coeff    k1 = 2(c - a)                                       11 signed
coeff    k0 = 4b                                             11 signed
Horner   v1 = ((k2 * mu + 512) >>> 10) + k1                  11 signed
Horner   v0 = ((v1 * mu + 512) >>> 10) + k0                  11 signed
output   y  = v0 saturated to -512 .. +511                   10 signed
=======  ==================================================  ===========

The coefficients are four times the Lagrange combinations for the points
-1, 0 and 1, so v0 is about four times the sample at n + mu/1024, which is
the output scale. With mu = 0 the output is exactly 4b. The products with the
rounding constant are 21 bits signed. No step leaves its width for any
input, because k2 stays within +-1,020, v1 within +-765 and v0 within -639
to +636.

Inside the output range, y differs from the exact quadratic
4 (b + (c - a) t / 2 + (a - 2b + c) t^2 / 2), with t = mu/1024, by at most
3/4 of an output step. The mean difference over random windows is below
0.01 step, and at any one delay it is at most 1/4 step (at mu = -512,
where the second product is always a whole or half step before rounding).

With ``FARROW_ORDER`` = 3 each interpolator is cubic. It also takes d =
x[n+2] (8-bit signed) and computes the steps below exactly.

=======  ==================================================  ===========
Step     Value                                               Width
=======  ==================================================  ===========
coeff    k3 = -a + 3b - 3c + d                               13 signed
coeff    k2 = 3a - 6b + 3c                                   13 signed
coeff    k1 = -2a - 3b + 6c - d                              13 signed
coeff    k0 = 6b                                             13 signed
Horner   v2 = ((k3 * mu) >>> 10) + k2                        13 signed
Horner   v1 = ((v2 * mu) >>> 10) + k1                        13 signed
Horner   v0 = ((v1 * mu) >>> 10) + k0                        13 signed
scale    t  = (v0 * 683 + 512) >>> 10                        13 signed
output   y  = t saturated to -512 .. +511                    10 signed
=======  ==================================================  ===========

The cubic coefficients are six times the Lagrange combinations for the
points -1, 0, 1 and 2, and the scale step multiplies by 4/6. With mu = 0
the output is again exactly 4b, and no step overflows 13 bits.

3.4 Pipeline and latency
------------------------

The registers at order 2 are listed below, counted in cycles of the
selected rate clock.

====  =====================================================  =====
Edge  Register                                               Level
====  =====================================================  =====
0     ADC input register (``adc_data``, ``adc_valid``)       top
1     lane feed register, ``in_valid``; delay register       top
2     lane input register (window, ``delay``)                lane
3     coefficients k0 to k2 and mu                           lane
4     k2 * mu, with k1, k0, mu carried                       lane
5     v1                                                     lane
6     v1 * mu                                                lane
7     v0                                                     lane
8     y, lane output register (``out_data``, ``out_valid``)  lane
9     output register (``out_data``, ``out_valid``)          top
====  =====================================================  =====

A row registered at edge 0 leaves the output register 9 cycles later. The
samples of its first eight output slots come from the history row, so their
latency from their own input register is 10 cycles. The lane applies the
``delay`` that it registers at edge 2 together with the window.

The lane output register is at edge 2 ``FARROW_ORDER`` + 4. At order 3 the
further Horner step (k3 * mu, then v2) adds two edges, so the lane output
register is at edge 10, the output register at edge 11, and the two
latencies are 11 and 12 cycles.

3.5 Valid rules
---------------

The ADC input register loads ``adc_valid`` as 0 while the rate domain is in
reset or the hold (section 5.3) is set. The history row loads only when the
input register holds a valid row. The feed row is valid when the input
register holds a valid row and the input register also held a valid row in
the cycle before, so a single cycle without ``adc_valid`` invalidates two
output rows.

``out_valid`` is the feed row's valid bit carried through the pipeline, and
is forced low in every cycle in which any of the following held in any of
the last 12 cycles, the current one included: the hold was set, a
``LANE_EN`` bit was 0, or the rate domain was in reset. The 12 cycles do
not depend on the interpolator order. ``out_data`` is undefined while
``out_valid`` is low, except that the slots of a lane whose ``LANE_EN`` bit
is 0 hold their value, because that lane's root clock is stopped.

4 Estimator
===========

4.1 Capture
-----------

A block starts when the estimator is enabled (``CTRL.RUN`` set, or a
``CTRL.SHOT`` request pending) and idle. Capture writes each output row with
``out_valid`` high into the next SRAM address, starting at address 0. Sample
k of the row is reduced to 8 bits as c = sat8((y + 2) >>> 2), saturated to
-128 .. +127, and SRAM p word a holds the slot samples of phase p:

    word[8m + 7 : 8m] = c of output slot 8m + p

A cycle with ``out_valid`` low during capture restarts capture at address 0.
Capture ends after 256 consecutive valid rows.

4.2 Detector
------------

Let z[i], i = 0 to 16,383, be the captured block in stream order (z[64a + k]
is the sample of slot k in row a). For every i from 8 to 16,375 the estimator
forms

    e[i] = z[i] * (z[i+1] - z[i-1])

and adds it to accumulator p = i mod 8. The accumulators are 32-bit signed,
cleared at the start of the block, and never overflow. The slope is the
short central difference, so the detector responds to every skew pattern
except a common delay, including on a signal limited to half the Nyquist
frequency. The estimator processes four values of i per cycle.

The estimator has no Hilbert filter. An analytic-signal detector, which adds
the product of a polyphase Hilbert filter's output with its own central
difference, cancels the response to some skew patterns and settled worse in
the model's convergence runs than the detector above.

4.3 Update
----------

The estimator works for 4,096 cycles after capture ends. At the end of that
time, for each lane p = 1 to 7, with D = acc[p] - acc[0]:

- D > 0: delay[p] = max(delay[p] - STEP, -512)
- D < 0: delay[p] = min(delay[p] + STEP, +511)
- D = 0: no change

A positive delay moves a lane's output toward x[n+1]. A sub-ADC that samples
t samples late makes its lane's accumulator rise above lane 0's. For a
signal far below the Nyquist frequency the loop settles near
delay[p] = delay[0] - 1024 (t[p] - t[0]). The second-order interpolator
delays higher frequencies by less than mu/1024, so on wider signals the loop
settles at larger delays, by a factor of about 1.3 for noise up to half the
Nyquist frequency and about 2 for noise up to 0.9 of it.

The correctable skew therefore depends on the band. With delay[0] = 0, the
loop settled to a residual of 0.02 sample rms or less for sub-ADC skews up
to +-0.2 sample against lane 0 with noise up to half the Nyquist frequency,
and up to +-0.1 sample with noise up to 0.9 of it (runs d3 and d4 in
"Estimator convergence in the model", section 4). The delay range itself
reaches +-0.39 sample and +-0.20 sample of timing offset in these two bands.

The delays change only while ``CTRL.ADAPT`` is 1. Lane 0 is the reference
and its delay never changes by an update. The accumulators are copied to the
``ACC`` registers and ``EST_STATUS.UPDATES`` increments whether or not
``ADAPT`` is set.

4.4 Timing of blocks
--------------------

With ``CTRL.RUN`` set and continuous valid traffic, capture takes cycles 0 to
255 of a block, estimation cycles 256 to 4,351, and the new delays are in
the top's delay registers from cycle 4,352, in which the next block's capture
starts with address 0. One update per lane therefore follows every 4,352
cycles. The delay register feeds the lane input register, so the output rows
in cycles 4,352 to 4,359 (rows 0 to 7 of the next block) were computed with
the previous delays, and rows 8 to 255 with the new ones. At order 3 the
first ten rows (cycles 4,352 to 4,361) carry the previous delays.

A block is abandoned, and capture starts again at address 0 when the
condition clears, if the hold is set, any ``LANE_EN`` bit is 0, or ``RUN`` is
cleared and no shot is pending. The conditions are read up to cycle 4,351,
so a write that takes effect in cycle 4,352 does not abandon the block that
updates in that cycle. An abandoned block changes no delay and no ``ACC``
register. ``CTRL.SHOT`` written with 1 runs exactly one more block when
``RUN`` is 0. A SHOT request stays pending until a block completes, so SHOT
written while one is pending adds no block, and a shot block that is
abandoned runs again.

4.5 Limit flags
---------------

An update clamps lane p's delay when the stepped value, before the clamp,
lies below -512 (D > 0) or above +511 (D < 0). This includes an update that
leaves a delay already at its limit, for example D > 0 with delay[p] = -512
and ``STEP`` of 1 or more. Such an update sets bit p of ``LIMIT`` (p = 1 to
7) in the cycle in which the delay register takes the new value, so that
software can see a sub-ADC whose skew lies beyond the correction range. An
update with D = 0 or with ``STEP`` at 0 clamps nothing.

Only a completed block with ``CTRL.ADAPT`` at 1 sets a bit. An update with
``ADAPT`` at 0, an abandoned block and a write to ``DELAY`` set none. Bit 0
reads 0, since lane 0 is never updated.

A bit stays set until software writes 1 to it or ``rst_n`` is asserted.
Writing 1 to a bit clears it, and writing 0 leaves it unchanged. When an
update that clamps lane p and a write that clears bit p take effect in the
same rate cycle, the bit stays set. ``presetn`` leaves every bit unchanged.
``LIMIT`` was added in release 1.1.

5 Clocks, resets and the rate switch
====================================

5.1 Clock roots
---------------

Each lane and the top's own rate logic have one clock root. A root is a
glitch-free multiplexer between ``clk_ra`` and ``clk_rb``, a test
multiplexer that selects ``scan_clk`` while ``test_mode`` is 1, and a root
clock gate. The glitch-free multiplexer synchronizes the select into each
clock on its falling edge in two stages and starts the new side only after
the old side has stopped low. ``rate_ack`` reports the side that runs. The
lane's gate enable is ``lane_en``. The top's gate enable is a register on the
ungated root clock that is 0 while ``rst_n`` is asserted, so the top's rate
logic has no clock in reset. The output register's valid bit is gated by the
top's reset synchronizer, which asserts without a clock, so ``out_valid`` is
0 from the start of the reset. The gate opens two cycles before the
synchronizer releases, so every control register sees a clocked reset.
Each lane's gate enable is the top's gate enable ANDed with the OR of the
lane's ``LANE_EN`` bit and a reset flag. The flag is a register on the
ungated rate clock that loads 1 while the top's reset synchronizer holds the
rate domain in reset. The lane gates therefore follow the top's gate during
the reset, every lane sees the edges that reset its own synchronizer and
valid pipeline, and ``LANE_EN``, which is unknown until its first clocked
reset, is not used. From the first rate clock edge after the release
``LANE_EN`` alone gates each lane. The APB logic runs on ``pclk`` through its
own test multiplexer, which takes ``scan_clk`` from the top's root.

5.2 Resets
----------

The resets and their minimum lengths are listed below. Every reset is
asynchronous to every clock, is synchronized for deassertion at each root,
and is bypassed while ``test_mode`` is 1.

===========  ==========  ===================================================================
Reset        Min length  Clears
===========  ==========  ===================================================================
``rst_n``    60 ns       rate-domain control of top and lanes, rate-domain registers, the
                         switch controller (select = rate A, HOLD = 1)
``presetn``  30 ns       the APB interface and its pclk-domain handshake state
===========  ==========  ===================================================================

Data-path registers have no reset. ``rst_n`` must be held for 60 ns so that
a switch in progress returns to rate A, every root runs ``clk_ra`` and three
``pclk`` edges reach the switch controller. ``presetn`` alone leaves the
rate, a switch in progress, the hold and every rate-domain register
untouched, and traffic continues. ``rst_n`` alone leaves the APB interface
in operation: accesses to rate-domain registers complete with PSLVERR while
the rate domain is in reset (``STATUS.RATE_RESET``). While the rate domain is
in reset ``adc_valid`` is ignored and ``out_valid`` is 0. After ``rst_n``
the hold is set and software clears it (5.4).

5.3 Rate switch
---------------

Software writes ``RATE.SELECT``. If it differs from the current select, the
switch controller, in the ``pclk`` domain:

1. sets the hold and ``STATUS.SWITCHING``;
2. waits until the top's rate logic acknowledges the hold, which it does one
   cycle after it forced ``out_valid`` low, closed the input and abandoned
   any estimator block;
3. flips the select flop, which drives all nine ``rate_sel`` inputs at once;
4. waits until all nine roots report the new side on ``rate_ack``, and
   clears ``STATUS.SWITCHING``.

The switch is complete when the last root runs the new clock, which must be
within 64 ``clk_rb`` cycles (85.3 ns) of the ``pclk`` edge that completes the
write, with no high or low pulse shorter than 450 ps at any root. The hold
stays set after the switch.

5.4 Hold
--------

While the hold is set the input register ignores ``adc_valid``,
``out_valid`` is 0 and no estimator block runs. The hold is set by ``rst_n``
and by every switch, and is cleared only by software writing ``RATE.HOLD``
with 0. Software switches the ADC demultiplexer and the equalizer to the new
rate first and then clears the hold, after a switch and after ``rst_n``
alike, so that no row crosses between rate clocks with ``out_valid`` high.

A ``RATE`` write sends its hold to the rate domain one ``pclk`` edge before
it completes, and needs no ``pclk`` edge after that. The hold takes effect
at the input register by the third edge of the running rate clock after the
``pclk`` edge that completes the write, which is within 3 ns at rate A and
4.0 ns at rate B. ``pclk`` can therefore stop right after the write.

6 Registers
===========

6.1 Access
----------

Registers are 32 bits wide at word addresses. The APB3 port completes every
access with ``pready`` and reports errors on ``pslverr`` in the last cycle.
``pready`` is low while the APB interface's synchronized ``presetn`` is
still asserted, so the first access after ``presetn`` either takes effect or
waits. An access whose setup phase falls while ``presetn`` is asserted waits
and takes effect after the reset.

Registers marked rate live in the top's rate domain. An access to them
crosses by a four-phase request and acknowledge handshake with address and
data held stable, and takes a few ``pclk`` cycles. The outcome of such an
access is listed below.

=====================================================================  ===========================================
Condition                                                              Outcome
=====================================================================  ===========================================
rate domain in reset (``STATUS.RATE_RESET`` 1) when the access starts  PSLVERR in the access phase's first
                                                                       cycle, no effect, read data 0
``rst_n`` asserted during the access                                   PSLVERR when the reset is seen before
                                                                       the completing edge, no effect
rate switch in progress                                                waits (``pready`` low) until the new
                                                                       clock runs, then takes effect
``presetn`` asserted during the access                                 the access is lost; a write takes effect
                                                                       whole or not at all
write to ``DELAY`` while ``CTRL.ADAPT`` is 1                           PSLVERR, no effect
write to ``LIMIT`` in the cycle of a clamping update                   the clamped lane's bit stays set, the other
                                                                       bits written with 1 are cleared
write to a read-only register, unmapped address                        PSLVERR, no effect, read data 0
=====================================================================  ===========================================

A write to ``DELAY[p]`` and an estimator update never meet, since the
update changes delays only while ``ADAPT`` is 1 and the write is refused
then. A write to ``LIMIT`` and an update can meet, and the update's flag
wins (4.5). A rate-domain write takes effect in one rate cycle, and a read returns
the value of one rate cycle.

6.2 Register map
----------------

The register map is listed below. Reset values are given after ``rst_n``
for rate and switch registers, and after ``presetn`` for none, since no
register is cleared by ``presetn``. Bits not listed read 0 and ignore
writes.

======  ==============  ======  ======  ===========================================================
Offset  Name            Domain  Access  Fields (reset value)
======  ==============  ======  ======  ===========================================================
0x000   ``CTRL``        rate    RW      [0] RUN (0), [1] SHOT (write 1 starts one block, reads 0),
                                        [2] ADAPT (0)
0x004   ``STEP``        rate    RW      [3:0] update step in 1/1024 sample (1)
0x008   ``LANE_EN``     rate    RW      [7:0] root gate enable of lane p in bit p (0xFF)
0x00C   ``EST_STATUS``  rate    RO      [0] BUSY (``RUN`` set or a shot pending, and neither the
                                        hold nor a ``LANE_EN`` bit of 0 stops the estimator),
                                        [31:16] UPDATES (0), completed blocks, wraps
0x010   ``RATE``        pclk    RW      [0] SELECT, 0 = rate A, 1 = rate B (0), reads the new
                                        value from the end of a write that starts a switch;
                                        [1] HOLD (1)
0x014   ``STATUS``      pclk    RO      [0] RATE_A (all nine roots run ``clk_ra``),
                                        [1] RATE_B (all nine run ``clk_rb``), [2] SWITCHING,
                                        [3] RATE_RESET (rate domain in reset), [4] HOLD (the
                                        ``RATE.HOLD`` bit)
0x018   ``LIMIT``       rate    RW1C    [0] reads 0; [7:1] lane p's delay was clamped by an
                                        update, in bit p (0); write 1 to clear
0x020   ``DELAY[p]``    rate    RW      [9:0] lane p delay, signed (0); p at 0x020 + 4p
0x040   ``ACC[p]``      rate    RO      [31:0] accumulator p of the last completed block (0);
                                        p at 0x040 + 4p
======  ==============  ======  ======  ===========================================================

``RATE`` is held by the switch controller, which ``rst_n`` resets. A write to
``RATE`` while ``STATUS.SWITCHING`` is 1 or the rate domain is in reset
completes with PSLVERR and no effect in the access phase's first cycle.
Otherwise a write sets HOLD to ``pwdata[1]`` and, if ``pwdata[0]`` differs
from SELECT, starts a switch (which sets HOLD whatever was written). The
switch controller takes such a write once the last change of the hold has
come back acknowledged from the rate domain, which is at the first edge of
the access phase unless the hold changed in the three ``pclk`` cycles
before, and the write completes one cycle later. If ``rst_n`` is seen by
the edge that takes the write, the write completes with PSLVERR and no
effect. A reset first seen at the completing edge leaves the response
without error and clears ``RATE`` with the rest of the switch controller. Reads of ``RATE`` and ``STATUS``
complete in the access phase's first cycle.
