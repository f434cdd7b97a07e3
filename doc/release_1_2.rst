.. ===========================================================================
.. release_1_2.rst : release notes of Nouakchott-SKEQ 1.2
.. ===========================================================================

===============================
Nouakchott-SKEQ release 1.2
===============================

1 Release
=========

Release 1.2 is a new layout of both levels with release 1.1's function. It
recovers power and area and gives both levels spare cells for metal-only
changes. Ports, outlines, the placement of the partitions and macros, the
modes and every figure in the constraints are release 1.1's.

Release 1.1's LIMIT register now stands in the mainline RTL, with its
model, test cases and bench run (commit 7cd651c). Release 1.1 itself stays
an ECO on release 1.0 and rebuilds from its own commit (README, release
table). Release 1.2 is not yet signed off. Its status is given in section 5.

2 Targets
=========

The targets of the release are given below against release 1.1's figures
(run ``rebuild-6``).

=============================  ==================  =====================
Figure                         Release 1.1         Release 1.2 target
=============================  ==================  =====================
hold cells in the top          4,392               2,200 at most
``power_mw`` at the workload   152.3 mW            150 mW at most
top standard-cell area         2,930.3 um2         no more, spares aside
lane standard-cell area        2,149.1 um2         no more, spares aside
setup slack                    +6.4 ps             met, loss stated
hold slack                     +7.8 ps             met
=============================  ==================  =====================

The power figure is sign-off's, at the typical corner, on the locked
workload. It holds the top's cells, eight times the lane's own sign-off
power and the eight SRAMs (Liberty power and a fixed 4.0 mW each). The
SRAM figures rest on its typical-only model and are estimates.

3 Plan
======

3.1 Hold cells
--------------

Release 1.1's top carries 4,392 hold cells: 1,993 from repair after the
tree, 1,778 BUFx2 from the stock repair after global routing and 621 from
the ECO stage (record *Hold buffers of the release top*). The classes and
what this layout changes are given below.

=================  =====  ===================================  ===================================
Class              Cells  Cause                                Change in this layout
=================  =====  ===================================  ===================================
lane_output        1,623  The lane's clock-to-output arc,      Repair after global routing uses
                          taken 10% early, against the late    the kit's delay cells for hold
                          clock of the top's output            (FLW-0976), in place of 1,265
                          registers at FF. The global-route    BUFx2 of about 10 ps.
                          parasitics read these paths 24 ps
                          too low.
scan               1,121  Shift paths have no logic between    Delay cells after global routing
                          flops, and a chain crosses clock     (259 BUFx2). The chain order by
                          leaves.                              clock leaf is a later attempt.
sram_input         763    The SRAM view's hold time, taken     None.
                          10% up by the SDC (55 ps at FF).
adc_input          700    Zero minimum input delay against     Delay cells after global routing
                          the port registers' mean clock.      (160 BUFx2).
feed_register      145    Lane feed paths.                     Delay cells (69 BUFx2).
other              40                                          Delay cells (10 BUFx2).
=================  =====  ===================================  ===================================

Hold is repaired after the tree, after global routing and in the ECO stage,
in each with the kit's delay cells (HB*xp67, about 36 ps at FF for
HB4xp67) and the flow's margins (10 ps after the tree and after global
routing, 12 ps in the ECO). No margin, uncertainty, derate or I/O delay
changes.

A balance of the lanes against the top's registers at FF was planned and
dropped before the first build. On release 1.1's final database the two
means already agree within 5 ps at FF (279.2 and 274.8 ps, ``clk_ra``), so
the balance would not act on the lane_output class, and read with the
lane's fast view without its derate it would have put more buffers at the top's
root. The class is a matter of the output registers' own clock against the
lanes' derated arc. An earlier clock for them would in turn tighten their
write paths into the SRAMs (the sram_input class), so the two classes are
to be fixed together by the SRAMs' and the output registers' leaves, in a
later attempt.

3.2 Power
---------

The lane's tree carried 127 dummy loads (0.22 mW) and 150 leaf buffers of
ten sinks each, which together drew 1.443 mW of the lane's 9.643 mW (record
*Release 1.1 measured*). Release 1.2's lane tree has leaf clusters of up to
20 sinks within 50 um and no dummy loads, and the top's tree has no dummy
loads (279 loads, 0.42 mW in release 1.1). The lane's figures are compared
below by group, from sign-off's instance power table (``make -f
scripts/records.mk power-groups``).

====================  ===========  ===========
Lane group, mW        rebuild-6    r12-lane-b
====================  ===========  ===========
clock tree            1.443        0.797
registers             2.585        2.613
logic                 5.516        5.514
hold cells            0.099        0.062
power_mw              9.643        8.985
====================  ===========  ===========

