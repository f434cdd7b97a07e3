.. ===========================================================================
.. specification.rst : block specification of skeq
.. ===========================================================================

=====================================
Nouakchott-SKEQ block specification
=====================================

1 Design
========

Nouakchott-SKEQ corrects the sampling skew of one eight-way time-interleaved
ADC in a 400G coherent receiver. Each cycle it takes a row of 64 eight-bit
samples from the ADC demultiplexer, delays the samples of each sub-ADC by that
sub-ADC's own fractional delay with second-order Farrow interpolators, and
sends a
row of 64 ten-bit samples to the dispersion equalizer. A background estimator
captures the corrected stream, measures the residual skew of each sub-ADC
against sub-ADC 0 and steps its delay. The block runs at 1.0 GHz (rate A,
64 GS/s) or 750 MHz (rate B, 48 GS/s) in ASAP7. The chip holds four copies,
one per ADC.

What is seen at the ports and registers, and all bit-exact arithmetic, is
given in the *Nouakchott-SKEQ interface specification*. This document gives
the implementation: partitions, budgets, clocking, floorplan, power grid,
scan and verification. Timing constraints are given in the *Nouakchott-SKEQ
timing constraints*.

1.1 Partitions
--------------

The design has two levels. The top, ``skeq``, holds the ADC input register,
the history row, the lane feed registers, the output register, the
estimator with its eight SRAMs, the APB register file, the rate-switch
controller and its own clock root. Eight copies of one hardened lane,
``skeq_lane`` (``u_lane[0]`` to ``u_lane[7]``), each correct one sub-ADC.
The copies take no parameter override, so everything that differs between
lanes (delay, enable, scan connection) arrives on ports.

The first estimates and the trial synthesis that replaced them are listed
below.

=====================  ======  ==========  ===============  ====================
Partition              Copies  First plan  Trial synthesis  Note
=====================  ======  ==========  ===============  ====================
``skeq_lane``          8       24,000      15,855           order 2, before scan
``skeq`` own logic     1       16,000      see 6.2          before scan
``fakeram_256x64``     8       macro       macro            256 words of 64 bits
=====================  ======  ==========  ===============  ====================

Farrow order moves lane size the most. Trial synthesis of the lane gives
35,912 cells at order 3 (cubic) and 15,295 at order 2, and 15,855 at order 2
with both products rounded, the form adopted (record *Farrow order by trial
synthesis*). Order 2 is nearer the first estimate of 24,000 and is adopted,
at unchanged throughput. Section 3.3 of the interface specification
defines its arithmetic, and the reference model implements both orders
(``FARROW_ORDER``). The planned lane size is thus about 15,900 cells before
scan, not 24,000, and the block about 141,000 cells rather than 208,000.
Order is the only size lever the requirements allow, so no logic is added
to reach the first estimate.

1.2 Data flow
-------------

Sample k of a row comes from sub-ADC (phase) k mod 8, so phase p owns the
samples k = 8m + p, m = 0 to 7, and m is the output slot. Interpolating
sample n at order 2 needs x[n-1] to x[n+1], so lane p receives phases p - 1
to p + 1 (mod 8), three taps a slot. The top keeps the last valid row (the history row), and the output
row lags the input by eight samples so that every window lies within the
history row and the current row. The framing and the window of each lane
slot are given in sections 3.1 and 3.2 of the interface specification.

The buses along the data path are listed below.

=========================  =====  =======================  ========================
Bus                        Width  From                     To
=========================  =====  =======================  ========================
``adc_data``               512    ADC demultiplexer        ADC input register
history row                512    ADC input register       lane feed registers
``in_data``, each lane     192    lane feed register       lane input register
``delay``, each lane       10     delay register           lane input register
``out_data``, each lane    80     lane output register     top output register
``out_data``               640    top output register      dispersion equalizer
capture word, each SRAM    64     top output register      SRAM p
=========================  =====  =======================  ========================

The eight lane feeds are 1,536 wires in all. Each lane runs eight identical
interpolators, one per output slot, each a coefficient stage and two
Horner steps of two pipeline stages. A Horner step is split because an
11 x 10 multiply and an add are not given one 1 ns cycle at SS. The first stage reduces
the partial products and the added coefficient to carry-save form, and the
second does the carry-propagate add.

2 Latency and throughput
========================

The block takes one row and gives one row in every cycle of the selected
rate clock, 64 samples per cycle, with no backpressure. The registers of the
data path are listed below, counted in cycles from the ADC input register.
Section 3.4 of the interface specification gives their exact contents.

====  =======================================================  =====
Edge  Register                                                 Level
====  =======================================================  =====
0     ADC input register                                       top
1     lane feed register and delay register, at the lane edge  top
2     lane input register                                      lane
3     coefficients k0 to k2                                    lane
4-7   two Horner steps, two stages each                        lane
8     scale and saturate, lane output register                 lane
9     output register driving ``out_data``                     top
====  =======================================================  =====

A sample of the history row waits one more cycle, so the worst latency is
10 cycles against the limit of 15, in both modes. The bench's workload run
measures it (``FIGURE latency_cycles``), together with the throughput
(``FIGURE samples_per_cycle``) and the update interval
(``FIGURE update_interval_cycles``).

The paths that set the floorplan are listed below with the time available
at rate A (period less port delay and setup uncertainty) and a first
estimate of what they use. Placed timing replaces the estimates.

