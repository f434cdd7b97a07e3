.. ===========================================================================
.. integration.rst : notes for placing skeq in the chip
.. ===========================================================================

====================================
Nouakchott-SKEQ integration notes
====================================

1 Block
=======

``skeq`` is a hard macro of 466.56 x 233.28 um (block specification,
section 6.2) with eight hardened ``skeq_lane`` partitions and eight SRAMs
inside. The chip holds four copies, one per ADC, each between its ADC
demultiplexer and its dispersion equalizer. The copies share nothing but clocks, resets, test controls and
the APB bus. Register behaviour and the exact arithmetic are given in the
*Nouakchott-SKEQ interface specification*, and the floorplan, clocking and
power grid in the *Nouakchott-SKEQ block specification*.

2 Ports
=======

The ports are listed below by interface. Budgets count from the mean clock
arrival at the block's port registers, so the chip's clock tree must allow
for the block's own insertion delay of up to 600 ps. Sign-off assumes a
BUFx4 driver on every input and a load of 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 16 36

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
   * - APB3, ``psel`` to ``pslverr``
     - west
     - M4, M6
     - ``pclk``
     - 5 ns in and out
   * - ``clk_ra``, ``clk_rb``, ``scan_clk``, ``pclk``
     - west
     - M6
     - own
     - section 3
   * - ``rst_n``, ``presetn``
     - west
     - M4, M6
     - none
     - section 4
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - M4, M6
     - ``scan_clk`` in shift, else the rate clock
     - input and output delay of half the period

The ADC and output pins are grouped over the lane columns in the order that
section 6.5 of the block specification gives, so the ADC demultiplexer and
the equalizer are best placed north and south of the block. Sample k is
``adc_data[8k+7:8k]`` and ``out_data[10k+9:10k]``, and the output row lags
the input by eight samples (interface specification 3.1). The output is
valid 11 cycles after its row is registered at the input, and the first eight
samples of a row come from the history row, 12 cycles after they entered.

3 Clocks
========

``clk_ra`` (1.000 GHz) and ``clk_rb`` (750 MHz) come from separate PLL
outputs and are asynchronous to each other and to ``pclk`` (100 MHz) and
``scan_clk`` (100 MHz). The block selects one rate clock itself, so both
must be delivered to the block at all times. Both must run in particular
from a write of ``RATE.SELECT`` until ``STATUS`` shows the new rate, and
throughout ``rst_n``, because each root stops its old side and starts its
new side on falling edges of both clocks. ``pclk`` must run for every
register access, every rate switch and the release of ``rst_n``.
``scan_clk`` is used only in ``shift``.

Inside the block ``clk_ra``, ``clk_rb`` and ``scan_clk`` each run by a tree
of their own from the west pins to the eight lane clock pins and to the
top's own root, and each of the nine roots selects the clock of its
partition. A further tree below the top's root reaches the top's registers.
The trees are built as listed below. The trials behind each choice are given
in the record *Top clock tree*.

- The lanes' own insertion delay is left out of the balance, and no delay
  buffers are inserted. The lane clock pins and the top's root input are
  then reached at about the same time, and the identical root chains below
  them keep the nine partitions together.
- The top infers no clock gates, so all of its registers hang on the one
  tree below its root gate.
- The buffers that the tree builder puts between the top's test
  multiplexer and its root gate are removed after the tree is built. In the
  lane those two cells are joined directly, and the buffers made the top's
  chain 95 ps longer than the lanes'.
- The SRAM clock pins are taken off the root net before the tree is built,
  and each is hung on the nearest leaf net of the register tree after it, so
  that every SRAM is clocked with the registers around it.
- The trees use BUFx4, BUFx8 and BUFx12f, with a BUFx12f root buffer,
  segments 150 um apart and clusters of at most 30 sinks within 80 um.

The trial figures below are read at SS with placement parasitics and the 5%
late derate, each on one register path (record *Top clock tree*).

=========  ==================================================  ============  ============
Tree       Settings                                            Lane clk_ra   Top register
                                                               pin
=========  ==================================================  ============  ============
top-cts-1  the tree builder's defaults                         290 ps        893 ps
cts-d      no insertion delay, no delay buffers, clusters of   250 ps        595 ps
           30 within 80 um, BUFx12f 150 um apart
