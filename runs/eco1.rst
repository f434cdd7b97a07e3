.. ===========================================================================
.. eco1.rst : the LIMIT ECO on release 1.0's routed top
.. ===========================================================================

=========================================
LIMIT ECO on the routed top (release 1.1)
=========================================

1 Runs
======

Release 1.1 adds the ``LIMIT`` register (interface specification, sections
4.5 and 6.2) to release 1.0 as a functional ECO on the routed top. The lane
is release 1.0's. The stage is ``make eco1-final``
(``flow/eco1/eco.tcl``), which starts from 1.0's ``6_final.odb``. The runs
``eco1-1`` to ``eco1-4`` were made on ``rebuild-4``'s databases in a
scratch work folder, 4 threads on cores 0 to 5 (``eco1-4``: 14 threads on
cores 0 to 13), while the clean build of section 6 ran beside them.
``eco1-5`` and ``rebuild-5``'s ECO are ``make eco1-final`` inside that
clean build, 14 threads on cores 0 to 13. ``eco1-6`` ran on ``rebuild-5``'s
top in a scratch folder (section 7), and the run of record is
``rebuild-6``'s ``make eco1-final`` (section 8).

==========  =====================================================  =======  ============================
Run         Change                                                 Cells    Result
==========  =====================================================  =======  ============================
eco1-1      patch placed and routed, all flops on one chain        265      103 slew misses routed
eco1-2      changed nets repaired at placement                     298      stopped for the review
eco1-3      review fixes (DR34 to DR39)                            310      593 violations, stopped
eco1-4      passes that free the violating nets                    310      593 violations, stopped
eco1-5      whole top routed again after the edits                 310      0 violations, stopped
eco1-6      start cells keep their sizes (rebuild-5's top)         313      0 violations, 0 moved
==========  =====================================================  =======  ============================

2 Method
========

Full fan-in cones of the changed registers would bring in 1,135 cells from
the patched RTL's netlist (cone count in the patched netlist, down to
registers, ports and clock-gate enables), against the goal of 400. The
change touches 58 register inputs and seven new flops: ``LIMIT[7:1]``,
``read_data[7:0]``, ``LANE_EN`` (whose write decode now leaves word 6
alone) and the APB's ``waiting``, ``ready``, ``pslverr`` and ``prdata``
(which word 6 no longer refuses). Each changed register's new next state
is written in ``eco/skeq-eco1/patch.sv`` as a function of signals that
release 1.0's database already carries: register outputs, the register's
1.0 next state at its D pin, the enables of the clock gates over
``read_data``, the accumulators and the APB's request, and some ports. The
patch module is synthesized on its own (262 cells) and its cells are
placed into the database. Sign-off's ``equiv`` proves the result against
the patched RTL's own synthesis, which is ``files.synth``.

The stage then:

- creates the seven ``LIMIT`` flops under the names of the patched
  netlist, as scan flops (SDFHx1) like the ``LANE_EN`` flops beside them;
- starts each new cell at the mean of the cells it connects to and
  legalizes with every start cell locked (a failure stops the stage);
- gives each new flop to the top's shortest chain, ahead of a flop whose
  chain predecessor is behind the same root gate, so that no lockup latch
  is needed (release 1.0 chains of 781, 782, 782 and 782 flops);
- hangs each new flop on the leaf net of the nearest register behind the
  top root's gate, at most two new flops a leaf;
- repairs slew and capacitance on the nets that touch a new cell only,
  every other net held, with twice the flow's margin on placement
  parasitics; a start cell that repair upsized gets its release 1.0
  master back and its new loads go behind a buffer of their own (section
  7);
- puts delay cells ahead of any changed endpoint under 12 ps of hold,
  counting the registers on the changed leaves;
- gives new global routes to the nets whose pins changed or that touch a
  new cell, then removes every wire and routes the top again in full on
  the global routes (section 4), extracts, and runs a second round when a
  changed net misses slew or capacitance or an endpoint misses the hold
  margin, stopping when an endpoint still misses;
