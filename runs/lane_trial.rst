.. ===========================================================================
.. lane_trial.rst : first lane run through the clock tree
.. ===========================================================================

=========================================
Lane trial run: synthesis to clock tree
=========================================

1 Run
=====

``make lane-place lane-cts`` from a clean build folder, 8 threads on cores
0 to 7, at the trial netlist commit. Timing is at the slow corner (SS, 0.63 V,
100 C) in the flow's mode, with placement parasitics, 30 ps setup and 8 ps
hold uncertainty and 5% derate. The flow's SDC was the committed one with the
port driving cell changed to ``BUFx4_ASAP7_75t_L``, because the flow did not
yet load the RVT Liberty that holds the specified driver.

2 Synthesis
===========

Four synthesis settings were compared on the unplaced netlist, LVT only, at
the slow corner. Booth multipliers with ABC's delay script gave the best slack
for about the same area, and were kept. The full-adder map of the platform was
left out, because its ripple chains cost 60 to 160 ps in the Horner steps.

The settings and their results are listed below.

==================  ======  =========  =======
Setting             Cells   Area um2   Slack
==================  ======  =========  =======
stock               31,243  3,974      -8 ps
``-noabc``          34,375  4,289      +60 ps
``-noabc -booth``   35,849  4,380      +55 ps
``-booth`` (kept)   35,912  4,339      +159 ps
==================  ======  =========  =======

Each Farrow unit is 4,401 to 4,470 cells (527 to 543 um2). The lane is 1.5
times the plan's 24,000 cells and 1.6 times its 2,700 um2, so the lane core at
62% is 107.62 x 72.47 um against the plan's 81 x 54 um. The cubic order is kept
(section 3 of the README lists it as open).

3 Placement and clock tree
==========================

Lines from the reports are listed below.

.. code-block:: text

   report_3_place.log   worst slack max 31.43
   report_4_cts.log     worst slack max 13.73
   report_4_cts.log     worst slack min 9.77
   check_floorplan.log  pass: utilization 60.6% (4485 of 7403 um2, 35011 cells)
   check_floorplan.log  pass: chain 0: scan_in[0] to scan_out[0] through 1261 flops
   check_floorplan.log  skeq_lane: floorplan and scan targets met

The worst path at placement is the third Horner multiply of one unit
(``mu_7`` to ``v1_mu_8``), 22 cells and 902 ps of arrival. The scan flop's
setup time (37 ps, against 8 ps for the plain flop) takes about 29 ps of
every such path. After the clock tree the lane has 36,235 cells, 340 clock
buffers and 617 hold cells, at 62.7% utilization. Hold repair uses the kit's
delay cells, which cut the hold cells from 1,370 to 617.

The figures before and after the clock tree are listed below.

===================  ===============  ================
Figure               After placement  After clock tree
===================  ===============  ================
Setup slack clk_ra   +31.4 ps         +13.7 ps
Hold slack (FF)      -8.5 ps          +9.8 ps
Cells                35,011           36,235
Utilization          60.6%            62.7%
===================  ===============  ================

The root chain and lane tree were measured against the insertion budget of
the block specification by ``scripts/clock_tree.tcl`` on this clock tree, at
SS in ``rate_a``. The root chain (rate multiplexer, test multiplexer and root
gate) reads 144.7 ps against its 130 ps budget, and the tree below the gate
about 190 ps against 230 ps, so the lane's part of the 600 ps insertion limit
holds with 335 ps in all.

A first route of this clock tree database (``lane-route-1``) reached global
route with no overflow on any layer (M2 44.4%, M3 32.2%, M4 5.5%, M5 2.1%
used; 163,679 um of wire). It was stopped after 50 minutes in the flow's
timing report after global route, which does not end on a design whose clock
is selected ahead of its reference pin.

The second attempt (``lane-route-2``) set ``SKIP_REPORT_METRICS = 1`` and
routed the same database in 16 minutes of detailed routing on 7 threads. Its
lines are listed below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 111345 um.
   Total number of vias = 343019.
   [INFO ANT-0002] Found 0 net violations.

Timing of the routed lane was not read: extraction and sign-off are the next
stage. The database came from a clock tree built while the flow's do-not-use
list briefly lacked the scan flops, so it is a routability trial and not the
database of record.

4 Not checked
=============

Routing, extraction and sign-off timing were not run. The clock tree figures
of ``scripts/clock_tree.tcl`` (335 ps insertion and 11 ps skew at SS in
``rate_a``) rest on placement parasitics and are estimates.