=============================================================  =========  ===============
Path                                                           Available  First estimate
=============================================================  =========  ===============
ADC pin to input register (north band)                         520 ps     80 ps
Output register (south band) to pin                            570 ps     130 ps
Phase 2 or 6 input register to farthest feed register, 230 um  970 ps     285 ps
SRAM read to the estimator's row buffer                        970 ps     350 ps
=============================================================  =========  ===============

At rate B the port paths have 693 ps and 760 ps. The SRAM figure rests on
the SRAM's typical-only timing model with its 10% derate and is an estimate
until sign-off timing reads it.

3 Estimator
===========

The estimator works on blocks of 256 consecutive valid output rows. The
sections of the interface specification named below give the bit-exact
rules, and the reference model implements them.

==========================  =================  ===========================
Phase of a block            Cycles             Interface specification
==========================  =================  ===========================
capture into eight SRAMs    0 to 255           4.1
detector and accumulation   256 to 4,351       4.2
delay update                4,352              4.3, 4.4
==========================  =================  ===========================

Capture rounds each corrected sample to 8 bits, saturates it, and writes
phase p's eight samples of a row as one word of SRAM p, so that one address
read from all eight SRAMs returns a whole row. A row with ``out_valid`` low
restarts capture at address 0.

After capture the estimator reads one row every 16 cycles into a row
buffer and forms four detector products per cycle, 16,368 products in
4,096 cycles. The product is the sample times the short central difference
of its neighbours, z[i] (z[i+1] - z[i-1]), added into accumulator i mod 8.
The short difference responds to every skew pattern except a common delay,
even on a signal limited to half the Nyquist frequency, where a long
accurate differentiator gives no response (design review DR12). A product
is at most 128 x 255 in magnitude and an accumulator takes at most 2,046 of
them, so 32 bits never overflow. The polyphase Hilbert filter that the
requirements name is evaluated in the reference model, and the model
convergence record gives its outcome.

At cycle 4,352 each lane p = 1 to 7 steps its delay by ``STEP`` against the
sign of acc[p] - acc[0], saturating at -512 and +511, while ``CTRL.ADAPT``
is set. Lane 0 is the reference. The single-port SRAMs then start the next
block's capture, so one update per lane follows every 4,352 cycles. The
first 8 rows of a block were corrected with the previous delays, as
section 4.4 of the interface specification states. A block is abandoned
while the hold is set, while any ``LANE_EN`` bit is 0 and when ``RUN`` is
cleared with no shot pending.

4 Clocks and modes
==================

4.1 Clocks
----------

The clocks are listed below. All enter on the west edge, and SDC clock
names equal the port names.

============  ==========  ============================================
Clock         Frequency   Drives
============  ==========  ============================================
``clk_ra``    1.000 GHz   rate A data path, through all nine roots
``clk_rb``    750 MHz     rate B data path, through all nine roots
``pclk``      100 MHz     APB register file and switch controller
``scan_clk``  100 MHz     every scanned register in shift
============  ==========  ============================================

All four are asynchronous to each other. ``clk_ra`` and ``clk_rb`` come
from separate PLL outputs and are never both selected.

4.2 Modes
---------

The sign-off modes are listed below. All four clocks are created in every
mode, so that the synchronizers on both sides of each rate multiplexer stay
clocked, and case analysis picks the clock that passes.

=====================  ===========================================  ================
Mode                   Case analysis                                Data path clocks
=====================  ===========================================  ================
``rate_a`` (main)      ``test_mode`` 0, ``scan_en`` 0, every        ``clk_ra``,
                       rate multiplexer on the ``clk_ra`` side      ``pclk``
``rate_b``             ``test_mode`` 0, ``scan_en`` 0, every        ``clk_rb``,
                       rate multiplexer on the ``clk_rb`` side      ``pclk``
``shift``              every test multiplexer select on the         ``scan_clk``
                       ``scan_clk`` side, ``test_mode`` and
                       ``scan_en`` left free
=====================  ===========================================  ================

The crossings inside a root (select to synchronizer, one side's enable to
the other side, ``rate_ack`` to ``pclk``) are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The
flow's own SDC leaves ``test_mode`` and ``scan_en`` free so that shift paths
get hold repair, and the project's own timing scripts hold the test
multiplexer select pins instead of the clock-gate test enables, because
OpenSTA passes no edge through an ASAP7 clock gate whose enable is held
high. For the same reason every root gate enable is a register bit.

4.3 Clock roots
---------------

Each lane and the top's own rate logic have one clock root, nine in all.
A root is a chain of three wrapped cells in ``skeq_clock_root``:

1. a glitch-free multiplexer between ``clk_ra`` and ``clk_rb``, with a
   two-stage falling-edge synchronizer of the select on each side, cross
   coupled so that the new side starts only after the old side has stopped
   low;
2. a test multiplexer that selects ``scan_clk`` while ``test_mode`` is 1;
3. a root clock gate, whose test enable is ``test_mode``.

The roots are listed below.

==============  =========================  ======================================
Root            Place                      Gate enable
==============  =========================  ======================================
lane p          middle of the lane's       ``lane_en``: the top's gate enable
                south edge                 and either ``LANE_EN`` bit p or the
                                           rate domain's reset, registered on
                                           the ungated root clock
top             spine centre               register on the ungated root clock,
                                           0 while ``rst_n`` is asserted
==============  =========================  ======================================

The root cells are SLVT to hold the chain to 130 ps at SS. The APB logic
runs on ``pclk`` through a tenth test multiplexer at the west end of the
spine, whose ``scan_clk`` leg is taken from the balanced tree below the
top's root (design review DR7). The SRAM clock pins hang on the top's root.