- fills, and the flow's final report and GDS merge follow.

3 First runs
============

``eco1-1`` placed the first patch (260 cells) and routed it: 2,399
violations after the router's first pass, none after the fifth. The
extracted top then had 103 slew misses and one capacitance miss, all on
the patch's own nets. One AND gate drove the APB's word-6 select into 35
multiplexers::

   Pin                                   Limit   Slew  Slack
   eco1_patch_69/A2                      320.0  724.8 -404.8 (VIOLATED)

and nets that gained patch loads, such as a ``STEP`` flop's output, read
374 ps routed. Release 1.0's database read no miss in the same session.
The stage since repairs the changed nets before routing, with twice the
flow's slew margin, since placement parasitics read these nets low.

``eco1-2`` added that repair (25 buffers, 5 cells resized) and was stopped
when the review of the change (design review DR34 to DR39) found that the
patch selected ``LIMIT`` for words 4, 5 and 7 as well, put all seven flops
on one chain, and checked hold only on placement parasitics.

4 Routing only the changed nets
===============================

``eco1-3`` took the review's fixes: the word-6 decode, the flops spread
over the four chains (784, 784, 783 and 783 flops), hold on the extracted
route of the new endpoints and of every register on the changed leaves,
and legalization that stops rather than move a start cell. It added 310
cells (262 patch cells, 7 flops, 25 repair buffers, 16 delay cells) and
resized 5, and removed the wires of the 240 changed nets. The router's
first pass fell from 2,574 violations to 581 in one iteration, then
stopped on a pin of an unchanged net beside a new cell::

   [WARNING FLW-0965] ECO round 1: u_estimator.u_detector.added\[2\]\[15\]$_DFFE_PP_/SI
   had no access point, so the wire of _01008_ is removed and routing is run again.

Its second pass ended at 593 violations after 16 iterations, and the
release flow's routing step then removed all 23,859 wires to route the
top in full, which the run was stopped before.

``eco1-4`` used passes of its own that free the nets a pass's violations
name. Each pass ended at exactly 593 violations, of the same kinds::

   221 violation type: Lef58EolKeepOut
   149 violation type: Metal Spacing
   146 violation type: Short
    56 violation type: Lef58SpacingEndOfLine
    14 violation type: Lef58CutSpacingTable

most of them between a new cell or a new wire and an unchanged net's
wire, for example ``Short net:net4933 inst:u_regfile.limit\[2\]$_SDFF_PN0_``
on M2. Freeing the named nets did not change the result, and each pass
cost about 25 minutes, most of it in the router's first iteration over the
whole top. The stage therefore gives the changed nets their global routes
and then routes the whole top again on the global routes, as the release
flow's route stage did. This departs from rerouting only the changed
nets: every net of the top is rerouted, while placement, the clock tree's
cells and sinks, and the start cells stay as release 1.0 left them.

5 Routing the whole top
=======================

``eco1-5`` gave the 538 changed nets their global routes, removed all
23,309 wires and routed the top again. The router went from 11,706
violations after its first iteration to none after its seventh, in about
28 minutes. On the extracted route the session read::

   [INFO FLW-0960] ECO after the ECO route: 0 slew and 0 capacitance violations,
   worst setup 15.7 ps, worst hold 0.3 ps.
   [INFO FLW-0985] ECO endpoints, extracted: worst setup 41.1 ps, worst hold 11.1 ps,
   1 under the hold margin.

The session times ``shift`` and functional paths together. Its worst hold
on release 1.0's database, read the same way, is 1.0 ps, on the path from
``adc_data`` to ``u_datapath.input_row[399]`` under ``scan_clk``; which
path gives the 0.3 ps here was not read. One changed endpoint held by 11.1
ps, under the stage's 12 ps margin, and the second round that this
started stopped on ``EST-0104`` (repair on read parasitics). The stage
now reroutes again only for a slew or capacitance miss or an endpoint
under zero, reports endpoints under the margin, and estimates parasitics
before a second round's repair.

