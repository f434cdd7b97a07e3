.. ===========================================================================
.. integration.rst : notes for placing skeq in the chip
.. ===========================================================================

====================================
Nouakchott-SKEQ integration notes
====================================

1 Block
=======

``skeq`` is a hard macro of 331.776 x 165.888 um (block specification,
section 6.2). It holds eight hardened ``skeq_lane`` partitions of
73.887 x 49.500 um each (section 6.1) and eight ``fakeram_256x64``
SRAMs. Each lane runs eight second-order Farrow interpolators on a 192-bit
window feed. The chip holds four copies, one per ADC, each between its ADC
demultiplexer and its dispersion equalizer. The copies share nothing but
clocks, resets, test controls and the APB bus, on which each copy has its
own ``psel``. Register behaviour and the exact arithmetic are given in the
*Nouakchott-SKEQ interface specification*, the floorplan, clocking and power
grid in the *Nouakchott-SKEQ block specification*, and the constraints in
the *Nouakchott-SKEQ timing constraints*.

2 Ports and pins
================

The ports are listed below by interface. Budgets count from the mean clock
arrival at the block's port registers. Sign-off assumes a
``BUFx4_ASAP7_75t_R`` driver on every input and a load of 5 fF on every
output.

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 16 34

   * - Ports
     - Edge
     - Layers
     - Clock
     - Budget at the boundary
   * - ``adc_data[511:0]``, ``adc_valid``
     - north
     - M7
     - ``clk_ra`` or ``clk_rb``
     - input delay 450 ps (A), 600 ps (B)
   * - ``out_data[639:0]``, ``out_valid``
     - south
     - M7
     - ``clk_ra`` or ``clk_rb``
     - output delay 400 ps (A), 533 ps (B)
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - west
     - M4, M6
     - ``pclk``
     - 5 ns in and out
   * - ``clk_ra``, ``clk_rb``, ``scan_clk``, ``pclk``
     - west
     - M6
     - own
     - section 4
   * - ``rst_n``, ``presetn``
     - west
     - M4, M6
     - none
     - section 5
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - M4, M6
     - ``scan_clk`` in shift, else the rate clock
     - half the period

The north and south pins are grouped over the four lane columns (block
specification, section 6.5), so the ADC demultiplexer is best placed north
of the block and the equalizer south of it. Column c (c = 0 to 3 from west
to east) carries the samples of phases c and 7 - c. Within a column the pins
run from west to east by slot m = 0 to 7, and within a slot the sample of
phase c comes before that of phase 7 - c, bit 0 first. Sample k is
``adc_data[8k+7:8k]`` and ``out_data[10k+9:10k]``, and slot m of phase p is
k = 8m + p. Each group is centred on its column, and a position over an M7
power strap is skipped. ``adc_valid`` and ``out_valid`` sit on the free M7
track nearest the die's vertical centre line.

The pin pitches are listed below. Every pin reaches 0.5 um in from the die
edge.

==============  ====================  =====================  ====================
Edge            Layer                 Pins                   Pitch
==============  ====================  =====================  ====================
north           M7                    128 a column           0.512 um (8 tracks)
south           M7                    160 a column           0.384 um (6 tracks)
west, clocks    M6                    4                      2 um
west, others    M4 and M6 in turn     125                    0.384 um
==============  ====================  =====================  ====================