4.4 Insertion and skew budgets
------------------------------

``clk_ra``, ``clk_rb`` and ``scan_clk`` run from the west pins by the tree
builder's H-tree, in segments of 100 um, to the eight lane clock pins and
the top's root input, and the early ones get buffer chains after the tree
is built (see below), so that every lane pin and the top's root input of a
clock are reached within about one buffer delay.

The insertion budget below holds for all three modes at SS, and includes
the 5% late derate. The limit is 600 ps from the top's clock port to any
register clock pin, multiplexers included.

============================================================  =========
Part                                                          Budget
============================================================  =========
clock input buffer and top distribution to a lane clock pin   175 ps
root chain (rate multiplexer, test multiplexer, root gate)    130 ps
lane tree, root gate to register clock pins                   230 ps
sum                                                           535 ps
sum with 5% derate                                            562 ps
============================================================  =========

The 38 ps left is the margin. The root chain and the lane tree are measured
in the lane's first clock tree before the top floorplan is frozen
(design review DR6). The top's root input is reached at about the same time
as the lane clock pins, and its identical root chain and a tree held to the
same 230 ps keep the top's registers with the lanes'. The top's root is
never delayed for a rate clock, so the top's registers may lead the lanes'
by up to about one buffer (16 ps at SS with release 1.2's lane). Hold across
the lane edge binds on the lanes' outputs into the top's output registers
at FF, where the lane's arc shrinks more than the top's tree, while setup
across the edge has a full cycle with no logic between the registers. The tree builder is
kept from balancing the top's registers against the lanes' internal
insertion, which held them back to 893 ps in the first top tree (record
*Top clock tree*).

The skew limits are 80 ps within a lane and 100 ps between any two
registers of different partitions, the ``pclk`` registers included in
``shift``. The skew budget below shares the 100 ps.

================================================================  =======
Part                                                              Budget
================================================================  =======
arrival spread at the nine root inputs                            10 ps
root chain delay spread between partitions                        10 ps
arrival spread within one partition's tree                        80 ps
across partitions                                                 100 ps
================================================================  =======

Insertion is the latest arrival and skew the spread of arrivals, both read
at register clock pins with the late derate on every clock cell and net, in
each mode at SS and FF. The top's own tree (spine registers, SRAM clock pins
and, in ``shift``, the ``pclk`` registers) has the same 80 ps spread. The
input and output registers hang on one level of that tree, so that their
arrivals stay near their mean as sign-off's port-skew check requires. The
clock slew at register clock pins is at most 60 ps at the typical corner.

Both levels gate their enabled register groups. Synthesis gives every
group of flops that shares an enable a clock gate (ICGx1) when the group
holds four flops or more in a lane and eight or more in the top. In the top
that is 13 gates over 633 of its 3,185 flops (20%) at synthesis: the
history row, the eight delay registers, the register file's write group,
two estimator groups of 216 flops, and the APB request group on ``pclk``.
The tree builder builds the tree below each gate, and below the ``pclk``
test multiplexer's ``scan_clk`` leg, as a tree of its own and hangs the
gate on a leaf of the root's tree, so the registers behind it come late by
the gate and its subtree (70 to 125 ps at SS). After the tree is built each
such branch input is driven instead by a new clock buffer beside the driver
of an upper net of the root's tree, the net that brings its registers
nearest the mean arrival of the root's free registers, and the gates below
the ``pclk`` multiplexer move up its own tree alike (``flow/skeq/clock_post.tcl``;
arrivals are read with both test multiplexers on ``scan_clk``). Each SRAM
clock pin gets a leaf buffer of its own beside its pin edge, driven from the
net above the nearest register leaf, so that the SRAMs are clocked at the
leaf level without loading a register leaf with the wire to the macro. The
tree builder reaches the eight lane clock pins of each clock from one
cluster, up to 80 ps apart, so each early lane pin gets a chain of buffers
beside it that brings it within one buffer delay of the latest. The tree's
segments are 100 um long, so that every branch of the H-tree is buffered
alike.

Routing lengthens the root's nets and the branch nets by different
amounts, and wire delay takes a larger share of each arrival at FF, so
the balance is judged again on the routed and extracted top. Its ECO
stage reads each corner's arrivals and puts buffers after every clock gate
whose registers came early against the free registers' mean at both
corners, until they meet it (design review DR32). The top's global route
keeps a tenth of each layer in reserve rather than the platform's
quarter, since the larger reserve sent clock and feed nets round the
spine (DR31).

The ``input_valid`` group (the history row) is gated although the sustained
workload keeps it enabled, because ``adc_valid`` gaps, the hold and a rate
switch leave it idle. The other groups are enabled only by their own
events (a register write, a delay update, a phase of the estimator).

4.5 Rate switch timing
----------------------

A switch runs in the four steps of section 5.3 of the interface
specification. It is complete when the last of the nine roots runs the new
clock, which must be within 64 ``clk_rb`` cycles (85.3 ns) of the ``pclk``
edge that completes the write, with no high or low pulse under 450 ps at any
root. The worst-case timeline below is a first estimate. The netlist switch
simulation measures it.

===========================================================  ========
Step                                                         Worst
===========================================================  ========
hold set in ``pclk``, synchronized into the rate domain      4 ns
top forces ``out_valid`` low and acknowledges                3 ns
acknowledge synchronized into ``pclk``                       30 ns
select flop flips on the next ``pclk`` edge                  10 ns
old side stops and new side starts at every root             8 ns
total                                                        55 ns
===========================================================  ========