6 Run of rebuild-5
==================

``rebuild-5`` ran ``make signoff`` from a clean clone. On commit bd97bd1 it
built release 1.0's lane and top in 2 h 3 min. The lane's ``6_final.odb``
equals ``rebuild-4``'s by md5 (76b96a43...). The top's ``6_final.odb``
differs by md5 (4377a424... against 2e08e566...), while its
``5_2_route_drt.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.sdc``
are equal and its ``6_final.spef`` differs only in its ``*DATE`` line. On
commit 29295d9 the ECO stage then ran in 50 minutes, with the same figures
as ``eco1-5`` up to the route::

   [INFO FLW-0980] ECO: 262 patch cells, 7 LIMIT flops, 58 register inputs driven by the patch.
   [INFO FLW-0984] ECO endpoints after 16 delay cells: worst setup 60.1 ps, worst hold 12.9 ps, 0 under the hold margin.
   [INFO FLW-0987] ECO round 1: 314 cells added, resized or moved, 538 nets changed, all 23309 wires removed and routed again.
   [INFO FLW-0960] ECO after the ECO route: 0 slew and 0 capacitance violations, worst setup 6.3 ps, worst hold 0.1 ps.
   [WARNING FLW-0988] ECO: u_estimator.u_detector.row_buffer\[51\]\[5\]$_DFF_P_/SI holds by 11.1 ps, under the 12 ps margin.
   [INFO FLW-0986] ECO: 310 cells added.

The router needed seven iterations from 11,689 violations. ``signoff run
signoff/skeq-eco1.toml --record`` on the ECO'd top then gave the results
below; the three misses stand in ``signoff/pending``.

::

   FAIL  frozen       6 of 7 items passed, 118 s
           fail placement: 2 changes: u_estimator.delay_register[4][1]$_DFFE_PP_ (was 127.332 61.02 R0,
           is 127.278 61.83 MX), u_regfile.step[3]$_SDFFE_PN0P_ (was 123.174 94.5 R0, is 123.444 94.77 MX)
   PASS  equiv        6 of 6 items passed, 122 s
   FAIL  electrical   18 of 19 items passed, 489 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: paddr[2], paddr[5], paddr[6]
   PASS  slack        66 of 66 items passed, 491 s
   FAIL  gatesim      23 of 24 items passed, 1483 s
           fail final/test=test_mode,seed=7: fails from seed1, seed2, seed3, ones: BENCH FAIL 3 errors,
           after: ERROR 17890.000 ns: pslverr high with pready low
   PASS  drc          3 of 3 items passed, 2560 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail skeq_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_moved: 2 (at most 0)
           note: cells_resized = 4, with no bound
           note: nets_rerouted = 15368, with no bound
   figures: synth_cells=14327 cell_area_um2=2930.1 wire_length_um=4.6445e+05 power_mw=75.189
   setup_slack_ns=0.00628 hold_slack_ns=0.007801 timed_endpoints=30998
   SIGNOFF FAIL skeq-eco1 (not signed off): 25 passed; failed: gatesim, frozen, electrical, levels, goals

The whole output is ``runs/signoff/skeq-eco1-rebuild-5-record.txt``. The
``levels`` miss and the power figure come from running this configuration
beside the lane's own sign-off: neither run had ended when this one
started, so it found no lane run for the lane's GDS and read the lanes'
power from Liberty only (75.2 mW, against 152.3 mW with the lanes' own
9.64 mW each). ``make signoff`` now runs the lane's sign-off first. The
lane's ``signoff run --release`` on the same clone passed (28 checks,
``runs/signoff/skeq_lane-rebuild-5-release.txt``).