=========  ==================================================  ============  ============

The insertion and skew of record come from flat timing of the routed
netlists, which has not run yet. Until it has, the chip's clock tree should
allow for the full 600 ps limit.

4 Resets and power-up
=====================

``rst_n`` resets the rate domain of the top and lanes and the switch
controller, and must be held low for at least 60 ns. ``presetn`` resets the
APB interface and must be held low for at least 30 ns. Both are
asynchronous, and the block synchronizes their release. The power-up
sequence is as follows:

1. With ``clk_ra``, ``clk_rb`` and ``pclk`` running and ``test_mode`` and
   ``scan_en`` low, hold ``rst_n`` and ``presetn`` low for their minimum
   lengths, then release them.
2. Read ``STATUS`` until ``RATE_RESET`` is 0 and ``RATE_A`` is 1. The block
   runs at rate A with the hold set.
3. Write ``DELAY[0]`` to ``DELAY[7]`` (``CTRL.ADAPT`` is 0 after reset),
   ``STEP`` and, if needed, ``LANE_EN``.
4. Set the ADC demultiplexer and the equalizer to rate A.
5. Write ``RATE`` with ``SELECT`` 0 and ``HOLD`` 0. Valid rows leave the
   block about 12 cycles later.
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

5 Rate switch
=============

A switch from rate A to rate B takes these steps:

1. Write ``RATE`` with ``SELECT`` 1. The block sets the hold, stops valid
   output, abandons any estimator block and switches every root. The write
   ends with ``pslverr`` and no effect while a switch is in progress or the
   rate domain is in reset.
2. Read ``STATUS`` until ``SWITCHING`` is 0 and ``RATE_B`` is 1. The roots
   run the new clock within 85.3 ns of the write. Accesses to rate-domain
   registers during the switch wait until the new clock runs.
3. Switch the ADC demultiplexer and the equalizer to rate B.
4. Write ``RATE`` with ``SELECT`` 1 and ``HOLD`` 0. Valid rows leave the block
   about 12 cycles later.

The switch back is the same with ``SELECT`` 0. Note that the write that
clears the hold must repeat the current ``SELECT``, since a different value
starts another switch. Delays and ``ACC`` registers keep their values across
a switch. With ``CTRL.RUN`` set, a new estimator block starts once the hold
is cleared, and updates then follow every 4,352 cycles of the new rate clock.

6 Hold
======

``RATE.HOLD`` stops traffic through the block. While it is set the input
register ignores ``adc_valid``, ``out_valid`` is 0 and no estimator block
runs. It is set by ``rst_n`` and by every rate switch, and software may also
set it by writing ``RATE`` with ``HOLD`` 1 and the current ``SELECT``, for
example while the ADC is reconfigured. Only software clears it, and it must
do so only once the ADC demultiplexer and the equalizer run at the rate in
use, so that no row crosses between rate clocks with ``out_valid`` high.

7 Lane enables
==============

Bit p of ``LANE_EN`` enables the clock of lane p, and all eight are set after
``rst_n``. A cleared bit stops that lane's clock to save power while the
block is idle. While any bit is 0 and for 12 cycles after all are set again,
``out_valid`` is 0 and the estimator abandons its block, so a lane enable is
not a way to pass traffic with a lane bypassed.

8 Test
======

The block has 20 scan chains of muxed-D flops, four in the top and two in
each lane, on ``scan_in[19:0]`` and ``scan_out[19:0]``. With ``test_mode``
at 1 every root takes ``scan_clk`` and the reset synchronizers are bypassed,
so ``rst_n`` and ``presetn`` act directly. ``scan_en`` at 1 shifts. Each
chain inverts at every flop, and the scan shift simulation derives each
chain's polarity from its length. The glitch-free multiplexers' select
synchronizers and the reset synchronizers are not scanned. In functional use
``test_mode`` and ``scan_en`` are held at 0.

9 Hand-off
==========

The views below are built by the repository's Makefile from a clean
checkout. None is committed.

The lane's views are written by ``make lane-handoff
LANE_VIEW_STAGE=6_final`` from the final database of the lane, which is
signed off in all three modes at SS, TT and FF (run ``lane-signoff-3``,
record *Lane sign-off run*). They are listed below.