The west pins lie within the spine's height, since top signals cross the
lane rows only on M7. ``clk_ra`` is on the spine's centre line. The order
from north to south is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 72 10

   * - Group
     - Pins, north to south
     - Count
   * - 1
     - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[11]``, ``scan_out[11]``
       (upper lanes)
     - 16
   * - 2
     - ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to ``paddr[11]``,
       ``pwdata[0]`` to ``pwdata[31]``, ``presetn``
     - 48
   * - 3
     - ``pclk``, 4 um north of the centre line
     - 1
   * - 4
     - ``scan_clk`` (2 um north), ``clk_ra`` (centre line), ``clk_rb``
       (2 um south)
     - 3
   * - 5
     - ``prdata[0]`` to ``prdata[31]``, ``pready``, ``pslverr``, starting
       4 um south of the centre line
     - 34
   * - 6
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
   * - 7
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
       (the top's own chains)
     - 8
   * - 8
     - ``scan_in[12]``, ``scan_out[12]`` to ``scan_in[19]``,
       ``scan_out[19]`` (lower lanes)
     - 16

``presetn`` and ``prdata[0]``, the pins next to the clocks, are on M4, and
the layers alternate from there outwards.

3 Latency
=========

The block takes one row and gives one row in every cycle of the selected
rate clock, with no backpressure. The output row lags the input by eight
samples (interface specification, section 3.1). Latency counts from the edge
that registers a row at the ADC input to the edge that registers its samples
in the output register (interface specification, section 3.4). It is listed
below for each rate mode.

=========  ====================  ====================  ==========================
Mode       Clock                 Current-row samples   History-row samples
=========  ====================  ====================  ==========================
rate_a     ``clk_ra``, 1 GHz     9 cycles, 9.0 ns      10 cycles, 10.0 ns
rate_b     ``clk_rb``, 750 MHz   9 cycles, 12.0 ns     10 cycles, 13.3 ns
=========  ====================  ====================  ==========================

The first eight output slots of a row come from the history row, which
waits one more cycle. The limit is 15 cycles in both modes. The testbench's
workload run measures 10 cycles (``FIGURE latency_cycles``). The latency is
fixed, and the equalizer can align on it.

4 Clocks
========

The clocks are listed below. SDC clock names equal the port names.

============  ============  ===========================  ==========================================
Clock         Period        Source in the chip           Must run
============  ============  ===========================  ==========================================
``clk_ra``    1000 ps       PLL output                   whenever the block is powered
``clk_rb``    1333.34 ps    a separate PLL output        whenever the block is powered
``pclk``      10 ns         APB clock                    for every access, every rate switch and
                                                         the release of ``rst_n``
``scan_clk``  10 ns         test clock                   in test mode only
============  ============  ===========================  ==========================================

All four are asynchronous to each other. The block selects one rate clock
itself, by ``RATE.SELECT`` (interface specification, section 6.2), so both
rate clocks must reach every copy. They must run in particular from a write
of ``RATE.SELECT`` until ``STATUS`` shows the new rate, and throughout
``rst_n``, because each root stops its old side and starts its new side on
falling edges of both clocks, and ``rst_n`` returns every root to
``clk_ra``.

Inside the block ``clk_ra``, ``clk_rb`` and ``scan_clk`` each run by a tree
of their own from the west pins to the eight lane clock pins and to the
top's own root, and each of the nine roots selects the clock of its
partition. The insertion delay from the block's clock pin to any register
clock pin is at most 600 ps, and the skew at most 100 ps between partitions
and 80 ps within one. The tree is built as listed below (block
specification, section 4.4, and record *Top clock tree*).

- The lanes' own insertion delay is left out of the balance, and no delay
  buffers are inserted. Buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx12f
  root buffer) are placed 100 um apart.
- A lane clock pin that the tree reaches early by more than half a buffer
  gets a chain of buffers beside it, so every lane of a clock is reached
  with the latest one.
- The top infers a clock gate for every group of eight or more flops that
  share an enable. Each gated branch, and the ``scan_clk`` leg of the
  ``pclk`` test multiplexer, moves up the root's tree to the latest net from
  which its registers arrive no later than the mean of the free registers.
- The buffers that the tree builder puts between the top's test multiplexer
  and its root gate are removed, as in the lane, where the two cells are
  joined directly.
- Each SRAM clock pin gets a leaf buffer of its own, driven from the net
  above the nearest register leaf.

The insertion and skew of record come from flat timing of the routed
netlists, in the three modes at SS and FF (run top-route-4).
The worst insertion delay is 521 ps (``rate_b``, SS) and the worst skew
across levels 102.9 ps (``shift``, SS; 93.1 ps in the rate modes). The
release database (run rebuild-4) reads 532.1 ps (``rate_b``, SS) and
69.0 ps across levels (``rate_a``, SS), and its top registers spread at
most 78.4 ps (``shift``, SS). The chip's clock plan should allow for the
full 600 ps.

5 Resets and power-up
=====================

The resets are listed below. Section 5.2 of the interface specification
gives what each clears.

=============  ==========  ===============================================  ========================
Reset          Min length  Clears                                           Clocks running
=============  ==========  ===============================================  ========================
``rst_n``      60 ns       rate-domain control of top and lanes, switch     ``clk_ra``, ``clk_rb``,
                           controller (rate A, hold set)                    ``pclk``
``presetn``    30 ns       APB interface and its ``pclk`` handshake state   ``pclk``
=============  ==========  ===============================================  ========================

Both are asynchronous and active low, and the block synchronizes their
release at each root. ``rst_n`` must last 60 ns so that a switch in progress
returns to rate A, every root runs ``clk_ra`` and three ``pclk`` edges reach
the switch controller. While the rate domain is in reset, each lane's root
gate opens with the top's, whatever ``LANE_EN`` holds, so that every lane
sees the clock edges that reset it (interface specification, section 5.1).
``LANE_EN`` alone gates the lanes from the first rate clock edge after the
release.