The tree change alone, without the chain reorder, gave 8.971 mW
(``r12-lane-a``). The dummy loads drew 0.223 mW of the 0.672 mW saved, by
release 1.1's instance table; the rest is the smaller number of leaf
buffers and their wires. No separate run split the two. The registers'
group holds the eight spare flops, 0.008 mW in all with the spare gates.
The saving costs the lane 6 ps of setup slack (+25.2 ps against +31.1 ps),
which stays above the top's.

3.3 Spare cells
---------------

Both levels carry spare groups (specification, section 6.7): 27 groups on
the top's spine and 8 in each lane, placed after global placement, held
through every repair and checked on their grid after placement (CI, lane)
and on the final database (both levels).

4 Results
=========

Release 1.2's figures are those of ``r12-lane-b`` and ``r12-top-f``
(commit 306ccd5, signed off in a clone of e3b719b), which ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit a5c7324
(``r12-make-a``) repeated to the last digit, sign-off and own checks
alike (record *Layout runs of release 1.2*, section 4, and record
*Repeatability of the flow*).

Two later full builds found three faults in the flow, each fixed in the
mainline after the build showed its cause: the ECO stage applied no
dont-use list (design review DR55), and the top's own scan inputs had no
port buffer by design while the reorder by clock leaf dropped any buffer
ahead of a chain (DR56). ``r12-top-f`` passed sign-off's port check only
because hold cells and a wire buffer stood at those ports.
``r12-make-c`` is ``make signoff`` from a clean clone of the mainline with
those fixes (cloned at commit 8d89b5e and moved forward to 44086d0 before
its top began; the two differ in the top's scan script alone). Both levels
passed ``--release`` there (28 and 30 checks): top setup +20.8 ps, hold
+8.7 ps, ``power_mw`` 145.68, cell area 2,759.2 um2 (2,692.3 um2 without
spares), 2,195 hold cells (1,236 at the tree, 815 after global routing,
144 in the ECO stage). Its own checks pass, the rate switch among them
(35.20 ns at SS, shortest pulse 468 ps), but the top's skew in ``shift``
(116.0 ps at SS, section 4.3), so its ``make signoff`` ends failing.

4.1 Hold cells
--------------

The top's hold cells are given below by class and by the stage that added
them (``make -f scripts/records.mk hold-buffers``, FF, the flow's SDC and
extraction). Release 1.1's figures are those of its record.

==============  ===========  ======  ============  =====  =======
Class           Release 1.1  Tree    Global route  ECO    Total
==============  ===========  ======  ============  =====  =======
lane_output     1,623        355     518           2      875
adc_input       700          547     5             2      554
sram_input      763          180     1             28     209
scan            1,121        90      32            20     142
feed_register   145          58      44            35     137
other           40           28      13            20     61
output_port     0            0       0             3      3
all             4,392        1,258   613           110    1,981
==============  ===========  ======  ============  =====  =======

The lane's hold cells fell from 451 to 287 (input ports 396 to 281, scan
53 to 5). Each class's cause and what changed are listed below.

- lane_output: the top's root is no longer delayed for the rate clocks,
  and repair after global routing uses the kit's delay cells. The 518
  cells still added there come from the stage's estimate, which puts the
  double-spaced clock nets at 1.45 times their extracted capacitance and
  the output registers' clock late (record *Global-route parasitics of the
  release top*). A calibration of those nets is written and measured, not
  taken.
- sram_input: each SRAM is clocked from one level higher.
- scan: the chains are reordered by clock leaf after the tree (shift hops
  between leaves 2,435 to 384 in the top, 529 to 74 in a lane).
- adc_input: unchanged. The SDC's minimum input delay is zero at the
  port registers' mean clock, so every input bit takes about one delay
  cell however well the tree is balanced.

4.2 Power
---------

Sign-off's ``power_mw`` on the locked workload is compared below by group.
The basis is release 1.1's: Liberty power at the typical corner, each SRAM
counted by its Liberty power and the limits' fixed 4.0 mW, and each lane by
its own sign-off power.

=============================  ===========  ===========
Group, mW                      rebuild-6    r12-top-f
=============================  ===========  ===========
top clock tree                 3.929        3.416
top registers                  5.920        5.826
top logic                      9.445        9.379
top hold cells                 1.353        0.552
SRAMs, Liberty (estimate)      22.539       22.527
SRAMs, fixed 4.0 mW each       32.000       32.000
lanes, 8 x own power_mw        77.147       71.883
power_mw                       152.333      145.581
=============================  ===========  ===========