========  =====================================================================
View      Content
========  =====================================================================
LEF       abstract of the final lane, signal pins on M5 and supply pins on M6
Liberty   one file for each corner (slow, typical, fast), each written in a
          session of its own with that corner alone loaded, with the final
          lane's parasitics, from the lane SDC read without
          ``set_driving_cell``
GDS       the final lane's, copied
netlist   the final lane's Verilog with scan, copied
SPEF      the final lane's parasitics from the kit's extraction rules, copied
SDC       the flow's SDC as the final lane database holds it, copied
========  =====================================================================

The Liberty views are written one corner to a session because with several
corners loaded the fast view takes the slow clock-to-output, which hides hold
misses at the level above. The timing model counts a port's driving cell
into every arc, so the lane SDC is read with ``set_driving_cell`` turned off.
The lane's flow loads only the slow and fast corners, so the typical session
reads the kit's typical Liberty itself. The GDS, netlist, SPEF and SDC exist
only for a final database, and their rule stops with an error for any other
``LANE_VIEW_STAGE``. With the stage at its default (``3_place``), ``make
lane-views`` writes the LEF and Liberty of the placed lane, which the early
top check in continuous integration reads. Those are not hand-off views.

The lane puts a BUFx2 on each of its ``lane_en``, ``rst_n`` and
``test_mode`` ports after global placement. These ports reach the
hand-instantiated root and reset cells, which the flow's port buffering
passes by (record *Lane sign-off run*). The lane's Liberty arcs from these
pins therefore include that buffer.

``make top-final`` builds the top to GDS and writes its views, listed below.
It builds the lane's views first, and the top's GDS merges the routed lane's.

========  =====================================================================
View      Content
========  =====================================================================
GDS       the top with the eight lanes merged, the ``fakeram_256x64`` cells
          empty, since the kit gives that SRAM a LEF and a Liberty only
netlist   the final Verilog of the top, with scan, the lanes as instances
SPEF      the top's parasitics from the kit's extraction rules
SDC       the flow's SDC as the final top database holds it
========  =====================================================================

No target writes a LEF or Liberty of the top yet, so both are open. The
sign-off constraints of each level are the committed files
``constraints/skeq.sdc`` with ``constraints/skeq_rate_a.sdc``,
``constraints/skeq_rate_b.sdc`` or ``constraints/skeq_shift.sdc`` at the top,
and the ``skeq_lane`` files of the same names for a lane.

Lane views serve flat timing of the hierarchy. In the top the lanes are
``u_lane[0]`` to ``u_lane[7]``, lanes 0 to 3 in R0 and lanes 4 to 7 in MX.
For flat timing, read both final netlists, link the top, and read the lane
SPEF once for each lane instance by its path.

10 Power
========

Each copy of the block is fed at the bump sites of section 7.3 of the block
specification, in the block's own coordinates, with ``VDD`` and ``VSS`` on
alternate sites of a 40 um checkerboard. The block's power comes from the
top's sign-off power check, which has not run yet. Sign-off reads 20.0 mW
for one lane at the typical corner (run ``lane-signoff-3``, record *Lane
sign-off run*). Eight lanes at that figure come to 160 mW, more than the
planning estimate of 150 mW for the whole block (block specification,
section 7.4).

11 Sign-off
===========

``make signoff`` builds both levels to GDS and judges them. It runs
``make lane-final``, then ``make top-final`` with
``LANE_VIEW_STAGE=6_final``, which writes the lane's hand-off views before
the top's final stage. It then runs ``signoff`` on the lane, ``signoff`` on
the top and the project's own checks (four-state simulation, SLVT share,
partition geometry, clock tree, flat timing, scan shift and the rate-switch
simulation of the routed netlists). Each of these three steps runs whatever
an earlier one gave, so that one run lists every miss, and the target fails
if any step failed.

The lane has passed its part (SIGNOFF PASS, run ``lane-signoff-3``, record
*Lane sign-off run*). The top's sign-off, flat timing, the clock tree figures
and the rate-switch simulation of the routed netlists have not run yet, so
the switch simulation record for the hand-off is still open.