The power-up sequence is as follows:

1. With ``clk_ra``, ``clk_rb`` and ``pclk`` running and ``test_mode`` and
   ``scan_en`` low, hold ``rst_n`` and ``presetn`` low for at least their
   minimum lengths, then release them.
2. Read ``STATUS`` until ``RATE_RESET`` is 0 and ``RATE_A`` is 1. The block
   runs at rate A with the hold set.
3. Write ``DELAY[0]`` to ``DELAY[7]`` (``CTRL.ADAPT`` is 0 after reset),
   ``STEP`` and, if needed, ``LANE_EN``.
4. Set the ADC demultiplexer and the equalizer to rate A.
5. Write ``RATE`` with ``SELECT`` 0 and ``HOLD`` 0. Valid rows leave the
   block about 12 cycles later, since ``out_valid`` stays low for 12 cycles
   after the hold (interface specification, section 3.5).
6. Write ``CTRL`` with ``RUN`` and ``ADAPT`` set to start background
   adaptation. Each lane's delay then moves by at most ``STEP`` every
   4,352 cycles.

A reset of one domain alone behaves as listed below.

=================  ==================================================================
Reset alone        Effect and software action
=================  ==================================================================
``presetn``        The APB interface restarts. Traffic, rate, hold, delays and every
                   rate-domain register are untouched. An access in progress is lost
                   and a write in it may or may not have taken effect, so software
                   reads that register back.
``rst_n``          The block returns to rate A with the hold set and the rate-domain
                   registers at their reset values. While ``STATUS.RATE_RESET`` is 1,
                   accesses to rate-domain registers end with ``pslverr``. Software
                   then repeats steps 2 to 6 above.
=================  ==================================================================

6 Rate switch
=============

The block has no rate select pin. Software selects the rate with
``RATE.SELECT`` (interface specification, sections 5.3 and 6.2). A switch
from rate A to rate B takes these steps:

1. Write ``RATE`` with ``SELECT`` 1. The block sets the hold, stops valid
   output, abandons any estimator block and switches every root. The write
   ends with ``pslverr`` and no effect while a switch is in progress or the
   rate domain is in reset.
2. Read ``STATUS`` until ``SWITCHING`` is 0 and ``RATE_B`` is 1. The
   specification allows 85.3 ns (64 ``clk_rb`` cycles) from the write until
   the last root runs the new clock. Accesses to rate-domain registers during
   the switch wait until the new clock runs.
3. Switch the ADC demultiplexer and the equalizer to rate B.
4. Write ``RATE`` with ``SELECT`` 1 and ``HOLD`` 0. Valid rows leave the block
   about 12 cycles later.

The switch back is the same with ``SELECT`` 0. Note that the write that
clears the hold must repeat the current ``SELECT``, since a different value
starts another switch. Delays and ``ACC`` registers keep their values across
a switch. With ``CTRL.RUN`` set, a new estimator block starts once the hold
is cleared, and updates then follow every 4,352 cycles of the new rate clock.

7 Hold
======

``RATE.HOLD`` stops traffic through the block. While it is set the input
register ignores ``adc_valid``, ``out_valid`` is 0 and no estimator block
runs. It is set by ``rst_n`` and by every rate switch, and software may also
set it by writing ``RATE`` with ``HOLD`` 1 and the current ``SELECT``, for
example while the ADC is reconfigured. Only software clears it, and it must
do so only once the ADC demultiplexer and the equalizer run at the rate in
use, so that no row crosses between rate clocks with ``out_valid`` high.
A ``RATE`` write that changes the hold takes effect at the input register
within 4.0 ns of the ``pclk`` edge that completes it, at either rate, with
no further ``pclk`` edge (interface specification, section 5.4). A write
that follows another change of the hold within three ``pclk`` cycles waits
until that change is acknowledged, so a burst of writes leaves the hold last
written.

8 Lane enables
==============

Bit p of ``LANE_EN`` enables the root clock gate of lane p, and all eight
bits are set after ``rst_n``. A cleared bit stops that lane's clock to save
power while the block is idle. While any bit is 0 and for 12 cycles after
all are set again, ``out_valid`` is 0, the estimator abandons its block and
the output slots of a stopped lane hold their value (interface
specification, section 3.5). A lane enable is therefore not a way to pass
traffic with a lane bypassed. The sequence is as follows:

1. Write ``LANE_EN`` with the bits of the lanes to stop cleared. Valid output
   stops at once, and the delays are kept.
2. To resume, write ``LANE_EN`` with 0xFF. Valid rows leave the block about
   12 cycles later, and with ``CTRL.RUN`` set a new estimator block starts.