The 6.75 mW saved come from the lanes' trees (5.26 mW), the top's hold
cells (0.80 mW) and its tree without dummy loads (0.51 mW). The registers'
group holds the 27 spare flops. The SRAMs are counted twice by this basis,
by their Liberty power and by the limits' fixed 4.0 mW (22.5 mW, record
*Release 1.1 measured*); with either alone the block is under 125 mW.
The SRAM figures rest on its typical-only model and are estimates.

4.3 Area, timing and clocks
---------------------------

The remaining figures are compared below. Release 1.1's are those of
``rebuild-6``, and release 1.2's those of ``r12-lane-b`` and
``r12-top-f``, which ``r12-make-a`` repeated (sign-off and every own
check). Every own check passes but the top's skew in ``shift`` at SS.
``make handoff`` built and read back ``r12-top-f``'s views (12 read-back
checks).

====================================  =============  ==============
Figure                                Release 1.1    Release 1.2
====================================  =============  ==============
top setup slack (rate_a, SS)          +6.4 ps        +19.9 ps
top hold slack (FF)                   +7.8 ps        +6.5 ps
lane setup slack (rate_a, SS)         +31.1 ps       +25.2 ps
lane hold slack (FF)                  +9.4 ps        +7.7 ps
top standard-cell area, with spares   2,930.3 um2    2,736.3 um2
top spares                            none           66.9 um2
top standard-cell area, no spares     2,930.3 um2    2,669.4 um2
lane standard-cell area, with spares  2,149.1 um2    2,119.9 um2
lane spares                           none           19.8 um2
lane standard-cell area, no spares    2,149.1 um2    2,100.1 um2
top cells placed                      22,386         19,998
skew within a partition, SS           73.0 ps        85.5 ps (shift)
skew within a partition, FF           64.5 ps        77.6 ps (shift)
skew across partitions, SS            69.9 ps        63.3 ps
insertion, SS                         537.8 ps       497.3 ps
static IR drop, top (estimate)        1.46%          1.37%
rate switch, A to B at SS             35.22 ns       35.19 ns
rate switch, shortest pulse           469 ps         470 ps
====================================  =============  ==============

The top's skew in ``shift`` at SS misses the specification's 80 ps within
a partition: its registers span 390.3 to 475.8 ps, the latest in the
estimator's gated accumulator group. In the rate modes it is 62.5 ps at
SS and 70.5 ps at FF. In ``shift`` the ``pclk`` registers join the top's
tree through the ``pclk`` test multiplexer, and they set the early end:
the rate switch's acknowledge synchronizers come first at 390.3 ps, and
the ``pclk`` tree spans 77.5 ps by itself (390.3 to 467.8 ps, record
*Layout runs of release 1.2*, section 3.5). Delay cells that brought the
``pclk`` leg to the root tree's mean were withdrawn after ``r12-make-b``
read 102.6 ps. The mainline's clean build ``r12-make-c``, without them,
read 116.0 ps at SS and 87.2 ps at FF: in both builds the reset switch's
synchronizer on the ``pclk`` tree came last (486.5 ps in ``r12-make-c``,
396.4 ps in ``r12-make-a``), and why that leaf varies between builds is
not traced. The miss stands in ``signoff/pending`` (design review DR54).


5 Status
========

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
a5c7324 (``r12-make-a``) passes sign-off on both levels (28 and 30
checks) with the figures of section 4, the hold-cell and power targets are
met, and every own check passes but one. Release 1.2 is not declared
signed off, for the items below.

- The own clock-tree check misses the top's skew in ``shift`` at SS (85.5
  ps against 80 ps, section 4.3, design review DR54), listed in
  ``signoff/pending``. The ``pclk`` tree spans 77.5 ps by itself in
  ``shift``. The mainline's clean build ``r12-make-c`` reads 116.0 ps,
  its late end the reset switch's synchronizer, whose clock varies between
  builds untraced (DR54).
- The mainline's flow, with the fixes of design review DR55 and DR56,
  passes sign-off on both levels from a clean clone (``r12-make-c``), with
  2,195 hold cells against the target of 2,200 (815 after global routing
  against ``r12-top-f``'s 613; the excess was not traced in this build);
  its skew in ``shift`` reads 116.0 ps.
- The mutant ``acc_selected`` of the ``LANE_EN`` write decode changes
  ``prdata`` in test mode, and no run of the locked bench shows it (design
  review DR41, ``signoff/pending``).
- The lanes' scan inputs are buffered only by the hold cells that repair
  puts there (DR56).

Release 1.1 remains the signed-off release until these close.
