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
clean clone of commit 5ad91f0 (run ``r13-d``): both levels from RTL to
GDS, sign-off of both and the project's own checks, in one command. The
lane comes out equal to release 1.2's rebuild by md5. Two changes of the
top's ECO stage came in after the first layout of the mended top:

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
  ``r13-d`` reads 71.4 ps.

The runs are given in the record *Function fixes of release 1.3*.

3 Results
=========

The figures of release 1.3's build ``r13-d`` are compared below with
release 1.2's (``r12-make-a``) and with release 1.3's first layout
``r13-b``. The lane is release 1.2's, rebuilt from the same RTL and flow
with the same sign-off figures. Power and IR drop rest on the SRAM's
typical-only view and are estimates.

====================================  =============  ==============  ==============
Figure                                Release 1.2    r13-b           Release 1.3
====================================  =============  ==============  ==============
top setup slack (rate_a, SS)          +19.9 ps       +40.0 ps        +37.6 ps
top hold slack (FF)                   +6.5 ps        +12.0 ps        +4.9 ps
lane setup / hold slack               +25.2 / +7.7   +25.2 / +7.7    +25.2 / +7.7
hold cells in the top                 1,981          1,612           1,596
``power_mw`` at the workload          145.58         145.53          145.52
top standard-cell area, with spares   2,736.3 um2    2,706.6 um2     2,703.7 um2
skew within a partition, SS, shift    85.5 ps        80.8 ps         71.4 ps
skew within a partition, SS, rates    62.5 ps        80.0 ps         71.4 ps
skew across partitions, SS            63.3 ps        79.7 ps         76.5 ps
insertion, SS                         497.3 ps       500.8 ps        500.8 ps
rate switch, A to B at SS             35.19 ns       25.20 ns        25.20 ns
rate switch, shortest pulse           470 ps         468 ps          469 ps
====================================  =============  ==============  ==============

The switch time counts from the edge that completes the ``RATE`` write,
which now comes one ``pclk`` cycle after the switch controller takes it,
so the same switch reads 10 ns shorter.

Every own check passes on ``r13-d``: four-state runs of RTL and
netlists, SLVT share (0.44% of the top's cells), partition geometry, the
clock tree in every mode and corner, flat timing of the hierarchy in
every mode and corner (worst hold +4.9 ps at FF), scan shift (20 top
chains, 2 lane chains) and the rate-switch simulation with its reset
sweeps (run ``switch-11``). ``make handoff`` reads back its views.

4 Status
========

Release 1.3 (``r13-d``) passes ``signoff run --release`` on both levels
(lane 28 checks, top 30 checks) and every own check of its commit. The
items below stay listed.

- ``r13-d``'s top GDS breaks V7.M7.EN.1 at three V7 cuts on pdngen's
  channel-repair straps east of the east lanes (design review DR62), in
  windows that sign-off's DRC did not read. The flow removes those straps
  from commit 0d33c6a on, and the own check ``make own-via-enclosure``
  measures every via cut by the ten via enclosure rules of the drawn
  layers (DR63). No layout with that change has been finished, and
  ``r13-d``'s top GDS has not been measured by that check.

- The mutant ``acc_selected`` of the ``LANE_EN`` write decode (design
  review DR41, ``signoff/pending``) and the lanes' scan inputs (DR56)
  stand as in release 1.2.
- The top's skew depends on the build (DR54, DR60): ``r13-d`` reads 71.4
  ps, ``r13-b`` read 80.8 ps with the ECO stage before DR61's change. The
  top's hold slack at sign-off is +4.9 ps on ``adc_valid``, where the ECO
  stage read at least +12.0 ps, its worst hold.
- ``make top-eco`` on a saved detailed route did not repeat the routing
  of the session that built the route (record, section 5); ``make
  signoff`` does not use it.