``LANE_EN`` is a rate-domain register, so a write to it waits during a rate
switch and ends with ``pslverr`` while the rate domain is in reset. During
``rst_n`` the lanes are clocked whatever ``LANE_EN`` holds (section 5).

9 Test
======

The block has 20 scan chains of muxed-D flops, four in the top and two in
each lane, on ``scan_in[19:0]`` and ``scan_out[19:0]``. With ``test_mode``
at 1 every root takes ``scan_clk`` and the reset synchronizers are bypassed,
so ``rst_n`` and ``presetn`` act directly. ``scan_en`` at 1 shifts. Each
chain inverts at every flop, and the scan shift simulation derives each
chain's polarity from its length. A chain that passes from the top's rate
root to its ``pclk`` branch does so through a lockup latch. The glitch-free
multiplexers' select synchronizers, the reset synchronizers and the
handshake synchronizers are not scanned. In functional use ``test_mode`` and
``scan_en`` are held at 0.

10 Timing constraints
=====================

10.1 Files and clocks
---------------------

Each level is timed in three modes on one layout: ``rate_a`` (main),
``rate_b`` and ``shift``. The committed constraints of the top are
``constraints/skeq.sdc``, which alone is the flow's SDC, and
``constraints/skeq_rate_a.sdc``, ``skeq_rate_b.sdc`` and ``skeq_shift.sdc``,
each read after it with the Tcl variable ``SIGNOFF_MODE`` set to the mode's
name. The lane's files have the same names with ``skeq_lane``. The committed
files take the port budgets' reference from a helper of the sign-off
installation, so the chip should read the self-contained SDC of each mode
that ``make handoff`` writes (section 14).

The clocks of the top are listed below. Every clock is created on its port in
every mode, so the synchronizers on both sides of each rate multiplexer stay
clocked.

============  ===========  ===================  ================
Clock         Period (ps)  Setup uncertainty    Hold uncertainty
============  ===========  ===================  ================
``clk_ra``    1000         30 ps, 40 in rate_b  8 ps
``clk_rb``    1333.34      40 ps                8 ps
``pclk``      10000        30 ps, 40 in rate_b  8 ps
``scan_clk``  10000        30 ps, 40 in rate_b  8 ps
============  ===========  ===================  ================

The derate is 5% early and late on every cell and net. The SRAM's delays are
derated by 10% each way, and its setup and hold requirements raised by 10%
(section 13). The lanes, read as Liberty views, take an early derate of
0.90, because a view's clock-to-output tables are late arrivals only.

10.2 Modes
----------

Case analysis picks the clock behind each multiplexer. The case analysis of
each mode at the top is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - Mode
     - Case analysis
     - Clocks reaching the data path
   * - ``rate_a``
     - ``u_root_top.u_gate_a/B`` 1 and ``u_root_top.u_gate_b/B`` 0, the
       selects of the root's test multiplexer and of ``u_pclk_mux`` 0,
       lane pins ``clk_rb`` and ``scan_clk`` 0, ``test_mode`` and
       ``scan_en`` 0
     - ``clk_ra``, ``pclk``
   * - ``rate_b``
     - ``u_root_top.u_gate_a/B`` 0 and ``u_root_top.u_gate_b/B`` 1, the
       selects of both test multiplexers 0, lane pins ``clk_ra`` and
       ``scan_clk`` 0, ``test_mode`` and ``scan_en`` 0
     - ``clk_rb``, ``pclk``
   * - ``shift``
     - the selects of both test multiplexers 1, lane pins ``clk_ra`` and
       ``clk_rb`` 0, ``rst_n`` and ``presetn`` 1, ``test_mode`` and
       ``scan_en`` free
     - ``scan_clk``

A test multiplexer's select is held at both of its pins
(``u_select_invert/A`` and ``u_combine/B2``). The lane clock pins are held
because a lane's view cannot show the lane's own case analysis. In
``shift``, ``test_mode`` and ``scan_en`` stay free, because OpenSTA passes
no edge through an ASAP7 clock gate whose test enable is held, and the
registers behind every gate would go untimed.

10.3 Port budgets
-----------------

The port budgets of the top are listed below as maximum delays in ps,
counted from the mean clock arrival at the registers of the clock named.
The minimum delay is 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - ``rate_a``
     - ``rate_b``
     - ``shift``
   * - ``adc_data``, ``adc_valid`` (in)
     - 450 on ``clk_ra``
     - 600 on ``clk_rb``
     - 5000 on ``scan_clk``
   * - ``out_data``, ``out_valid`` (out)
     - 400 on ``clk_ra``
     - 533 on ``clk_rb``
     - 5000 on ``scan_clk``
   * - APB inputs and outputs
     - 5000 on ``pclk``
     - 5000 on ``pclk``
     - 5000 on ``scan_clk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 500 on ``clk_ra``
     - 666.67 on ``clk_rb``
     - 5000 on ``scan_clk``
   * - ``rst_n``, ``presetn``
     - bounded (10.4)
     - bounded (10.4)
     - held at 1

