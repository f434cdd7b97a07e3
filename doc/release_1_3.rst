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

The top was laid out from synthesis to GDS with the mended RTL in run
``r13-b`` (commit c2a1986, 7 threads), against a lane built from the same
commit. The ECO stage ended with one hold miss at sign-off (-0.6 ps at FF,
``adc_valid`` to ``u_datapath.input_valid``) where its own reading was
+4.1 ps. The stage now repairs hold once more after its last round when
that round leaves a path under its hold margin (commit ed07376), and
``make top-eco-hold`` ran that round alone on ``r13-b``'s routed database
(20 hold cells) before fill and the final stage (record *Function fixes
of release 1.3*).

3 Results
=========

The figures of release 1.3's build are compared below with release 1.2's
(``r12-make-a``). The lane is release 1.2's, rebuilt from the same RTL and
flow with the same sign-off figures. Power and IR drop rest on the SRAM's
typical-only view and are estimates.

====================================  =============  ==============
Figure                                Release 1.2    Release 1.3
====================================  =============  ==============
top setup slack (rate_a, SS)          +19.9 ps       +40.0 ps
top hold slack (FF)                   +6.5 ps        +12.0 ps
lane setup / hold slack               +25.2 / +7.7   +25.2 / +7.7
hold cells in the top                 1,981          1,612
``power_mw`` at the workload          145.58         145.53
top standard-cell area, with spares   2,736.3 um2    2,706.6 um2
skew within a partition, SS, shift    85.5 ps        80.8 ps
skew within a partition, SS, rates    62.5 ps        80.0 ps
skew across partitions, SS            63.3 ps        79.7 ps
insertion, SS                         497.3 ps       500.8 ps
rate switch, A to B at SS             35.19 ns       25.20 ns
rate switch, shortest pulse           470 ps         468 ps
====================================  =============  ==============

The switch time counts from the edge that completes the ``RATE`` write,
which now comes one ``pclk`` cycle after the switch controller takes it,
so the same switch reads 10 ns shorter.

Every own check passes but the top's skew in ``shift`` at SS (section 4):
four-state runs of RTL and netlists, SLVT share (0.39% of the top's
cells), partition geometry, flat timing of the hierarchy in every mode and
corner (worst hold +8.4 ps at FF), scan shift (20 top chains, 2 lane
chains) and the rate-switch simulation with its reset sweeps (run
``switch-10``). ``make handoff`` was not run on this build.

4 Status
========

Both levels pass ``signoff run --release`` (lane 28 checks, top
30 checks). Release 1.3 is not declared signed off, for the items below.

- The own clock-tree check misses the top's skew in ``shift`` at SS by 0.8
  ps (80.8 ps against 80 ps, design review DR54 and DR60), listed in
  ``signoff/pending``. The rate modes read 80.0 ps at SS, at the limit.
  The ECO stage of commit a7e156e takes the SLVT flavor for its clock leaf
  buffers and for the lockup latch's branch (DR61); no build with it has
  finished.
- The build ran the ECO stage's hold round as a separate stage on its
  routed top. No clean clone of the mainline, whose ECO stage now runs
  that round in line, has run ``make signoff`` from start to end.
- The mutant ``acc_selected`` of the ``LANE_EN`` write decode (design
  review DR41) and the lanes' scan inputs (DR56) stand as in release 1.2.