The moved flops were upsized by the repair of the changed nets and placed
afresh by legalization. Holding every start cell during that repair made
it stop (``RSZ-3006``, a buffer that it could not place before the loads
of a held cell), so that hold was taken out again, and a repair that
keeps the start cells' sizes and places is still to be written. The
three ports drive only a delay cell that release 1.0's hold repair gave
them, which the stage did not take for a port buffer; it does now (commit
981f1a4), and it has not been run again. The ``test_mode`` run of the
final netlist fails the bench's new check that ``pslverr`` is never high
while ``pready`` is low, from every start state, while the patched RTL's
netlist passes the same run and ``equiv`` passes with ``scan_en`` at 0.
Its cause was not found, and release 1.0's final netlist was not run
under the new check.

The own checks on the ECO'd top (``make own-checks-eco1``, run by ``make
signoff``) gave:

::

   PASS four_state skeq (rtl): no unknown control output after power-up, presetn, rst_n resets, 16198 samples
   PASS four_state skeq (netlist): no unknown control output after power-up, presetn, rst_n resets, 16198 samples
   PASS vt_share skeq: SLVT 108 of 22383 standard cells (0.48%), limit 25%
   PASS partition_geometry skeq: 14 channels, widest 9.97 um (u_lane[2] to u_lane[3]), narrowest 1.26 um
   PASS clock_tree skeq shift SS: worst skew within a partition 73.6 ps, across partitions 62.0 ps, insertion 473.5 ps
   PASS clock_tree skeq rate_b SS: worst skew within a partition 65.6 ps, across partitions 56.4 ps, insertion 539.8 ps
   PASS clock_tree skeq rate_a SS: worst skew within a partition 65.6 ps, across partitions 68.7 ps, insertion 527.4 ps
   PASS flat_timing skeq rate_a SS: setup WNS 6.3 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS flat_timing skeq rate_b FF: setup WNS 432.4 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS scan_shift skeq: 20 chains, 14086 scan flops, every scan_out equals its scan_in after the chain's length, 2624 cycles, 381 s

The FF clock-tree figures are 65.7 ps within a partition (``shift``), 62.5
ps across partitions and 357.9 ps of insertion. The rate-switch
simulation (``own-switch-simulation``) had not ended when these records
were written, so release 1.1 has no switch figure of its own.

7 Fixes after rebuild-5
=======================

Start cells kept in size and place
----------------------------------

The repair of the changed nets upsizes the start cell that drives one when
the new loads make it miss slew, and the larger cell is then legalized
elsewhere. Holding the start cells during that repair made it stop
(``RSZ-3006``), since it could then not buffer a net with start cells
among its loads. The stage now lets repair run, gives every start cell
that it resized its release 1.0 master back, moves the new loads on that
cell's outputs behind a ``BUFx2`` of their own placed at their mean, holds
the cell's nets, and repairs again; a start cell still resized after three
passes stops the stage.

``eco1-6`` ran the whole stage this way on ``rebuild-5``'s top in a
scratch work folder (commit d885236, 8 threads on cores 0 to 7, beside the
clean build of section 8, 60 minutes). Repair resized four start cells,
and each went back::

   [INFO FLW-0989] ECO: repair resized start cell u_estimator.delay_register\[4\]\[1\]$_DFFE_PP_ to SDFHx2_ASAP7_75t_L; it keeps SDFHx1_ASAP7_75t_L.
   [INFO FLW-0990] ECO: 4 new loads of _01094_ behind eco1_split_111199.
   [INFO FLW-0989] ECO: repair resized start cell u_regfile.step\[1\]$_SDFFE_PN0P_ to SDFHx2_ASAP7_75t_L; it keeps SDFHx1_ASAP7_75t_L.
   [INFO FLW-0990] ECO: 15 new loads of _01076_ behind eco1_split_211200.
   [INFO FLW-0989] ECO: repair resized start cell u_regfile.step\[3\]$_SDFFE_PN0P_ to SDFHx2_ASAP7_75t_L; it keeps SDFHx1_ASAP7_75t_L.
   [INFO FLW-0990] ECO: 8 new loads of _00907_ behind eco1_split_311201.
   [INFO FLW-0989] ECO: repair resized start cell hold7447 to BUFx2_ASAP7_75t_L; it keeps HB4xp67_ASAP7_75t_L.
   [INFO FLW-0990] ECO: 1 new loads of net7446 behind eco1_split_411202.