A lane's timed ports take half the period on each side of the lane edge
(timing constraints, section 4.2).

10.4 Exceptions
---------------

No exception is a multicycle path. The exceptions of the top are listed
below, each with the reason that the SDC states above it. A bound is a
``set_max_delay -ignore_clock_latency``, and every bounded crossing is also
cut for hold. Two paths are cut inside one clock (``test_mode`` to
``out_valid`` and ``pready``, in ``shift`` and in the flow), and their proof
is the definition of the modes (timing constraints, section 5). The flow
entries serve placement and repair only and are not part of any sign-off
mode or delivered SDC.

.. list-table::
   :header-rows: 1
   :widths: 11 27 12 50

   * - Modes
     - Paths
     - Exception
     - Reason
   * - all
     - second stages of ``u_root_top.u_sync_a`` and ``u_sync_b`` to the
       other side's first stage
     - 500 ps
     - Each side's enable holds off the other side's request, so it crosses
       into the other rate clock, whose synchronizer resolves it. The bound
       keeps the hand-over within two falling edges of each side.
   * - all
     - every path to the first stages of ``u_root_top`` and to
       ``u_lane*/rate_sel``
     - 1000 ps
     - The select flop on ``pclk`` drives the synchronizers of all nine rate
       multiplexers at once, and the bound keeps their switch times alike.
       Each lane bounds its own part at 500 ps.
   * - all
     - ``pclk`` to ``clk_ra`` and ``clk_rb``, and back
     - 1000 ps
     - Every such path enters a two-stage synchronizer or leaves a register
       that its handshake holds stable and that is read two cycles of the
       reading clock after its synchronized strobe. The bound names clocks,
       because the flow replaces every flop by its scan flop after reading
       the SDC.
   * - all
     - ``rst_n`` and ``presetn`` to every clocked check, and to
       ``u_lane*/rst_n``
     - 1000 ps
     - The resets are asynchronous and each partition synchronizes their
       release at its root, so only their arrival is bounded. No reset
       reaches a root gate's enable except through a register on the gate's
       own clock (``root_enable``, ``lane_reset_window``).
   * - ``rate_a``, ``rate_b``
     - from ``scan_in*``, and to ``scan_out*``
     - 2000 ps
     - ``scan_en`` is 0, so no scan flop selects its scan input, and
       ``scan_out`` is read by nothing. A lane chain passes the top between a
       port and a lane pin, and both levels take half the period at the lane
       edge, so the paths are only bounded, by two rate A periods. The
       bound is set once the chains are stitched.
   * - ``shift``
     - ``test_mode`` to ``out_valid`` and ``pready``
     - false
     - ``test_mode`` is 1 throughout shift by the mode's definition and is
       left free only for the clock gates. Its paths through the reset
       synchronizers' bypass never carry an edge.
   * - ``shift``
     - ``clk_ra`` and ``clk_rb`` to ``scan_clk``
     - 1000 ps
     - The rate clocks still run the select synchronizers, and the top
       root's running sides reach the switch controller's synchronizers,
       which ``scan_clk`` clocks in this mode.
   * - flow
     - ``clk_ra``, ``clk_rb`` and ``scan_clk``, and ``pclk`` with
       ``scan_clk``
     - exclusive groups
     - Without case analysis all three clocks pass every root, while only
       one ever runs there. ``pclk`` and ``scan_clk`` meet only behind the
       ``pclk`` test multiplexer.
   * - flow
     - ``clk_ra`` and ``clk_rb`` at ``u_pclk_mux.u_combine/B1``
     - stopped
     - Only ``scan_clk`` ever passes that leg of the ``pclk`` test
       multiplexer.
   * - flow
     - ``scan_in*`` to ``pclk``, and ``pclk`` to ``scan_out*``
     - false
     - The scan ports carry rate budgets while a top chain may start or end
       on a ``pclk`` flop, and outside shift ``scan_en`` is 0. The paths are
       cut once the chains are stitched.
   * - flow
     - ``rst_n`` and ``presetn`` to ``out_valid`` and ``pready``
     - false
     - A reset drives both outputs low at once, without a clock, so the edge
       is asynchronous at the receiver.
   * - flow
     - ``clk_ra`` and ``clk_rb`` to and from ``scan_clk``
     - false
     - With ``test_mode`` free, a rate register that reaches a port through
       a reset bypass would be timed against ``scan_clk``'s budget under the
       reset bound, while the rate clocks never run with ``scan_clk``.
   * - flow
     - ``test_mode`` to every output
     - false
     - ``test_mode`` is static in every mode.

