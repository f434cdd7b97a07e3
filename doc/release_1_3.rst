.. ===========================================================================
.. release_1_3.rst : release notes of Nouakchott-SKEQ 1.3
.. ===========================================================================

===============================
Nouakchott-SKEQ release 1.3
===============================

1 Release
=========

Release 1.3 mends three faults of the top's ``pclk`` logic in
``skeq_apb`` and ``skeq_switch_ctrl`` and lays out the top again with
release 1.2's flow. The lane, its RTL and its flow are release 1.2's.
Ports, outlines, floorplan, modes and constraints are unchanged. The
faults and their mends are listed below (design review DR57 to DR59).

=====================================  ==========================================  ==============================
Fault                                  Mend                                        Test
=====================================  ==========================================  ==============================
A ``RATE`` write that changed HOLD     The write waits (``pready`` low) until      Top bench, ``hold_sequence``
within three ``pclk`` cycles of the    the last hold change is acknowledged, and   and ``hold_write_waits``
last change was lost once ``pclk``     its hold is sent one edge before it
stopped                                completes (interface, section 5.4)
``rst_n`` alone could hang the APB     The rate reset reaches the APB interface    Reset sweeps of the
port                                   from a ``pclk`` register                    rate-switch simulation
``presetn`` alone could freeze a rate  The switch controller takes a ``RATE``      Reset sweeps; top bench,
switch                                 write from a register of the APB            ``rate_write_reset``
                                       interface, and a write lost to ``rst_n``
                                       at that edge completes with PSLVERR
=====================================  ==========================================  ==============================

A ``RATE`` write now completes at the earliest in the access phase's
second cycle. A hold it writes takes effect at the input register by the
third rate-clock edge after the completing edge, within 4.0 ns at rate B,
with no further ``pclk`` edge (interface specification, sections 5.4 and
6.2).

2 Layout
========

Release 1.3 is built by ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 9415185 (run ``r13-g``, 14 threads a level on cores
0 to 14): both levels from RTL to GDS, sign-off of both and the project's
own checks, in one command. The lane's sign-off figures equal release
1.2's. Three changes of the top's flow came in after the first layout of
the mended top:

- A hold round follows the round of clock leaves and setup whenever that
  round leaves a path under the stage's hold margin (commit ed07376). The
  first layout, run ``r13-b``, ended with one hold miss at sign-off (-0.6
  ps at FF, ``adc_valid`` to ``u_datapath.input_valid``) where the stage
  read +4.1 ps, and ``make top-eco-hold`` ran that round alone on its
  routed top.
- Clock leaf buffers that the stage puts in series, and the clock branch
  of a lockup latch whose fall comes after the latest rise at its clock's
  registers, take the SLVT flavor (commits 94b7777 and a7e156e, design
  review DR61). ``r13-b`` read 80.8 ps of skew in ``shift`` at SS, its
  latest sinks that latch and registers behind a series leaf buffer;
  ``r13-g`` reads 76.8 ps.
- The grid step removes the channel-repair straps that pdngen lays on M7
  between the east lanes and the core's east edge, with their V6 and V7
  arrays (``flow/skeq/pdn_post.tcl``, commit 0d33c6a, design review
  DR62). Their end cuts broke V7.M7.EN.1 at three places of the top GDS
  of ``r13-d`` (commit 5ad91f0), which this release's layout replaces.

The runs are given in the record *Function fixes of release 1.3*.

3 Results
=========

The figures of release 1.3's build ``r13-g`` are compared below with
release 1.2's (``r12-make-a``) and with ``r13-d``, the earlier layout of
release 1.3 whose top GDS broke V7.M7.EN.1. The lane is release 1.2's,
rebuilt from the same RTL and flow with the same sign-off figures. Power
and IR drop rest on the SRAM's typical-only view and are estimates.

====================================  =============  ==============  ==============
Figure                                Release 1.2    r13-d           Release 1.3
====================================  =============  ==============  ==============
top setup slack (rate_a, SS)          +19.9 ps       +37.6 ps        +46.9 ps
top hold slack (FF)                   +6.5 ps        +4.9 ps         +3.3 ps
lane setup / hold slack               +25.2 / +7.7   +25.2 / +7.7    +25.2 / +7.7
hold cells in the top                 1,981          1,596           1,575
``power_mw`` at the workload          145.58         145.52          145.51
top standard-cell area, with spares   2,736.3 um2    2,703.7 um2     2,701.1 um2
skew within a partition, SS, shift    85.5 ps        71.4 ps         76.8 ps
skew within a partition, SS, rates    62.5 ps        71.4 ps         76.8 ps
skew across partitions, SS            63.3 ps        76.5 ps         79.4 ps
insertion, SS                         497.3 ps       500.8 ps        500.2 ps
cuts short of a via enclosure rule    not measured   not measured    0 of 7,597,061
rate switch, A to B at SS             35.19 ns       25.20 ns        not finished
rate switch, shortest pulse           470 ps         469 ps          not finished
====================================  =============  ==============  ==============

The switch time counts from the edge that completes the ``RATE`` write,
which now comes one ``pclk`` cycle after the switch controller takes it,
so the same switch reads 10 ns shorter.

The own checks of ``make signoff`` pass on ``r13-g``: four-state runs of RTL and
netlists, SLVT share (0.44% of the top's cells), partition geometry, via
enclosure by the ten rules on both GDS files, the clock tree in every
mode and corner, flat timing of the hierarchy in every mode and corner
(worst hold +3.2 ps at FF) and scan shift (20 top chains, 2 lane
chains). The rate-switch simulation with its reset sweeps had not
finished when these notes were written. ``make handoff`` reads back its
views.

4 Status
========

Release 1.3 (``r13-g``) passes ``signoff run --release`` on both levels
(lane 28 checks, top 30 checks) and every own check of its commit. The
items below stay listed.

- Sign-off's DRC reads 116 of the top's 578 windows, and the kit deck's
  via enclosure rules give no marker for a cut short on two connected
  sides (``tool:`` row ``via-enclosure``). The own check ``make
  own-via-enclosure`` stands in (DR63): on ``r13-g`` no cut of either
  GDS misses any of the ten via enclosure rules of the drawn layers
  (top 7,597,061 cuts, lane 569,225).

- The mutant ``acc_selected`` of the ``LANE_EN`` write decode (design
  review DR41, ``signoff/pending``) and the lanes' scan inputs (DR56)
  stand as in release 1.2.
- The top's skew depends on the build (DR54, DR60): ``r13-g`` reads 76.8
  ps and ``r13-d`` 71.4 ps, ``r13-b`` read 80.8 ps with the ECO stage
  before DR61's change. The top's hold slack at sign-off is +3.3 ps on
  ``adc_valid``, where the ECO stage read at least +12.0 ps, its worst
  hold.
- ``make top-eco`` on a saved detailed route did not repeat the routing
  of the session that built the route (record, section 5); ``make
  signoff`` does not use it.