The second repair pass found nothing to do. The stage then read::

   [INFO FLW-0984] ECO endpoints after 16 delay cells: worst setup 60.1 ps, worst hold 12.9 ps, 0 under the hold margin.
   [INFO FLW-0960] ECO after the ECO route: 0 slew and 0 capacitance violations, worst setup 6.2 ps, worst hold -0.5 ps.
   [INFO FLW-0985] ECO endpoints, extracted: worst setup 31.7 ps, worst hold 11.5 ps, 1 under the hold margin.
   [INFO FLW-0986] ECO: 313 cells added.

A comparison of ``6_1_fill.odb`` with ``6_0_start.odb`` by instance name
(a scratch odb script) found all 25,141 start cells, none moved, turned or
resized. The -0.5 ps is the stage's session, which times ``shift`` and
functional paths together: a session on the same database and extraction
(``report_checks -path_delay min``) gives it as ``adc_data`` to
``u_datapath.input_row[399]`` clocked by ``scan_clk`` (the path of section
5), and 9.1 ps as the worst hold in ``clk_ra`` and ``clk_rb``. Sign-off's
``shift`` mode holds ``scan_en`` at 1, which does not time that ``D`` pin.

The pslverr check of the bench
------------------------------

The bench's check that ``pslverr`` is never high while ``pready`` is low
(added with the ``LIMIT`` tests) failed the final netlist's ``test_mode``
run at 17,890, 17,900 and 17,990 ns, from every start state. Probe
``pslverr-probe-1`` ran the same test and seed on the patched RTL with a
print at the edges of ``scan_en``: the test shifts the chains from 17,820
to 18,130 ns, with its output checks off, and the three failures fall
inside that shift. In a netlist the shift loads the APB's error register
from its chain, so ``pslverr`` follows the shifted data; the RTL has no
chain, and ``equiv`` compares with ``scan_en`` at 0, which is why both
passed. The test pulses ``rst_n`` and ``presetn`` after every shift before
its checks count again. The check now rests from a rise of ``scan_en`` to
the next fall of ``presetn`` (``eco/skeq-eco1/bench.patch``). In the same
probe the fixed bench passed ``rebuild-5``'s final netlist (``test_mode``,
seed 7, start states ``ones`` and one random) and still failed a copy of
the RTL whose error register is not cleared at the end of an access (the
``apb`` run, seed 5: 45 failures of the check).

8 Run of record
===============

``rebuild-6`` ran ``make signoff-build`` from a clean clone of commit
f83d7a5 into an empty build folder, 8 threads on cores 0 to 7 for the lane
and 7 on cores 8 to 14 for the top, as committed. While release 1.0 was
building, the clone was moved forward to commits d885236 and 83e54d6, which
change only the ECO stage, the bench patch, the sign-off flags of the make
files and records; no file that release 1.0's lane or top reads changed.
Release 1.0's lane and top took 3 h 25 min (04:58 to 08:23, with
``eco1-6`` and a lane sign-off beside them on cores 0 to 7). The lane's
``6_final.odb`` equals ``rebuild-4``'s by md5 (76b96a43...). The top's
``6_final.odb`` differs by md5 again (05369585..., against 2e08e566... in
``rebuild-4`` and 4377a424... in ``rebuild-5``), while its
``5_2_route_drt.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.sdc``
equal ``rebuild-5``'s, which equal ``rebuild-4``'s (section 6).