The flow also gives ``rst_n`` a zero input delay on ``clk_ra``, so that its
check of the constraints counts the lane view's checks behind its ``rst_n``
pin as constrained. The lane's exceptions are listed in section 5.1 of the
timing constraints.

10.5 Chip constraints
---------------------

The block's views hold its clock tree and its exceptions, so the chip's SDC
does not repeat them. At its own level the chip's SDC must add the items
below.

- Clocks. ``clk_ra`` and ``clk_rb`` are created at their PLL outputs,
  ``pclk`` at its source and ``scan_clk`` at the test clock source, each
  propagated to the four copies, and the four are declared asynchronous to
  each other. The Liberty views were written with zero source latency, so
  the chip's own tree is the only latency that the chip adds.
- Rate. Each copy's rate is set by its own ``RATE.SELECT`` over APB, so the
  chip has no rate select source to constrain and sets no case analysis for
  the rate. It picks the rate by the copy's views, ``skeq_rate_a_*.lib`` or
  ``skeq_rate_b_*.lib``. A chip mode in which copies run at different rates
  reads each copy's views of its own rate.
- Test controls. ``test_mode`` and ``scan_en`` are held at 0 in the
  functional modes. In shift the chip holds ``rst_n`` and ``presetn`` at 1
  and reads the ``skeq_shift_*.lib`` views.
- Resets. ``rst_n`` and ``presetn`` are asynchronous at the block and carry
  no input delay. The chip's SDC names the reset controller's output as
  their source, bounds the path to every copy's pin for setup and cuts it
  for hold. The block bounds its own part at 1000 ps from the pin. The
  minimum lengths of section 5 are kept by the reset controller.
- Port paths. The chip's path into ``adc_data`` and ``adc_valid`` may take
  at most 450 ps (A) and 600 ps (B), and its path from ``out_data`` and
  ``out_valid``, setup included, at most 400 ps (A) and 533 ps (B), each
  from the mean clock arrival at the block's port registers. The APB paths
  may take 5 ns each way.
- Uncertainty and derate. The chip applies its own. The block's Liberty
  views have the same limits as the lane's. Their clock-to-output tables are
  late arrivals, so the chip should derate the block's early cell delays by
  0.90 (as the block does for its lanes) or time the block from its netlist
  and SPEF. Every input pin of a view carries a 320 ps slew limit, because
  its input constraints were taken with an ideal edge.

11 Power
========

11.1 Bump sites
---------------

Each copy is fed by flip-chip bumps on M9 at sites in the block's own
coordinates, which the top's sign-off uses as its power sources (block
specification, section 7.3). The sites form a checkerboard at a pitch of
40 um with 16 um pads, as many columns and rows as fit with every pad
wholly inside the die. The rows are centred on the die. The columns are
centred and then moved to the nearest x = 0 (mod 8) um at which every pad
covers two whole M9 straps of each net. Site (i, j), counted from the south
west, is ``VDD`` where i + j is even and ``VSS`` where it is odd. Each site
feeds its own net at three points, 6 um apart, on each of its two straps.
On the hand-off outline that gives 16 sites a
rail. ``scripts/bump_sites.py`` prints the sites from the die outline.

11.2 Static IR drop
-------------------

The static drop limit is 3% of the supply per rail, counting 4 mW per
active SRAM. The drops of the two levels add, so the limit is shared out as
listed below, at the 0.70 V of sign-off's power corner (typical).

=====  =====  =====  ===================  ============================  ============================
Level  Share  Limit  Fed at               Measured ``VDD``              Measured ``VSS``
=====  =====  =====  ===================  ============================  ============================
lane   1%     7 mV   its M6 supply pins   2.57 mV (0.37%)               2.33 mV (0.33%)
top    2%     14 mV  the bump sites       9.76 mV (1.39%)               10.2 mV (1.46%)
total  3%     21 mV                       sum of the two                sum of the two
=====  =====  =====  ===================  ============================  ============================

The lane's figures come from the ``ir`` check of the lane's sign-off (run
lane-signoff-4, whose database the release keeps) and the top's from that
of the top's sign-off (run rebuild-4). Sign-off treats the bump sites as ideal
sources, so the drop in the bumps and the package is not part of the
block's 3% and is left to the chip.