5 Resets and the hold
=====================

The resets are listed below. Section 5.2 of the interface specification
gives what each clears.

=============  ==========  ========================================================
Reset          Min length  Domain
=============  ==========  ========================================================
``rst_n``      60 ns       rate-domain control of top and lanes, switch controller
``presetn``    30 ns       APB interface
=============  ==========  ========================================================

Both are asynchronous and active low. Each is synchronized for deassertion
by ``skeq_reset_sync`` in every clock domain that it resets (``rst_n`` at
each root and in ``pclk`` for the switch controller, ``presetn`` in
``pclk``). The synchronizer's two kit flops with asynchronous set and reset
stay out of scan, and it is bypassed while ``test_mode`` is 1.
Data-path registers have no reset. Control registers reset synchronously
from the synchronized reset, so that every functional register can be a
scan flop. The switch controller and the select flop are reset only by
``rst_n``, synchronized into ``pclk``, so ``presetn`` alone never changes
the rate (design review DR1). ``pready`` is low while the APB interface's
synchronized ``presetn`` is asserted (DR2).

The top's root gate is closed while ``rst_n`` is asserted. Because control
registers reset synchronously, the gate must open at least two root-clock
cycles before the top's synchronized reset deasserts, so that every control
register of the top takes its reset value after every reset, power-up
included. The lane gates are open while the rate domain is in reset, by a
register on the ungated rate clock, so each lane's reset synchronizer and
valid pipeline are clocked while ``rst_n`` is asserted. A lane leaves reset
two of its own edges after ``rst_n`` releases, before the top's feed valid
register has taken its reset value, so the lanes take the feed valid ANDed
with the top's synchronized reset (design review DR18, DR28). The
four-state simulation checks this.

The hold is set by ``rst_n`` and by every rate switch, and is cleared only
by software writing ``RATE.HOLD`` with 0, after it has set the ADC
demultiplexer and the equalizer to the rate in use (interface specification
5.4). While the hold is set, while any ``LANE_EN`` bit is 0 and while the
rate domain is in reset, ``out_valid`` is low, and it stays low for 12
cycles after each of them ends (interface specification 3.5).

6 Floorplan
===========

6.1 Lane outline
----------------

The lane outline follows from its cell area at 62% utilization and an aspect
ratio of 1.5. Synthesis of the order-2 lane gives 15,855 cells in
1,971.5 um2 (record *Farrow order by trial synthesis*). The flow sizes the
core at floorplan, with the scan flops already in, for 61% utilization,
because placement buffering, the clock tree and hold repair add about one
point. The core is drawn on whole sites and rows, a margin of four rows is
left on every side, and the core is 0.66 as high as it is wide, so that the
die comes out at 1.5 : 1. The figures are listed below.

================================  ==============================================
Item                              Value
================================  ==============================================
lane cell area after synthesis    1,971.5 um2 (15,855 cells)
core at 61% of the scan netlist   71.712 x 47.250 um (1,328 sites x 175 rows),
                                  3,388 um2
core margin                       1.08 um on every side, 1.17 um at the north
lane outline                      73.887 x 49.500 um (1.493 : 1), 3,657 um2
lane cell area, routed            2,149 um2 (sign-off run lane-signoff-4)
================================  ==============================================

The lane outline, 73.887 x 49.500 um (3,657.4 um2), is the lane's
die-area goal, below the frozen ceiling of 7,800 um2 of the cubic lane. The
first estimate was 81 x 54 um, from 24,000 cells of about 0.11 um2.

The lane has no core ring. It joins the top only through its M6 supply
pins, so a copy mirrored about the x axis needs no particular row count.
The eight Farrow units stand side by side, unit m above the pins of output
slot m, with the pipeline running north and returning south to the output
pins. The lane's root sits at the middle of its south edge.

6.2 Top outline
---------------

The top is twice as wide as it is tall. Two rows of four lanes sit either
side of a spine that runs west to east through the middle. Its outline
follows from the lane outline, channels of at most 10 um between the lanes
of a row and a margin at every edge. The margins are 56 sites (3.024 um) at
the west and east edges and 12 rows (3.24 um) at the south and north edges,
so that the core starts on the site and row grids and the lanes sit flush
with it. The die width is rounded up to a multiple of 0.864 um, which keeps
both halves of the die on the site and M5 grids. The column pitch is rounded
down to whole M5 tracks (0.048 um), so that the lane pins stay on the top's
tracks and no channel exceeds 10 um.

The dimensions are derived below.

==============  ==================================================  ===========
Dimension       Sum                                                 Value
==============  ==================================================  ===========
die width       2 x 3.024 + 4 x 73.887 + 3 x 10 = 331.596,          331.776 um
                rounded up to 384 x 0.864
die height      half the die width                                  165.888 um
core            331.776 - 2 x 3.024 by 165.888 - 2 x 3.24           325.728 x
                                                                    159.408 um
column pitch    73.887 + 10, rounded down to 1,747 M5 tracks        83.856 um
channel         83.856 - 73.887                                     9.969 um
spine height    165.888 - 2 x 3.24 - 2 x 49.500                     60.408 um
==============  ==================================================  ===========

The top outline, 331.776 x 165.888 um, is the top's die-area goal of
55,037 um2, below the frozen ceiling of 108,840 um2 of the cubic design. It
follows the lane outline by the sums above and changes only with it.