The ECO stage then ran on commit 83e54d6 in 36 minutes (08:25 to 09:01,
14 threads on cores 0 to 13), to the same figures as ``eco1-6`` up to the
route::

   [INFO FLW-0980] ECO: 262 patch cells, 7 LIMIT flops, 58 register inputs driven by the patch.
   [INFO FLW-0989] ECO: repair resized start cell u_estimator.delay_register\[4\]\[1\]$_DFFE_PP_ to SDFHx2_ASAP7_75t_L; it keeps SDFHx1_ASAP7_75t_L.
   [INFO FLW-0989] ECO: repair resized start cell u_regfile.step\[1\]$_SDFFE_PN0P_ to SDFHx2_ASAP7_75t_L; it keeps SDFHx1_ASAP7_75t_L.
   [INFO FLW-0989] ECO: repair resized start cell u_regfile.step\[3\]$_SDFFE_PN0P_ to SDFHx2_ASAP7_75t_L; it keeps SDFHx1_ASAP7_75t_L.
   [INFO FLW-0989] ECO: repair resized start cell hold7447 to BUFx2_ASAP7_75t_L; it keeps HB4xp67_ASAP7_75t_L.
   [INFO FLW-0984] ECO endpoints after 16 delay cells: worst setup 60.1 ps, worst hold 12.9 ps, 0 under the hold margin.
   [INFO FLW-0987] ECO round 1: 313 cells added, resized or moved, 541 nets changed, all 23309 wires removed and routed again.
   [INFO FLW-0960] ECO after the ECO route: 0 slew and 0 capacitance violations, worst setup 6.4 ps, worst hold -0.4 ps.
   [INFO FLW-0985] ECO endpoints, extracted: worst setup 38.9 ps, worst hold 11.0 ps, 1 under the hold margin.
   [INFO FLW-0986] ECO: 313 cells added.

The router went from 11,761 violations after its first iteration to none
after its seventh. The endpoint at 11.0 ps is
``u_estimator.u_detector.row_buffer[51][5]/SI``, under the stage's 12 ps
margin and above zero, so no second round ran (section 5). The ECO'd
``6_final.odb`` has md5 8238b9c4....

Sign-off and checks
-------------------

In the same clone the lane's ``signoff run signoff/skeq_lane.toml
--release`` passed (28 checks, ``runs/signoff/skeq_lane-rebuild-6-release.txt``)
while the top was still building. ``signoff run signoff/skeq-eco1.toml
--record`` then ran on the ECO'd top. It started while ``signoff/pending``
still held ``rebuild-5``'s five rows, and its only failures are those rows,
under which nothing fails any more (``remove the row``); every check under
them passes. Its figures went to ``runs/signoff.csv``::

   FAIL  frozen       7 of 8 items passed, 75 s
           fail pending/placement: nothing fails under the pending row skeq-eco1:frozen:placement: remove the row
   FAIL  electrical   19 of 20 items passed, 305 s
           fail pending/port_buffers: nothing fails under the pending row skeq-eco1:electrical:port_buffers: remove the row
   FAIL  gatesim      24 of 25 items passed, 981 s
           fail pending/final/test=test_mode,seed=7: nothing fails under the pending row ...: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/cells_moved: nothing fails under the pending row skeq-eco1:goals:cells_moved: remove the row
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 15320, with no bound
   figures: ... cell_area_um2=2930.3 wire_length_um=4.6439e+05 power_mw=152.33 period_ns=1
   setup_slack_ns=0.006377 hold_slack_ns=0.007795 timed_endpoints=30998 ...