11.3 Power at the workload
--------------------------

One copy draws 152.3 mW, an estimate since the SRAMs have a typical view
only, at the typical corner, lanes and SRAMs included, with the activity
of the testbench's workload run (run rebuild-4; 22.5 mW of it in the
SRAMs in top-signoff-3). The four copies draw four times that. The grid
was sized for a planning figure of 150 mW a copy, 32 mW of it from the
eight SRAMs (block specification, section 7.4), which is an estimate and
not a run's result.

12 Placement of the four copies
===============================

The notes below apply to each of the four copies.

- A copy sits with its ADC demultiplexer to the north and its equalizer to
  the south, over the lane columns that carry their buses (section 2).
- Clocks, resets, APB and test enter on the west edge, within the spine's
  height. Copies side by side need a channel at each west edge for these
  routes.
- The abstract covers every layer that the top occupies, signals up to M7
  and the grid on M8 and M9, with obstructions (section 14), so no chip
  route crosses a copy.
- A copy's bump sites (section 11.1) must fall on bumps of the chip with the
  same net. Where the chip's bumps form the same 40 um checkerboard, two
  copies are offset by 40a um in x and 40b um in y with a + b even.
- The views and the bump sites are those of the block in R0. A copy in
  another orientation moves its pin edges and its bump sites with it.

13 Estimates on the SRAM model
==============================

The kit gives ``fakeram_256x64`` a LEF and a Liberty at the typical corner
only (0.7 V, 25 C). Everything that rests on it is an estimate, as listed
below.

- SRAM timing at SS and FF in the top's sign-off and in the top's Liberty
  views at every corner, with the SRAM's delays derated by 10% each way and
  its setup and hold requirements raised by 10% to cover the missing
  corners. This covers the SRAM read path to the estimator's row buffer and
  hold at the SRAM inputs at FF.
- The SRAMs' share of the power at the workload (section 11.3).
- The GDS, in which the SRAM cells are empty. The real SRAM's layout must
  be merged by the chip, and DRC and LVS inside the macros are not checked.
- The rate-switch simulation, in which the SRAM model has no delays. The
  SRAMs are on no measured path there.

When a characterized SRAM replaces the model, the top's timing, power and
views must be run again.

14 Hand-off
===========

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final databases that ``make signoff`` builds, then runs the read-back
checks. It ends with ``PASS handoff: 12 read-back checks`` or fails. None of
the views is committed. The files are listed below, in ``skeq_lane/`` and
``skeq/`` under ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 9 20 25 46

   * - View
     - Lane
     - Top
     - Content
   * - GDS
     - ``skeq_lane.gds``
     - ``skeq.gds``
     - The final lane's GDS, the same file that the top merged. The final
       top with the eight lanes merged and the SRAM cells empty.
   * - LEF
     - ``skeq_lane.lef``
     - ``skeq.lef``
     - Abstract of the final database, every routing layer that the level
       occupies covered by one obstruction. Lane signal pins on M5 and
       supply pins on M6.
   * - Liberty
     - ``skeq_lane_ss.lib``, ``_tt``, ``_ff``
     - ``skeq_MODE_ss.lib``, ``_tt``, ``_ff`` for each of the three modes
     - One corner a session. The lane's views come from the lane's flow SDC
       and hold every mode, and are the views that the top was built and
       signed off against. The top's come from its SDC and the mode's, with
       propagated clocks and zero source latency.
   * - netlist
     - ``skeq_lane.v``
     - ``skeq.v``
     - Final Verilog with scan, the top's lanes as instances.
   * - SPEF
     - ``skeq_lane.spef``
     - ``skeq.spef``
     - The flow's extraction of the final database. The kit has one set of
       extraction rules and sign-off's extraction equals the flow's, so one
       file serves SS, TT and FF.
   * - SDC
     - ``skeq_lane_MODE.sdc``
     - ``skeq_MODE.sdc``
     - Each mode's constraints as read at SS, with each port budget's
       reference resolved and the units stated. It needs neither the
       committed files nor their helper.

Each Liberty view is written with its corner alone loaded, because with
several corners loaded the fast view takes the slow clock-to-output, which
hides hold misses at the level above. The timing model counts a port's
driving cell into every arc, so the views are written with
``set_driving_cell`` held aside, and the delivered SDC applies it again. The
typical sessions read the kit's typical Liberty, since neither flow loads
that corner. The lane's views for the top come from the lane's final
database only with ``LANE_VIEW_STAGE=6_final``, which ``make signoff`` sets.
At the default stage (``3_place``) ``make lane-views`` writes views of the
placed lane for continuous integration, which are not hand-off views.