The spine holds the SRAM (42 um) and two register bands of about 8 um.
Eight SRAMs cover 5,618 um2, and the top's own 14,512 cells at synthesis
(about 2,300 um2 with scan flops) need about 3,700 um2 at 62%, together
under half of the 19,700 um2 spine. The channels hold no top cells, and top
cells keep 1 um from every lane outline.

6.3 Lane placement
------------------

Lanes sit in ring order, 0 to 3 from west to east in the upper row and 7 to
4 from west to east in the lower row, so that lanes c and 7 - c share
column c and every lane's neighbours sit beside or across from it. The
lower row is mirrored about the x axis, so every lane's south edge faces the
spine. The origins below are the lower left corners of the placed outlines
and move with the lane outline.

=====  =====  ======  =====================  ===========
Lane   Row    Column  Origin x, y (um)       Orientation
=====  =====  ======  =====================  ===========
0      upper  0       3.024, 113.040         R0
1      upper  1       86.880, 113.040        R0
2      upper  2       170.736, 113.040       R0
3      upper  3       254.592, 113.040       R0
7      lower  0       3.024, 3.240           MX
6      lower  1       86.880, 3.240          MX
5      lower  2       170.736, 3.240         MX
4      lower  3       254.592, 3.240         MX
=====  =====  ======  =====================  ===========

Column c spans x = 3.024 + 83.856c to 76.911 + 83.856c, and its centre line
is x = 39.968 + 83.856c. The upper row's north edge lies on the M5 grid,
0.108 um inside the core.

6.4 Spine
---------

The spine (y = 52.740 to 113.040 um) has three bands. The north band holds
the ADC input register, the history row, and the feed and delay registers of
the upper lanes beside each lane's port edge. The middle band holds the
SRAMs and the estimator. The south band holds the feed and delay registers
of the lower lanes and the output register.

The feed registers are built once per stream sample, not once per lane.
Every tap of every lane window is one of the 66 samples s[55] to s[120] of
the history and current rows, and synthesis merges registers with equal
inputs, so the 1,536 window bits come from 528 feed flops. Each flop drives
the lanes whose windows hold its sample (up to three), and the placer puts
it between them. Copies per lane would add 1,008 flops. The routed top
showed one such net (``feed_data[115]``, to lanes 0 to 2) detoured to
467 um and reaching lane 2 with a 1.16 ns edge (design review DR29). A net
like it gets repeaters rather than copies: every input pin of the lane view
carries the kit's 320 ps slew limit, so the top's repair after global
routing and its ECO stage buffer it, and sign-off checks it.

Phase k feeds lanes k - 1, k and k + 1 (mod 8), so every phase feeds lanes
within at most three adjacent columns, and phases 1, 2, 5 and 6 span
three.

The SRAMs sit in four pairs, SRAM c and SRAM 7 - c in column c, so that
capture writes stay local. Their pins are all on one edge of the macro. The
placement rule of each pair is listed below.

==============  ===========  ====================================  ==================
SRAM            Orientation  x (um)                                y (um)
==============  ===========  ====================================  ==================
c (west)        MY           17.232 + 83.856c to 33.952 + 83.856c  61.872 to 103.872
7 - c (east)    R0           45.984 + 83.856c to 62.704 + 83.856c  61.872 to 103.872
==============  ===========  ====================================  ==================

The pin edges lie 6 um either side of the column's centre line and the
macros are centred on the spine, each edge rounded to the M5 track grid.
Both pin edges face a 12 um channel on the column's centre line, which
holds the pair's write and read logic and room for about five hold buffers
on every SRAM input. The estimator and the top's root sit between the pairs
of columns 1 and 2, at the spine centre. The APB register file, the switch
controller, the reset synchronizers of the top and the test logic sit at the
west end of the spine.

6.5 Pins
--------

The top has one interface on each of three edges. The pin order on every
edge is given below.

North edge (``adc_data``, ``adc_valid``). The pins are on M7. Column c
carries the pins of phases c and 7 - c, the phases of its two lanes. From
west to east they run by input slot m = 0 to 7, and within slot m the byte
of phase c comes before the byte of phase 7 - c, bit 0 first. Sample k is
``adc_data[8k+7:8k]``, so slot m of phase p is k = 8m + p. The 128 pins of a
column are at a pitch of 0.384 um (6 M7 tracks), centred on the column and
skipping the tracks of the M7 power straps. ``adc_valid`` is at the die
centre, x = 165.888 um, on the nearest free M7 track.

South edge (``out_data``, ``out_valid``). The pins are on M7 with the same
order, 10 bits per sample, ``out_data[10k+9:10k]`` for k = 8m + p. The 160
pins of a column are at a pitch of 0.384 um (6 M7 tracks). ``out_valid`` is
at x = 165.888 um.

West edge. The pins lie within the spine height, since top signals cross
the lane rows only on M7 and a west pin needs a horizontal layer. They
alternate between M4 and M6 at a pitch of 0.384 um, except the four clocks,
which are all on M6. The three rate and scan clocks sit at the spine centre
line with 2 um to their neighbours. The order from north to south is listed
below.

=====  ==========================================================  =====
Group  Pins                                                        Count
=====  ==========================================================  =====
1      ``scan_in``, ``scan_out`` bits 4 to 11 (upper lanes),       16
       paired by bit
2      ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,   48
       ``presetn``