Its ``frozen`` figures are 313 cells added, 0 resized, 0 moved and 0
removed. With the rows removed (the clone moved to commit 7a0acea), ``make signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` ran in the same clone: its build step found
every stage up to date, the lane's release sign-off passed again (28
checks, record check 15 of 15), and the ECO configuration's release
sign-off passed (``runs/signoff/skeq-eco1-rebuild-6-release.txt``)::

   PASS  frozen       7 of 7 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 233 s
   PASS  slack        66 of 66 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 15320, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS skeq-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of ``make signoff`` on the ECO'd top gave (parasitics from
the flow's SPEF of each level; endpoint counts left out here)::

   PASS four_state skeq (rtl): no unknown control output after power-up, presetn, rst_n resets, 16198 samples
   PASS four_state skeq (netlist): no unknown control output after power-up, presetn, rst_n resets, 16198 samples
   PASS vt_share skeq: SLVT 108 of 22386 standard cells (0.48%), limit 25%
   PASS partition_geometry skeq: 14 channels, widest 9.97 um (u_lane[2] to u_lane[3]), narrowest 1.26 um (u_lane[7] to spine), limit 10 um
   PASS clock_tree skeq rate_a SS: worst skew within a partition 65.6 ps, across partitions 69.9 ps, insertion 527.1 ps
   PASS clock_tree skeq rate_a FF: worst skew within a partition 55.4 ps, across partitions 52.1 ps, insertion 343.6 ps
   PASS clock_tree skeq rate_b SS: worst skew within a partition 65.6 ps, across partitions 58.2 ps, insertion 537.8 ps
   PASS clock_tree skeq rate_b FF: worst skew within a partition 55.4 ps, across partitions 60.3 ps, insertion 355.8 ps
   PASS clock_tree skeq shift SS: worst skew within a partition 73.0 ps, across partitions 62.9 ps, insertion 471.9 ps
   PASS clock_tree skeq shift FF: worst skew within a partition 64.5 ps, across partitions 58.0 ps, insertion 317.7 ps
   PASS flat_timing skeq rate_a SS: setup WNS 6.4 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS flat_timing skeq rate_a FF: setup WNS 264.8 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS flat_timing skeq rate_b SS: setup WNS 68.2 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS flat_timing skeq rate_b FF: setup WNS 432.6 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS flat_timing skeq shift SS: setup WNS 344.2 ps TNS 0.0 ps, hold WNS 10.5 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS flat_timing skeq shift FF: setup WNS 401.2 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, 0 pins over their slew limit
   PASS scan_shift skeq_lane: 2 chains, 1369 scan flops, every scan_out equals its scan_in after the chain's length, 2327 cycles, 20 s
   PASS scan_shift skeq: 20 chains, 14086 scan flops, every scan_out equals its scan_in after the chain's length, 2624 cycles, 404 s

The lane's own checks in the same run pass as in release 1.0. The rate
switch was simulated on the ECO'd top's and the lane's final netlists with
``make own-switch-simulation`` and the ECO's variables, in the same clone
beside the sign-off runs (``switch-7``, 30 minutes); the own checks of
``make signoff`` then ran the same simulation and printed the same two
lines, and ``make signoff`` ended with status 0 (09:08 to 10:07)::

   PASS switch_simulation SS: completion A_TO_B 35.22 ns, B_TO_A 34.45 ns (limit 85.3 ns), 27 phase scenarios, slowest 44.55 ns, shortest high 516.0 ps, shortest low 469.0 ps (limit 450 ps), 350142 SDF arcs applied
   PASS switch_simulation FF: completion A_TO_B 35.08 ns, B_TO_A 34.33 ns (limit 85.3 ns), 27 phase scenarios, slowest 44.42 ns, shortest high 508.0 ps, shortest low 485.0 ps (limit 450 ps), 350142 SDF arcs applied

``make handoff`` built release 1.1's views from the ECO'd database and read
them back (``PASS handoff: 12 read-back checks``), and ``make
eco1-picture`` drew ``runs/skeq_eco1.png`` (289 cells marked: patch cells,
delay cells, the buffers ahead of new loads and the ``LIMIT`` flops; the
24 repair buffers carry the flow's names). ``make -f scripts/records.mk
clock-gating`` on the ECO'd database, with the record run's activity,
gave::

     flops: 3192 in skeq (latches 1), 633 behind the 13 group gates (19.8%)
     power, all cells:          43.19 mW gated, 44.32 mW with every group gate open
     power, top standard cells: 20.65 mW gated, 21.78 mW with every group gate open
   RESULT clock_gating skeq: 13 group gates and 1 root gate(s), 633 of 3192 flops behind the group gates, saving 1.13 mW (2.5%) of all cells, 1.13 mW (5.2%) of the top's standard cells (estimate)