The lane puts a BUFx2 on each of its ``lane_en``, ``rst_n`` and
``test_mode`` ports after global placement. These ports reach the
hand-instantiated root and reset cells, which the flow's port buffering
passes by, and the lane's arcs from these pins include that buffer.

The read-back checks are listed below. Each passes only with its verdict
line in its own log under ``build/handoff/logs``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Levels
     - Fails on
   * - lane views
     - lane
     - a lane view older than the lane's final database or newer than the
       top's, a view not written from ``6_final``, or a GDS that differs from
       the final lane's
   * - GDS (KLayout)
     - both
     - a top cell other than the macro, a die area shape other than the LEF
       outline, a shape outside it, a LEF pin not covered by a pin shape
       with its label, or a label that names no pin. In the top also a lane
       cell that is not the lane's own GDS
   * - LEF and Liberty (OpenROAD)
     - lane, top in each mode
     - on a wrapper whose ports come from the netlist, a port missing from
       the LEF or from a corner's view or with another direction, a macro
       not of class BLOCK, no supply pin or no obstruction. A path through
       the model at each corner must give a worst clock-to-output that falls
       from SS to TT to FF, over the same block inputs
   * - netlist, SPEF and SDC (OpenROAD)
     - both, each mode
     - a warning on reading the SPEF or the SDC, a driver with loads and no
       parasitics, or a worst setup or hold slack at SS more than 0.5 ps from
       the database's when the SDC was written

``make handoff-check-fails`` shows each check failing once on a broken copy
of a good view, for the fault put in. The nine broken views are lane views
from the placed database, a LEF pin removed, a Liberty port removed, the
slow view under the fast view's name, the GDS outline shifted by 1 um, a GDS
label removed, the lane not merged into the top's GDS, the setup
uncertainty removed from an SDC and a net removed from the SPEF. On the
databases of runs lane-signoff-4 and top-route-4, ``make handoff`` ended
"PASS handoff: 12 read-back checks" and ``make handoff-check-fails``
ended "PASS handoff-check-fails: 9 broken views failed their checks". On
the release databases (run rebuild-4, built by ``make signoff`` from a clean
clone) ``make handoff`` ended "PASS handoff: 12 read-back checks" and
``make handoff-check-fails`` "PASS handoff-check-fails: 9 broken views
failed their checks" again.

For flat timing of the hierarchy, read both netlists, link the top, and read
the lane SPEF once for each lane instance by its path. In the top the lanes
are ``u_lane[0]`` to ``u_lane[7]``, lanes 0 to 3 in R0 and lanes 4 to 7 in
MX.

15 Sign-off
===========

The hand-off is complete when both levels pass sign-off in every mode and
the latency and switch figures hold. ``make signoff`` builds both levels to
GDS, the lane first, and runs ``signoff`` on the lane, ``signoff`` on the
top and the project's own checks (four-state simulation, SLVT share,
partition geometry, via enclosure over each whole GDS, clock tree, flat
timing, scan shift and the rate-switch simulation of the routed
netlists). Each step runs whatever an earlier one
gave, so one run lists every miss, and the target fails if any step failed.

The verdicts on the hand-off databases are listed below.

=====  ================================  ================================
Level  Verdict                           Run
=====  ================================  ================================
lane   SIGNOFF PASS, ``--release``       rebuild-4
top    SIGNOFF PASS, ``--release``       rebuild-4
=====  ================================  ================================

The flat timing of the hierarchy found two faults on earlier databases
that the lane view hid from sign-off (design review DR29 and DR30): lane
input pins reached by edges up to 1.2 ns, and hold on lane outputs 6.6 ps
short of what the view showed. The flow now prevents both; on the release
databases flat timing finds no pin over its slew limit and at least
+8.7 ps of hold in every mode at FF.

The worst slacks of the top in each mode are listed below, setup at SS and
hold at FF, with sign-off's extraction (run rebuild-4).

======  ====================================  ====================================
Mode    Setup                                 Hold
======  ====================================  ====================================
rate_a  +12.2 ps                              +10.1 ps
rate_b  +127.1 ps                             +8.8 ps
shift   +342.2 ps                             +10.6 ps
======  ====================================  ====================================

The switch simulation record of the hand-off is *Rate switch in the routed
netlists*. It runs the switch from rate A to rate B and back under traffic,
and then from a switch requested in each phase of a hold and of a reset, on
the routed netlists of both levels with delays, at SS and FF. On the
netlists of the release (run switch-6) the last root ran the new clock
35.21 ns after the request at worst, against 85.3 ns, and the shortest
pulse at any root was 469 ps, against 450 ps.