3      ``pclk``                                                    1
4      ``scan_clk``, ``clk_ra`` (at y = 116.64 um), ``clk_rb``     3
5      ``prdata``, ``pready``, ``pslverr``                         34
6      ``rst_n``, ``test_mode``, ``scan_en``                       3
7      ``scan_in``, ``scan_out`` bits 0 to 3 (top's own chains)    8
8      ``scan_in``, ``scan_out`` bits 12 to 19 (lower lanes)       16
=====  ==========================================================  =====

Lane south edge. All 362 lane pins are on M5 in one sequence at a pitch of
0.192 um (4 M5 tracks), centred on the edge. From west to east they run by
output slot. Slot m holds ``in_data[32m+31:32m]`` and then
``out_data[10m+9:10m]``, bit 0 first. Slots 0 to 3 come first, then the
control group, then slots 4 to 7. The control group holds, from west to
east, ``in_valid``, ``delay``, ``lane_en``, the clocks ``clk_ra``,
``clk_rb`` and ``scan_clk`` at the edge centre with one empty position
either side, then ``rst_n``, ``rate_sel``, ``rate_ack``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out`` and ``out_valid``. Mirroring about
the x axis keeps this order from west to east in the lower row.

6.6 Routing layers
------------------

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. Top signals cross the lanes only on M7, vertically, which gives
128 ADC bits over each upper lane and 160 output bits over each lower lane
(at most an eighth of its M7 tracks).

6.7 Spare cells
---------------

Both levels carry groups of spare cells, so that a later change can be
made in the metal layers alone. The group is sized from release 1.1's
LIMIT change, the largest change made so far, which took 262 logic cells
and 7 flops (AO21 50, NOR2 49, INV 35, OA21 26, OA22 and AO22 14 each, and
wider AND, OR and AO/OA gates for the rest). One group holds the cells
below. The kit has no 2:1 mux, so an AO22 with an inverter on the select
serves as one.

==============  =====  =======================================
Cell            Count  Use
==============  =====  =======================================
NAND2x1         2      gates
NOR2x1          3      gates
INVx1           3      inverters, mux selects
AO21x1          3      gates
OA21x2          2      gates
AO22x1          2      muxes, with an inverter
OA22x2          1      gates
XOR2x2          1      compares
AND2x2          1      gates
OR2x2           1      gates
BUFx2           1      buffer
SDFHx1          1      spare register
TIELOx1         5      inputs, 12 pins a tie cell
TIEHIx1         1      a constant one for the change
==============  =====  =======================================

A group holds 20 logic cells and one flop. The top has 27 groups (540
logic cells and 27 flops, about twice LIMIT's logic and four times its
flops), in three rows along the spine. The rows lie in the north, middle
and south bands (y = 108.5, 82.89 and 57.0 um), each with a group at every
column centre line, at every line halfway between two columns (x = 39.968
+ 41.928k um, k = 0 to 6) and near both ends (x = 12 and 318 um). The
middle row falls in the SRAM channels and between the SRAM pairs. Every
top register lies within 25 um of a group. Each lane has 8 groups (160
logic cells and 8 flops, about 60% of LIMIT inside one lane), four columns
by two rows over its core, and every lane register lies within 20 um of a
group.

Every spare input is tied low and every output is left open. The logic
cells, the tie cells and the tie nets are held (dont_touch) through every
repair. The spare flops are clocked from the level's free root clock
(``root_clk``), so that the tree reaches them and a change only moves their
D pin. They stay outside the scan chains, since a change that uses one
joins it to a chain in the same metal edit. The spares are placed after
global placement and legalized with the rest, and a check after placement
and on the final database holds each group's cells within 5 um (lane) or
6 um (top) of its grid point.

7 Power grid
============

7.1 Lane grid
-------------

Each lane has M1 rails along every row, M5 straps of 0.12 um at a pitch of
2.16 um and M6 straps of 0.288 um at a pitch of 4.32 um. The M6 straps run
the full width of the lane and are its supply pins (``VDD``, ``VSS``), so
that the top's M7 straps can join them anywhere.

7.2 Top grid
------------

The spine has the same M1 rails and M5 and M6 straps as a lane. Each SRAM's
M4 supply pins are joined by M5 straps over the macro. Over the whole die
the top adds the layers below.

=====  ==========  ===========  =============  ==========================================
Layer  Direction   Strap width  Pitch per net  Position
=====  ==========  ===========  =============  ==========================================
M7     vertical    0.544 um     10.24 um       VDD and VSS 5.12 um apart, over lanes too
M8     horizontal  2.0 um       8 um           VDD centred at y = 2 (mod 8) um,
                                               VSS at y = 6 (mod 8) um
M9     vertical    2.0 um       8 um           VDD centred at x = 2 (mod 8) um,
                                               VSS at x = 6 (mod 8) um
=====  ==========  ===========  =============  ==========================================

The M7 straps still leave most M7 tracks to the buses that cross the lanes.
The first grid had M7 straps every 20.48 um and M8 and M9 straps 1.6 um
wide, and dropped 2.9% on VDD and 3.0% on VSS inside the lower lanes
against the top's 2%. M8 and M9 were then widened to 2.0 um, the widest the
technology allows on those layers, and M7, which allows no strap wider than
0.544 um, was given twice as many straps.

The east lanes end 0.273 um short of the core's east edge. In that strip
two of the spine's M5 straps run the core's full height, and the spine's
short M6 stubs there join only them. No M7 is laid in the strip: pdngen
would join the stubs to M8 by channel-repair straps on M7 of the least
width (32 nm), whose end cuts break the kit's V7 enclosure rule, so the
flow removes those straps and their cuts (design review DR62).

7.3 Bump sites
--------------

The block is fed by flip-chip bumps on M9, and sign-off uses them as the
power sources of the top. The bump sites are the specification's. They
form a checkerboard at a pitch of 40 um, the finer end of the usual
micro-bump range, because the die is small and dense. Each site has a 16 um
pad, and the array holds as many columns and rows as fit with every pad
wholly inside the die, 8 columns across 331.776 um and 4 rows across
165.888 um. The rows are centred on the die. The columns are centred and
then moved to the nearest x = 0 (mod 8) um at which every pad covers two
whole M9 straps of each net, which puts the array 1.888 um west of the die
centre. Site (i, j) for i = 0 to 7 and j = 0 to 3 lies at

    x = 24 + 40i um, y = 22.944 + 40j um

and is ``VDD`` where i + j is even and ``VSS`` where it is odd. The sites are
listed below by row.

=======  ====================  ====================
y (um)   ``VDD`` at x (um)     ``VSS`` at x (um)
=======  ====================  ====================
22.944   24, 104, 184, 264     64, 144, 224, 304
62.944   64, 144, 224, 304     24, 104, 184, 264
102.944  24, 104, 184, 264     64, 144, 224, 304
142.944  64, 144, 224, 304     24, 104, 184, 264
=======  ====================  ====================

That is 16 sites for each rail. The M9 straps of section 7.2 are drawn from
the west edge of the core and run the full die height, ``VDD`` from x = 10
to 322 um and ``VSS`` from x = 14 to 326 um. A pad centred at
x = 0 (mod 8) um covers exactly two whole straps of each net, ``VDD`` at
x\ :sub:`b` - 6 and x\ :sub:`b` + 2 um and ``VSS`` at x\ :sub:`b` - 2 and
x\ :sub:`b` + 6 um. The power sources of a site at
(x\ :sub:`b`, y\ :sub:`b`) are the points on the two M9 straps of its own
net under the pad, at y\ :sub:`b` - 6, y\ :sub:`b` and y\ :sub:`b` + 6 um,
six points a site and 96 for each rail, generated by
``scripts/bump_sites.py --die 331.776 165.888 --margin 3.024`` into the
top's sign-off file. The sites move with the die only if the outline
changes, and then by the same rule.

7.4 Static IR drop
------------------

The static drop limit is 3% of the supply per rail in all. Since the drops
of the two levels add, the limit is divided as listed below, at the supply of
sign-off's power corner (0.70 V at the typical corner).

=====  =====  =====  ===========================  ==============================
Level  Share  Drop   Fed at                       Measured by
=====  =====  =====  ===========================  ==============================
lane   1%     7 mV   its M6 supply pins           lane sign-off, ``ir`` check
top    2%     14 mV  the bump sites of 7.3        top sign-off, ``ir`` check
total  3%     21 mV                               sum of the two figures
=====  =====  =====  ===========================  ==============================

Each SRAM counts 4 mW. For sizing the grid a planning figure of 150 mW for
the whole block is used, 32 mW of it from the eight SRAMs. It was set on the
first cell estimates, and on the 0.055 mm2 die of the order-2 design it is
about 2.7 W/mm2. This is an estimate, not a run's result. It gives 214 mA
per rail and about 13 mA per bump site. The measured power and drop figures
come from the sign-off runs.

8 Scan
======

Scan is full scan with muxed-D flops (SDFH). ASAP7's SDFHx1 has only an
inverted output, so every chain inverts at each flop, and the scan shift
simulation predicts each chain's polarity from its length. There are 20
chains, listed below.

===============  ====================  ====================  ===========================
Chain            Top scan port bit     Root                  Registers
===============  ====================  ====================  ===========================
0 to 3           0 to 3                top, ``pclk`` branch  top's own, APB included
4 + 2p, 5 + 2p   4 + 2p, 5 + 2p        lane p                lane p, through its scan
                                                             ports 0 and 1
===============  ====================  ====================  ===========================

The chains follow these rules:

- Chains are stitched by placement, in nearest-neighbour order after global
  placement, from their ``scan_in`` pin to their ``scan_out`` pin. The chains
  of one level differ in length by at most one flop.
- Once the tree is built, and before hold repair, each run of flops between
  lockup latches is reordered by clock leaf: the flops of one leaf follow
  each other, and the leaves keep the order of their flops' mean place in
  the chain. Shift paths have no logic between flops, so each hop from one
  leaf to another needs hold cells for the two leaves' skew. The reorder
  takes a lane's hops between leaves from 529 to 74 and the top's from
  2,435 to 384 (runs ``r12-lane-b`` and ``r12-top-c``). A run starts where
  its first flop hangs, so the buffers between a port or lockup latch and
  the run stay.
- Each of the top's four chains starts at a buffer of its own beside its
  ``scan_in`` port, since the RTL leaves those ports unread and the flow's
  port buffering passes them by (design review DR56). The lanes' scan
  inputs have no such buffer; hold repair puts its cells there.
- Spare flops (section 6.7) are on no chain.
- A chain stays within one root, or crosses to another through a lockup
  latch (DLLx1, transparent while its clock is low). Lane chains never leave
  their lane. In the top a chain that passes from the rate root's registers
  to the ``pclk`` branch does so through a lockup latch.
- No chain passes through a synchronizer. Registers clocked ahead of a test
  multiplexer (the select synchronizers of the rate multiplexers), the
  reset synchronizers' flops and the two-stage synchronizers of the
  handshakes are not scanned.
- Clock gates inferred in synthesis (for four or more flops sharing an
  enable in a lane, eight or more in the top) take their test enable from
  ``scan_en``. Root gates take it from ``test_mode``.

In ``shift`` every register sees ``scan_clk`` at 100 MHz through its root,
and the reset synchronizers are bypassed. Chain lengths come from trial
synthesis.

9 Verification plan
===================

9.1 Model and test cases
------------------------

The bit-exact reference model comes before the RTL and implements sections
3 to 6 of the interface specification. It writes the test cases that both
benches read, and its convergence runs on band-limited noise at 0.5 and 0.9
of the Nyquist frequency show that the delays settle from a known skew set.
They are recorded in the model convergence record.

9.2 Bench runs
--------------

The self-checking top-level testbench is written from the interface
specification by an author other than the RTL's, and checks every valid
output row, register read and estimator update against the model. Its runs
are listed below by their ``+test`` names.

=================  ==========================================================
Run                Content
=================  ==========================================================
``workload``       sustained rate A traffic on the model's estimator case,
                   every delay update against the model, prints the
                   throughput, update interval and latency figures and gives
                   the activity for power
``rate_b``         sustained traffic at rate B after a switch
``switch``         A to B and back under traffic with random clock phases,
                   the ADC model changing rate only when software tells it
``clipped``        clipped input, accumulators against the model
``gaps``           random ``adc_valid`` gaps
``lane_enable``    ``LANE_EN`` bits cleared and set under traffic, during
                   capture and estimation, and ``SHOT``
``presetn``        ``presetn`` alone at rate B, in traffic, in each cycle of an
                   access and in a switch
``rst_n``          ``rst_n`` alone in traffic, in each cycle of an access, in
                   a switch and at rate B
``resets``         both resets at minimum length, together, from random start
                   states at either rate and in a switch
``apb``            every access outcome of interface specification 6.1, and
                   accesses ending in each of the first three ``pclk`` cycles
                   after ``presetn``
``test_mode``      every root and the APB logic on ``scan_clk``, the reset
                   pins acting directly, a switch with both rate clocks
                   stopped, then a shift phase followed by both resets
=================  ==========================================================

The lane has a short bench of its own that runs both rates against the
model's lane case, resets in traffic and in a switch, and a test-mode run in
which the ``rst_n`` pin controls reset at every ``scan_clk`` edge.

9.3 Own scripts
---------------

The project's own scripts cover what sign-off does not measure. Each fails
when it cannot run.

==========================  ==================================================
Script                      Checks
==========================  ==================================================
scan shift                  a pattern through each of the 20 chains on the
                            final netlists, with the chain's polarity
four-state                  Icarus run in which no control output is unknown
                            after reset
flat timing                 the whole hierarchy in every mode and corner, with
                            a nonzero count of timed endpoints per mode
insertion and skew          section 4.4 in every mode at SS and FF, the
                            ``pclk`` registers included in ``shift``
floorplan and scan (CI)     lane utilization, channel widths, keep-outs, pin
                            sides, macro orientation, chains, routing layers
SLVT share                  at most 25% of the cells of each level
switch simulation           routed netlists with delays, completion within
                            64 ``clk_rb`` cycles, no root pulse under 450 ps
==========================  ==================================================

9.4 Sign-off
------------

``signoff`` is configured for ``skeq_lane`` and for ``skeq``, and runs the
lane first. CI runs ``signoff run --only lock,design,bench`` with mutants,
``signoff run --early`` on each level, and the flow through global
placement of the lane. The full rebuild runs every level to GDS, then the
sign-off command and the scripts above. The design is signed off when one
such run gives SIGNOFF PASS at every level and those scripts pass.

9.5 RTL freeze
--------------

The RTL was frozen once and is frozen again as of this revision of the
specification. The changes between the two freezes, each with its reason,
are the Farrow order 2 (the trial synthesis of section 1.1), the lane gate
enable held open during the rate domain's reset through a register (the
four-state run, design review DR18), the rounded products of the order-2
unit (design review DR20), a ``RATE`` write held back while the APB
interface is in reset (the rate-switch simulation, design review DR27), and
the register arrays mapped per element in synthesis (the rtl check, record
*Top netlist against RTL: register names*). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and the change names that
reason. One change followed the second freeze: the lane gates open alone
in reset and the lanes' valid ANDed with the synchronized reset, whose
reason is the four-state run of the routed and synthesized netlists
(design review DR28). The die-area goals of
sections 6.1 and 6.2 join the sign-off targets at the freeze.

10 Known risks
==============

The risks below are open until the runs named measure them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Risk
     - Measure taken
     - Measured by
   * - 192 Horner multiplies per cycle at 1 GHz with at most 25% SLVT,
       at 62% utilization (128 at order 2)
     - two-stage Horner step, hierarchical synthesis keeping the Farrow
       unit, repair swapping to SLVT only by slack
     - lane trial synthesis and placement, SLVT share script
   * - 256-bit buses into every lane (192 bits at order 2)
     - ring order, slot-ordered pins, feed registers beside each lane's
       port edge
     - top placement and routing
   * - nine roots holding skew behind their multiplexers in all three modes
     - identical root cells, balanced H-tree, top root matched to the lanes
     - insertion and skew script, flat timing
   * - static drop on thin M8 and M9 at the planning power density
     - 40 um bump pitch, six source points a site, wider straps as reserve
     - top sign-off ``ir`` check
   * - SRAM read and hold paths on a typical-only timing model
     - 10% derate, pins facing a channel with room for hold buffers
     - sign-off timing, figures marked as estimates
   * - top's control registers and ``out_valid`` while the top's root gate
       is closed in reset
     - gate opens two cycles before the synchronized reset deasserts
     - four-state script, bench run ``resets``
