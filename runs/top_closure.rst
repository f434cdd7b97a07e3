.. ===========================================================================
.. top_closure.rst : the top's closure runs on the frozen RTL
.. ===========================================================================

=============================
Top closure on the frozen RTL
=============================

1 Runs
======

The top was taken again from synthesis to GDS with
``make top-final LANE_VIEW_STAGE=6_final TOP_CPUS=0-7 TOP_CORES=8`` against
the views of the signed-off lane (``lane-signoff-4``), after one RTL change
and changes to the clock tree and the ECO stage. The lane was rebuilt from
a clean clone of the repository with ``make lane-final`` at 8 threads: its
synthesized netlist, placed, clock-tree and routed databases and its final
netlist are bit-identical to those of ``lane-signoff-4`` (md5 of
``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb`` and
``6_final.v``), and its ECO stage found nothing to repair:

.. code-block:: text

   [INFO FLW-0960] ECO before: 0 slew and 0 capacitance violations, worst
     setup 31.1 ps, worst hold 8.7 ps.
   [INFO FLW-0961] ECO: nothing to repair.

2 RTL: lane valid after reset
=============================

The four-state run of the routed ``top-route-4`` netlists found each lane's
``out_valid`` unknown from 60.0 to 63.5 ns after power-up. With the lane
gates open alone while the rate domain is in reset (``lane_reset_window``
no longer ANDed with the top's gate), the synthesized netlist still failed:

.. code-block:: text

   FAIL four_state skeq (netlist): 160 misses in 16198 samples, 8 signals
     and phases: power-up: u_lane[0] out_valid unknown in 20 samples, 68.6
     to 70.5 ns

A lane leaves reset two of its own edges after ``rst_n`` releases; the feed
valid register takes its reset value at the first root edge after the
top's gate opens, two edges later, so each lane shifted in two unknown
valids. The lanes now take the feed valid ANDed with the rate domain's
synchronized reset (design review DR28). The RTL four-state run, the
synthesized netlist's four-state run and the top's bench with its
coverage and mutants pass on the changed RTL:

.. code-block:: text

   PASS four_state skeq (netlist): no unknown control output after
     power-up, presetn, rst_n resets, 16198 samples
   SIGNOFF PARTIAL skeq (not signed off): 5 passed

3 Clock tree
============

``top-route-4`` missed the top's skew budget by 0.7 ps in ``rate_a`` and
``rate_b`` (80.7 ps at SS), its latest registers being the 33 read-data
registers behind one clock gate, 20 ps later than any free register. The
tree's branch balance chose one upper net by a fixed guess of a buffer's
delay and could only add one buffer; a branch hung on the net above its
leaf was often 20 to 30 ps late, and the ``pclk`` branch and its gate
further still. In shift a lockup latch, which acts on the falling edge, was
the latest sink, 34 ps after its gate's registers:

.. code-block:: text

   miss: top skew 80.7 ps over 3089 sinks (428.9 to 509.6 ps, latest
     u_regfile.read_data[7]$_DFFE_PP_/CLK), limit 80 ps
   miss: top skew 128.7 ps over 3194 sinks (374.1 to 502.8 ps, latest
     scan_lockup_0_0/CLK), limit 80 ps

``flow/skeq/clock_post.tcl`` now settles each branch by measured arrivals:
the nearest upper net that the measured step predicts not to be late, then
one net higher while the branch's registers (those behind inner gates
included) are late by more than 8 ps, then delay buffers while they are
early. A second pass retunes each chain against the free registers' mean
as the first pass left it. Each lockup latch is moved up its own gated tree
by the same rule, on its falling-edge arrival. At the clock tree stage
(placement parasitics) the gated branches' offsets from the free registers'
mean were:

==========  =====================================  ===================  ============
Run         Balance                                Branch offsets       Hold buffers
==========  =====================================  ===================  ============
top-cts-9   one net by a guessed step              -22.8 to +27.7 ps    1,975
top-cts-10  measured, delay buffers at the root    -15.4 to +7.6 ps     1,894
top-cts-11  measured, delay buffers at the branch  -19.3 to +5.2 ps     1,887
==========  =====================================  ===================  ============

Offsets are those of the log's last report (FLW-0998) for the root's
branches; the ``pclk`` branch's inner gate lies +17.8 ps from the ``pclk``
registers' mean in both new trees, since it already hangs on the ``pclk``
mux output, and the lockup latch +15.1 ps from the root's mean (it was the
latest sink, 34 ps after its gate's registers, in ``top-route-4``). A
buffer of the chain moves a branch by about 20 to 30 ps, so the second pass
leaves branches up to 19 ps off the mean. Hold buffers are those of the
flow's repair after the tree.

In ``top-cts-10`` the chains' delay buffers stood beside the root gate.
``top-route-5``, routed on that tree, stopped in its ECO stage: the
extraction before repair read -157.8 ps of hold at FF, all of it in shift,
where the ``scan_clk`` wire from the tree to the top's test mux had been
routed at 63.9 fF against 27.3 fF in ``top-route-4``:

.. code-block:: text

   63.9   14.6   20.6  110.3 ^ clkbuf_1_1__f_scan_clk/Y (BUFx12f_ASAP7_75t_L)
         446.4  148.7  259.0 ^ u_root_top.u_test_mux.u_combine/B1 (AO22x2_ASAP7_75t_SL)

Hold repair added 3,141 buffers, and the incremental global route after it
had not ended after 35 minutes; the run was stopped. In ``top-cts-11`` the
delay buffers stood beside the branch pins, and only each chain's first
buffer beside the upper net's driver. Its global route still read hold
far worse than that of ``top-route-4`` (-40.9 ps over 724 endpoints):

.. code-block:: text

   [INFO RSZ-0046] Found 1456 endpoints with hold violations.
        0 |  ... | -183.709 | -44216.203 | u_switch.u_ack_sync[8].data_out$_DFF_P_/D

The two synchronizer stages sit 49 um apart on two leaves of the ``pclk``
tree in this tree and in that of ``top-route-4`` alike, and their leaf
wires differ by about 26 um, far too little for 180 ps. The global route's
clock wiring was not read, so the cause was not traced; a clock net
detoured near the root, where the moved branches' buffers start, as in
``top-cts-10``, is the likely one. The run was stopped in its repair. The branch balance of
``top-route-4`` (one upper net, one buffer) was restored for the run of
record below, and its skew figure stands as the best of the three trees.

4 ECO stage in two rounds
=========================

In ``top-route-4`` the ECO stage read 3 slew misses before its route and 16
after it, 7 of them on ``wire`` repeaters that its own repair had added:
the repair times new nets from their pins' loads only, so a repeater's own
wire is first seen in the next extraction. The stage now runs a second
round on the extraction of the first round's route, which repairs slew and
capacitance only (and hold, if that repair takes it below zero), and routes
again. The top's margins are 12 ps of hold, for the 4 ps by which sign-off
read hold worse than the stage did in ``top-route-4``, and 10 ps of setup,
since flat timing of that top read a feed path into a lane at -2.7 ps
where sign-off with the lane views passed. The lane's stage is unchanged
in effect: it repairs nothing when nothing misses (section 1).

5 Run of record
===============

``top-cts-12`` is the tree of ``top-route-4`` (restored balance) on the
changed RTL. The flow's stages read:

.. code-block:: text

   4_1_cts   [INFO RSZ-0032] Inserted 1854 hold buffers.   worst slack max 29.54, min -1.10
   5_1_grt   [INFO RSZ-0046] Found 1197 endpoints with hold violations.  (-80.028 ps)
             [INFO RSZ-0032] Inserted 1394 hold buffers.
   5_2_route [INFO DRT-0199]   Number of violations = 0.
             [INFO FLW-0960] ECO before: 21 slew and 1 capacitance violations,
               worst setup -53.6 ps, worst hold -21.6 ps.
             [INFO RSZ-0032] Inserted 709 hold buffers.
             [INFO FLW-0962] ECO round 1: 2314 cells added, resized or moved, 23662 wires removed.
             [INFO FLW-0960] ECO after round 1: 19 slew and 0 capacitance violations,
               worst setup -46.2 ps, worst hold 6.8 ps.
             [INFO FLW-0962] ECO round 2: 59 cells added, resized or moved, 24383 wires removed.

The setup figures of the stage are the flow-only path from a ``scan_in``
port to a lane's ``scan_in`` pin on ``scan_clk``'s port budget, which the
sign-off modes bound by ``set_max_delay`` instead (run table). The hold
repair at global route added 1,394 buffers against 104 in ``top-route-4``
(which read -40.9 ps there), and the extraction after detailed routing
read -21.6 ps against -5.0 ps; the cause of the larger global-route reading
on the same tree was not traced.

6 Sign-off and own checks of the run of record
==============================================

``signoff run signoff/skeq.toml --record -j 7`` on ``top-route-7``
(``top-signoff-4``):

.. code-block:: text

   SIGNOFF FAIL skeq (not signed off): 23 passed; failed: routing, lvs,
     clocks; open: drc, slack, electrical; not applicable: frozen, antenna,
     rebuilt, faults, record
   fail pending/*: nothing fails under the pending row skeq:routing: remove the row
   fail pending/*: nothing fails under the pending row skeq:lvs: remove the row
   fail setup/rate_a/SS: -0.08089 ns (at least 0), u_datapath.out_data[203]$_DFF_P_/QN
     to u_estimator.u_detector.row_buffer[32][2]$_DFF_P_/D; 2 of 8571 endpoints miss
   fail slew/rate_a/SS: 15 pins over; worst _20121_/A2 0.585 ns (at most 0.32)
   fail slew/rate_a/TT: 77.649 ps (at most 60), u_switch.u_ack_sync[16].stage1$_DFF_P_/CLK; 45 of 3186 pins over
   fail port_skew/rate_a/SS/clk_ra: 0.059691 ns (at most 0.05); 59 of 1168 port registers over
   fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (328.59, 57.09)

Routing and LVS now pass: they failed only on their stale pending rows,
which are removed, so the written copy that the ECO stage extracts keeps
the router's patch wires. Hold passes at every corner (worst +0.5 ps at
FF in ``rate_b``). The own checks on the same netlists:

======================  ==============================================================
Check                   Result
======================  ==============================================================
four-state, netlists    PASS at both levels (the lanes' ``out_valid`` is known
                        throughout)
scan shift              PASS, 2 lane and 20 top chains, 14,079 top scan flops
SLVT share              PASS, lane 0.23%, top 0.47%
partition geometry      PASS, lane 63.88%, widest channel 9.97 um
rate switch             PASS at SS and FF (record *Rate switch in the routed netlists*)
flat timing             FAIL: ``rate_a`` SS setup -80.9 ps; hold at FF -1.9 ps
                        (``rate_a``) and -12.9 ps (``rate_b``)
clock tree              FAIL: the top's registers spread 115.6 ps at SS, insertion
                        601.6 and 627.1 ps, 113.4 ps across levels in shift
======================  ==============================================================

Against ``top-route-4`` the route of record is clean (routing, DRC but one
marker, LVS), passes hold, four-state and the rate switch, and its tree is
worse: the top's registers were at 429 to 510 ps in ``rate_a`` at SS and
are now at 486 to 602 ps, and the new setup miss, the clock pin slew and
the port-register spread appeared with it. The ECO stage destroyed every
signal and clock wire before each of its two routes; section 7 shows that
the clock misses came from detailed routing itself and the setup miss from
the stage's slew repair.

One control mutant survives at the top (95% caught, 85% required): the
lane reset synchronizer's ``synced_n`` held at 1 in its ``test_mode`` mux
(``rtl/skeq_reset_sync.sv``, lane 3's copy). A probe of the top's ports in
all 12 bench runs, and in reset sequences written to expose it (traffic
with the rate clocks stopped through a 60 ns ``rst_n``, with ``LANE_EN``
at 0xF7, at rate B, power-up from all-ones and random states, ``rst_n``
while ``test_mode`` falls), found the mutant's port traces identical to
the design's. The top masks a lane's own reset: the lane gates are open
while the rate domain is in reset, the lanes' ``in_valid`` is ANDed with
the top's synchronized reset, and ``out_valid`` is held low 12 cycles
after reset, longer than the 7-stage lane pipeline. The lane's own bench
catches the same fault (its mutant 90, ``test=reset``). The probe was
not kept; the survivor stays listed.

7 ECO stage that keeps unchanged wires
======================================

Two causes were found in ``top-route-7``. Its setup miss ran through a
``wire`` repeater of the ECO stage built from a delay cell
(``wire10976``, HB1xp67, 181 ps at 365 ps of slew), because the stage
freed the HB cells for hold repair before its slew repair: eight such
repeaters were in the netlist. And the stage destroyed every wire, the
clock nets' included, before each of its routes. The stage now frees the
delay cells for hold repair alone, locks every cell that repair leaves in
place while the new ones are legalized, and removes the wires of only the
nets whose pins changed or whose cells were added, resized or moved. Two
router traps of this kind of route are handled in the stage: a pin of an
untouched net that loses its access points beside a new cell (DRT-1231,
seen on ``row_buffer[22][2]``'s scan enable in a trial on ``top-route-7``)
and shorts between a new route and a kept wire (129 violations that the
router left in the same trial); in both, the named nets lose their wires
and the route is run again.

``top-route-8`` is the route stage of ``top-route-7`` run again from its
global route with this stage; its detailed route is identical up to the
stage (same reading before repair):

.. code-block:: text

   [INFO FLW-0960] ECO before: 21 slew and 1 capacitance violations, worst setup -53.6 ps, worst hold -21.6 ps.
   [INFO FLW-0962] ECO round 1: 790 cells added, resized or moved, 838 wires removed (0 of clock nets).
   [INFO FLW-0960] ECO after round 1: 25 slew and 0 capacitance violations, worst setup -64.8 ps, worst hold 6.2 ps.
   [INFO FLW-0962] ECO round 2: 19 cells added, resized or moved, 33 wires removed (0 of clock nets).
   [INFO FLW-0960] ECO after round 2: 9 slew and 0 capacitance violations, worst setup -64.7 ps, worst hold 6.2 ps.

Its sign-off run ``top-signoff-5`` passed setup (+23.5 ps) and hold
(+2.4 ps at FF), so the setup miss of ``top-route-7`` is gone. The nine
slew misses were the nets that missed before the stage, which its repair
did not touch: repair sizes repeaters by the Steiner tree of a net's pins,
and a net such as ``u_estimator.captured_row[53]``, whose OA21x2 reaches a
load 60 um away at 589 ps, looks short to it. Each net that still misses
on the extracted parasitics after repair now gets a BUFx12f halfway
between its driver and its loads (``top-eco-9``, the stage restarted on
the detailed route of ``top-route-8``: five nets in round 1, none left
after round 2; ``top-signoff-6`` passes the electrical check).

8 Clock misses of the routed tree
=================================

The clock pin slew and the port-register spread stayed with the tree
untouched (``top-signoff-5``: 97.8 ps at TT, 60.2 ps), so detailed routing
made them, not the old ECO stage. Two causes were traced on the extracted
route:

- The registers over the slew limit are ``pclk`` registers that sit far
  out on their leaf nets (the switch's acknowledge synchronizers beside
  each root, the APB read data) and a few registers at the far ends of
  ``root_clk`` leaves.
- The 59 port registers over the spread hang below one level-3 net of the
  ``root_clk`` tree, ``clknet_3_1_0_root_clk``. Global route gave it 87
  guide boxes, mostly on M4, and a detour to y = 99.2 um (38 boxes in
  ``top-route-4``); extracted, it is 30.1 fF and 3.58 kOhm against
  12.2 fF and 1.58 kOhm. Its four level-5 buffers see 110 to 182 ps of
  slew (41 to 48 ps in ``top-route-4``) and their registers come 50 to
  66 ps after the port registers' mean.

The stage repairs both before its data repairs. Registers whose clock pin
exceeds 50 ps at SS get a BUFx12f of their own at their centroid on their
leaf net (9 leaf buffers, 9 clock nets routed again), and each clock buffer
whose registers are at least three quarters later than the mean of their
tree by more than 30 ps takes the SLVT flavor of its cell, which shares
its layout, so no wire changes (33 buffers: ``clkbuf_3_1_0_root_clk``, its
three late level-5 buffers and their leaves). Timed on the extraction of
``top-route-8``, the flavor swap alone took the port registers from -27.7
to +65.7 ps about their mean to -25.6 to +36.0 ps. The supply grid's DRC
marker is the end of an M7 strap that stops 112 nm inside an M8 strap at
the east edge, where the V7 cut lacks its end enclosure; the stage carries
the six such strap ends across their M8 straps before it routes, so that
the router sees them.

The leaf buffers and strap ends alone (``top-eco-10``) passed the clock pin
slew, setup (+24.8 ps) and hold (+4.0 ps) in a sign-off run of the slack,
clocks and electrical checks only, and left the port spread at 59.3 ps.
``top-eco-11`` adds the flavor swap and is the route of record:

.. code-block:: text

   [INFO FLW-0971] VDD: 4 M7 strap ends carried across their M8 strap.
   [INFO FLW-0971] VSS: 2 M7 strap ends carried across their M8 strap.
   [INFO FLW-0960] ECO before: 21 slew and 1 capacitance violations, worst setup -53.6 ps, worst hold -21.6 ps.
   [INFO FLW-0972] ECO: 33 clock buffers of late branches take the SLVT flavor.
   [INFO FLW-0970] ECO: 9 clock leaf buffers for registers over 50 ps of clock slew.
   [INFO FLW-0969] ECO: 5 slow nets buffered.
   [INFO RSZ-0032] Inserted 647 hold buffers.
   [INFO FLW-0962] ECO round 1: 742 cells added, resized or moved, 793 wires removed (9 of clock nets).
   [INFO FLW-0960] ECO after round 1: 10 slew and 1 capacitance violations, worst setup -51.8 ps, worst hold 6.5 ps.
   [INFO FLW-0962] ECO round 2: 14 cells added, resized or moved, 26 wires removed (0 of clock nets).
   [INFO FLW-0960] ECO after round 2: 0 slew and 0 capacitance violations, worst setup -39.1 ps, worst hold 6.5 ps.

The setup figures are the flow-only ``scan_in`` path (run table).
``top-eco-9`` to ``top-eco-11`` ran the stage on the saved detailed route
of ``top-route-8`` with 7 threads, by the commands that ``make top-eco``
now runs; the route stage of ``make top-final`` runs detailed routing and
the stage in one session, which was not repeated on these scripts.

9 Sign-off of the route of record
=================================

``signoff run signoff/skeq.toml --record -j 7`` on ``top-eco-11``
(``top-signoff-8``) failed only on the four pending rows that nothing
failed under any more:

.. code-block:: text

   SIGNOFF FAIL skeq (not signed off): 25 passed; failed: drc, slack, clocks,
     electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail pending/*: nothing fails under the pending row skeq:drc: remove the row
   fail pending/*: nothing fails under the pending row skeq:slack: remove the row
   fail pending/*: nothing fails under the pending row skeq:clocks: remove the row
   fail pending/*: nothing fails under the pending row skeq:electrical: remove the row

With the rows removed, ``top-signoff-9`` ran the whole sign-off again on
the same databases:

.. code-block:: text

   SIGNOFF PASS skeq: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record
   figures: ... cell_area_um2=2980.2 wire_length_um=5.0812e+05 power_mw=153.29
     period_ns=1 setup_slack_ns=0.027836 hold_slack_ns=0.004093 ...

The top passes sign-off in every mode at every corner: setup +27.8 ps
(``rate_a``, SS), hold +4.1 ps (``rate_b``, FF), no slew, capacitance or
DRC marker, the port-register spread and the clock pin slew within their
limits, IR drop 1.46%, 153.3 mW at the workload (an estimate, since the
SRAMs have a typical view only). ``signoff run signoff/skeq.toml
--release`` on the same databases, with its own output folder, ended in
``SIGNOFF PASS skeq: 30 passed``, the recorded figures included.

The own checks on the netlists of ``top-eco-11``:

======================  ==============================================================
Check                   Result
======================  ==============================================================
four-state, netlists    PASS at both levels
scan shift              PASS, 2 lane and 20 top chains, 14,079 top scan flops
SLVT share              PASS, lane 0.23%, top 0.61% (140 of 22,867 cells)
partition geometry      PASS, lane 63.88%, widest channel 9.97 um
rate switch             PASS at SS and FF (``switch-4``, record *Rate switch in the
                        routed netlists*)
flat timing             FAIL: ``rate_a`` SS setup -64.2 ps on five top-to-lane feed
                        paths (``u_lane[2]`` ``window[99]``); hold at FF -10.9 ps
                        (``rate_b``) and -8.7 ps (``shift``) on ADC input registers
clock tree              FAIL: the top's registers spread 85.4 ps at SS and 104.9 ps
                        at FF (80 allowed), 107.5 ps across levels in ``shift`` at
                        FF (100 allowed); insertion 563.9 and 591.9 ps passes
======================  ==============================================================

The flat-timing misses are paths that sign-off times through the lane's
Liberty view and passes: the feed paths into the lanes' window registers
and the hold of the ADC input registers against their port budget. Section 10
gives the cause of each difference. The
own skew budget of 80 ps is tighter than sign-off's port-register spread,
and the tree of record misses it by 5.4 ps at SS.

10 Flat timing of the route of record
=====================================

The flat timing check reads the final netlists of both levels with the
SPEF of each, eight lane copies in one session. On ``top-eco-11`` it
missed where sign-off passed. Each difference was traced to its cause.

Setup in ``rate_a`` at SS, -64.2 ps into ``u_lane[2]`` ``window[99]``:
the feed flop ``feed_data[483]`` drives lanes 0, 1 and 2 through
``_21654_`` (INVx5), and the router took the net 467 um from the driver to
lane 2's pin, 98 um away, down the spine on M7, up the channel west of
lane 1 on M5 and 158 um along the north edge of lanes 1 and 2 on M4. The
net is 524 um and 98.5 fF in all, 9.65 kOhm from the driver to lane 2:

.. code-block:: text

   3  101.9   71.0   39.4  658.5 v _21654_/Y (INVx5_ASAP7_75t_L)
            1163.7  389.1 1047.6 v u_lane[2]/hold1959/A (HB4xp67_ASAP7_75t_L)
   1    1.2   85.5  315.8 1363.4 v u_lane[2]/hold1959/Y (HB4xp67_ASAP7_75t_L)

Sign-off timed the same net and passed it by +198.4 ps at the lane pin.
The lane view's input constraints are scalars, written with an ideal edge
at the pin (``write_timing_model`` with the driving cell set aside), and
the view carried no slew limit on its pins, so neither the top's repair
nor sign-off's electrical check looked at the edge there. With the edge at
``hold1959/A`` set to 0 the flat path read +181.8 ps. The flat session
counted 262 lane pins over the kit's 320 ps limit (worst 1,194.6 ps), and
a sign-off session with views that carry the limit listed the same pins.
Every input pin of a lane view now carries ``max_transition : 320``
(``flow/common/liberty_limits.tcl``), and the flat check reads the slew at
every pin.

Hold at FF, -10.9 ps (``rate_b``) and -8.7 ps (``shift``) at ADC input
registers: the port budgets count from the register nearest the mean
clock arrival, which the constraints find among every register outside a
macro. In the flat netlist the lanes are no macros, so their 11,000
earlier registers moved the mean 22 ps (``rate_b``, 324.7 against
346.9 ps) and 25 ps (``shift``) early. The check now cuts the register
list to the top's own, as sign-off reads it.

Hold at FF, -2.6 ps at ``u_datapath.out_data[109]`` (``rate_b``), which
sign-off read at +4.1 ps: the terms of both readings agree to 0.05 ps
except the lane's clock-to-output delay, 199.1 ps through the view and
193.0 ps in the lane's cells. ``write_timing_model`` writes one table per
arc, the late arrival, with the lane's clock nets at their maximum load,
and the 0.95 early derate scales that. The top's SDC now derates the lane
views' early delays by 0.90; with it the same path reads -6.4 ps in a
sign-off session on ``top-eco-11``, which hold repair pads.

The table below gives the flat readings on ``top-eco-11`` before and after
the check's reference fix.

======  ======  ===============================  ===============================
Mode    Corner  Before                           After
======  ======  ===============================  ===============================
rate_a  SS      setup -64.2 ps                   setup -64.2 ps, 262 pins over
                                                 320 ps
rate_b  FF      hold -10.9 ps (input_row)        hold -2.6 ps (out_data), 218
                                                 pins over 320 ps
======  ======  ===============================  ===============================

11 Skew of the top's tree at FF
===============================

The top's registers spread 85.4 ps at SS and 104.9 ps at FF on
``top-eco-11``, against 80 ps. The arrivals below the root gate were split
into cell and wire delay at both corners (``rate_a``, late derate, one
SPEF for every corner since the kit has one set of extraction rules).
Wire delay per sink runs from 23 to 133 ps at both corners, while cell
delay at FF is about 0.55 of that at SS, so a tree that balances wire
with cells at SS opens up at FF.

The table below compares the earliest and the latest sinks.

==========================================  ======  ======  ======  ========
Sink                                        Corner  Cells   Wire    Arrival
==========================================  ======  ======  ======  ========
``u_estimator.delay_register`` (earliest)   FF      77.9    23.0    290.3
                                            SS      153.0   23.4    478.4
``input_row[434]`` (latest at FF)           FF      73.2    132.6   395.2
``row_buffer[66][3]`` (latest at SS)        SS      129.8   132.1   563.9
==========================================  ======  ======  ======  ========

The earliest sinks are the gated groups (the eight delay register groups
and ``history_tail``), whose branch buffers tap the root net beside its
driver and so skip its 291 um of unbuffered wire (38 fF, 56 to 65 ps to
the level-3 buffers). The ungated registers alone span 69.1 ps at FF and
62.3 ps at SS. The latest hang below ``clkbuf_3_1_0_root_clk``, whose nets
back to the centre carry 59 to 60 ps of wire. The 33 SLVT buffers of the
ECO stage, chosen on slow-corner arrivals, recover 31.1 ps at SS but only
10.7 ps at FF.

Not tried yet: hanging each gated branch where it sees the trunk wire and
judging the balance at both corners, shortening the nets below
``clkbuf_3_1_0_root_clk``, and buffering the root net into 100 um
segments. From the measured delays the first alone would bring both
corners to about 72 ps.

12 One-session rebuild
======================

``make signoff`` ran once from a clean clone of commit a88d406 (run
``rebuild-1``, top at 8 threads on cores 0-7), which differs from the
route of record in one respect: detailed routing and the ECO stage run in
one session, where ``top-eco-11`` ran the stage again on the saved
detailed route of ``top-route-8``. Up to the clock tree the databases are
the same as those of the route of record (md5 of ``4_cts.odb``). The ECO
stage read:

.. code-block:: text

   [INFO FLW-0960] ECO before: 21 slew and 1 capacitance violations, worst
     setup -53.6 ps, worst hold -21.6 ps.
   [INFO FLW-0960] ECO after round 2: 0 slew and 0 capacitance violations,
     worst setup -59.2 ps, worst hold 3.0 ps.

The lane signed off again with the figures of ``lane-signoff-4``. The top
missed hold by 0.8 ps on the path that DR30 describes:

.. code-block:: text

   SIGNOFF PASS skeq_lane: 27 passed
   FAIL  slack        65 of 66 items passed
     fail hold/rate_b/FF: -0.000826 ns (at least 0), u_lane[2]/out_data[19]
     to u_datapath.out_data[109]$_DFF_P_/D; 1 of 8541 endpoints miss
   SIGNOFF FAIL skeq (not signed off): 28 passed; failed: slack

Setup was +28.1 ps, power 153.28 mW and cell area 2,980.4 um2. The ECO
stage's hold repair reads the same lane view as sign-off, and it left a
worst hold of +3.0 ps in its own session, while sign-off read -0.8 ps on
the final database. With the lanes' early derate of DR30 the stage pads
such paths by about 10 ps more.

13 One-session build with the fixes
===================================

``make signoff`` was started from a clean clone of commit fc98e3e (run
``rebuild-2``, top at 7 threads on cores 8-14), and commits 8196425 (the
lanes' early derate, parallel own sessions) and 38e2a65 (the slew limit
in one file) were added to that clone before its top stages began. The
lane stages had run by then and read neither change, so the build is the
one that a clean clone of 38e2a65 gives. The lane's databases equal those
of ``rebuild-1``.

With the slew limit on the lane pins, repair did more work at every stage,
as the table below shows.

=================================  ========================  ========================
Step                               ``rebuild-1``             ``rebuild-2``
=================================  ========================  ========================
placement repair                   998 buffers, 411 nets     1,541 buffers, 812 nets
repair after global routing        215 buffers, 231 nets     755 buffers, 423 nets
global-route overflow, wire        0, 569,246 um             0, 574,007 um
slew misses before the ECO stage   21                        207
=================================  ========================  ========================

Nets still reached their loads with slow edges after detailed routing.
A sign-off-like session on the detailed route before the ECO stage
(``rate_a``, SS, lane views with the limit) listed 207 pins over 320 ps,
the worst 898 ps at ``wire8707/A``, lane pins up to 858 ps
(``u_lane[6]/in_data[126]``) and the ``scan_en`` net at 710 ps on the
ADC input registers. Global routing used 4.4% of M7. The net of ``u_lane[6]/in_data[126]``
(``feed_data[1094]``, three pins, 88.8 um half-perimeter) holds 57.6 fF,
about 300 um of wire at the 0.19 fF/um of the net traced in section 10,
and the ``scan_en`` net (``net6638``, 24 pins, 60.1 um half-perimeter)
56.8 fF. The detours were made by global routing (section 14). Worst
setup in ``clk_ra`` there was +5.1 ps, on an estimator path whose capture
clock came 115 ps before its launch clock. The ECO stage buffered 137
slow nets and changed 951 cells in its first round. Its reroute of 950
nets began with 16,796 router violations and was at 2 to 3 violations in
iteration 58 when this record was written. The run ended there, so
``rebuild-2`` gave no final database and no sign-off verdict.
14 Detours made by global routing
=================================

The detailed route of ``rebuild-2`` (before its ECO stage) was read net by
net in OpenROAD's Python API, comparing each signal net's routed wire with
its half-perimeter and with its global-route guides (``route.guide`` of
the same run). Of the 4,192 nets with a half-perimeter over 20 um and
guides, 668 carry more than twice their half-perimeter in wire, and none
carries more than 1.5 times the length of its guides. The detailed router
follows the guides: the detours are made by global routing.
``feed_data[1094]`` runs from its driver at (216.9, 57.5) um to
``u_lane[6]/in_data[126]`` at (136.6, 52.2) um, 88.8 um of
half-perimeter, in 324 um of wire.

Global routing met overflow at its first pass and took 13 extra
iterations to remove it (GRT-0101, GRT-0102). Its congestion reports at
iterations 5 and 10 show where:

==========================================  ===========  ============
Overflowing global-route cells              iteration 5  iteration 10
==========================================  ===========  ============
over the lane rows (M7 only, vertical)      9,946        1
spine, x = 125 to 150 um                    253          90
spine, elsewhere                            102          21
==========================================  ===========  ============

Over the lanes the top has only M7, which runs vertically, so every
horizontal run of a top net is made in the spine. The first pass took the
short way over the lanes (``out_data`` and ``feed_data`` are most of the
nets named there) and the extra iterations moved those runs into the
spine, where the platform's layer adjustment of 0.25 keeps a quarter of
every layer's tracks in reserve. The last overflow, beside the estimator
at x = 125 to 150 um where the SRAM read buses and the feed nets of
columns 1 and 2 pass, was removed by sending nets round through other
bands and the column channels.

Clock nets were detoured too. The 2-pin nets from the branch buffers
beside the root to the clock gates (63 to 105 um apart) carry 1.5 to 3.6
times their half-perimeter (``branch_buffer_1_net``: 262.7 um for
73.2 um), and ``clknet_0_root_clk`` 1.46 times. Against the clock stage's
estimate the routed arrivals at the level-3 buffers came 33 to 42 ps
later, and a gated group behind ``branch_buffer_1`` 116 ps later, so the
tree that the clock stage balanced to 47.2 ps at FF spread 109.9 ps at FF
and 123.2 ps at SS on this route (own clock-tree session, ``rate_a``).

The clock-built database of ``rebuild-2`` was routed globally again, with
no repair, for each adjustment below (one thread each, OpenROAD session of
the flow's global route). Guide lengths count every guide box once per
layer.

================================  ==========  ============  ===========  ==========
Layer adjustment                  extra       signal nets   signal       clock nets
                                  iterations  over 2x HPWL  guide (um)   over 1.5x
================================  ==========  ============  ===========  ==========
0.25 (platform), clock M4-M7      13          1,205         530,653      92 of 114
0.25, clock M6-M7 only            30, then    n/a           n/a          n/a
                                  overflow
0.25 on M2-M4, 0.10 on M5-M7      11          708           458,418      84 of 114
0.10 on every layer               9           580           438,829      81 of 114
================================  ==========  ============  ===========  ==========

The top's global route now sets 0.10 on every layer (``route.tcl``). The
lane keeps the platform's 0.25. Run ``rebuild-3`` (section 16) routed
with it:

=========================================  ===================  ===================
Global route stage                         ``rebuild-2``        ``rebuild-3``
=========================================  ===================  ===================
extra iterations                           13                   6
wire after global routing                  574,007 um           492,041 um
highest layer usage                        35.9% (M3)           33.9% (M6)
slew misses found by repair                429                  27
repair buffers                             755 in 423 nets      43 in 27 nets
setup after repair                         -207.3 ps            +0.2 ps
hold after repair                          -57.4 ps (RSZ-0064)  +10.0 ps (margin met)
hold buffers                               1,269                1,778
stage time (7 threads)                     34 min 34 s          8 min 56 s
=========================================  ===================  ===================

15 Gated groups balanced again after routing
============================================

The clock stage hangs each gated branch on the root's tree by arrivals
that it reads on wires estimated from placement, and at the corner whose
arrival is latest. Routing then lengthens the nets of the root's tree and
of each branch by different amounts (section 14), and wire delay, the same
at both corners, takes a larger share of each arrival at FF. On the
detailed route of ``rebuild-2``, read with the flow's constraints and the
clock ``clk_ra`` alone, each corner apart:

=====================  ==============  ====================  ====================
Group                  registers       SS mean (ps)          FF mean (ps)
=====================  ==============  ====================  ====================
free registers         2,456           536.9 (497.9-585.8)   344.2 (322.4-383.3)
``_23136_``            216             498.0                 304.7
``_23132_``            10              478.6                 283.6
``_23125_``            72              513.6                 307.7
six more early groups  10 to 33 each   483.1 to 515.2        288.2 to 309.2
=====================  ==============  ====================  ====================

The ECO stage of the top now reads the arrival of each corner from the
paths of its own corner (the session holds both) and, for every clock
gate whose registers are early against the free registers' mean at both
corners by more than 15 ps, puts ``BUFx4`` buffers after the gate, one at
a time, each measured, while the worst corner comes nearer the mean and no
register passes the latest free register. Buffers after the gate leave the
gate's routed clock input alone; only its short output net changes. The
same session on that route put two or three buffers after each of the
nine early gates and brought every group to within 17 ps of the free mean
at SS and 22 ps at FF (``_23136_``: 536.4 ps at SS, 328.8 ps at FF). The
free registers' own spread (88 ps at SS, 61 ps at FF in the flow's view)
is left as routing made it. The groups that routing made late keep the
SLVT swap of the ECO stage.

In ``rebuild-3`` (section 16), whose global route already left the clock
nets shorter, the ECO stage found ten early gates and moved each by one or
two buffers:

==============  =========  ======================  ======================
Gate            registers  SS mean, before/after   FF mean, before/after
==============  =========  ======================  ======================
free registers  2,456      490.9 (455.0-515.9)     305.1 (277.6-325.9)
``_23127_``     216        468.5 / 507.0           278.9 / 303.0
``_23136_``     216        456.1 / 494.4           269.0 / 293.2
``_23131_``     10         470.5 / 508.7           277.7 / 301.8
``_23130_``     10         455.8 / 493.8           263.4 / 287.6
six more        10 each    455.0-474.8 / 486.5-    264.4-280.4 / 288.6-
                           498.4                   293.9
==============  =========  ======================  ======================

16 One-session build with the route fixes
=========================================

``make signoff`` was started from a clean clone of commit ce03ea7 (run
``rebuild-3``, lane at 8 threads on cores 0-7, top at 7 threads on cores
8-14). Three commits were pulled into that clone while it ran, each before
the stage that reads its file began: a6ad4d0 (layer adjustment 0.10, read
by the global route), 626bbb9 (the ECO stage's balance of the gated
groups) and 4215403 (a full reroute when an ECO reroute sticks), both read
by the ECO stage. The lane stages and the top's stages up to the clock
tree read none of them, so the build is the one that a clean clone of
4215403 gives. The lane's final database and the top's clock-built
database equal those of ``rebuild-2`` (md5 of ``6_final.odb`` and
``4_cts.odb``).

=================================  ========================  ========================
Step                               ``rebuild-2``             ``rebuild-3``
=================================  ========================  ========================
global route: extra iterations,    13, 574,007 um            6, 492,041 um
wire
repair after global routing        755 buffers, 423 nets;    43 buffers, 27 nets;
                                   setup -207.3 ps,          setup +0.2 ps, hold
                                   hold -57.4 ps             +10.0 ps
detailed route                     11,312 to 0 violations,   10,495 to 0, 47 min
                                   49 min
before the ECO stage (flow's       207 slew misses, setup    3 slew misses, setup
constraints)                       -158.2 ps, hold -65.4 ps  -10.4 ps, hold +0.1 ps
ECO round 1                        951 cells, 950 wires;     693 cells, 688 wires;
                                   reroute stalled at 2      reroute 7,285 to 0
                                   violations                violations
ECO round 2                        not reached               41 cells, 64 wires;
                                                             1,603 to 0
after the ECO stage                n/a                       0 slew misses, setup
                                                             -3.9 ps, hold +7.9 ps
route stage, 7 threads             stopped after 1 h 45 min  2 h 07 min
=================================  ========================  ========================

The lane signed off as before, and ``signoff run --release`` on it passed
(28 checks, setup +31.1 ps, hold +9.4 ps). The top's sign-off failed on
two items, each a single pin:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed
     fail slew/rate_a/TT: 154.52 ps (at most 60),
       u_switch.u_ack_sync[16].stage1$_DFF_P_/CLK; 1 of 3186 pins over
   FAIL  slack        65 of 66 items passed
     fail setup/rate_a/SS: -0.003925 ns (at least 0),
       u_datapath.out_data[72]$_DFF_P_/QN to
       u_estimator.u_detector.row_buffer[19][4]$_DFF_P_/D; 1 of 8571
       endpoints miss
   SIGNOFF FAIL skeq (not signed off): 27 passed; failed: slack, clocks,
     record

Every other check passed, DRC and LVS included; ``record`` failed only
because the recorded figures were those of the route of record. Both misses
were left by the ECO stage's reroute. Round 1 split one ``pclk`` leaf
(``clknet_3_5__leaf_pclk_root``) for registers over the clock slew limit;
the reroute of that leaf, 124 um from its buffer at (119.0, 73.4) um,
left the one register that stayed on it at 154.5 ps. Round 2 repairs slew
and capacitance only, and its reroute left the estimator path at -3.9 ps
(-246.6 ps after round 1's reroute, before round 2 repaired the slow
nets). The ECO stage now has a third round for both (commit 472c362).

The project's own checks on this build:

- Clock tree: ``rate_a`` and ``rate_b`` pass at SS and FF (top skew
  65.2 ps at SS and 54.3 ps at FF, across partitions at most 69.0 ps,
  insertion at most 532.5 ps); ``shift`` passes at FF (79.5 ps) and
  misses at SS (98.1 ps over 80, from 391.2 to 489.4 ps, the latest the
  ``pclk`` synchronizer ``u_switch.u_ack_sync[8].stage1``).
- Flat timing: no pin over its slew limit in any mode or corner (DR29
  closed), hold at least +8.7 ps everywhere (DR30 closed), setup -3.9 ps
  on the same path as sign-off in ``rate_a`` at SS, and positive in every
  other mode and corner.

The third round was run on this build's route stage database by
``make top-eco-final`` (commit 472c362, 7 threads, 31 minutes), and
``make top-final`` then redid fill, the final report and the GDS:

.. code-block:: text

   [INFO FLW-0960] ECO before the last round: 0 slew and 0 capacitance
     violations, worst setup -3.9 ps, worst hold 2.4 ps.
   [INFO FLW-0951] ECO: 4 register clock pins over 50 ps of clock slew.
   [INFO FLW-0970] ECO: 2 clock leaf buffers for registers over 50 ps of
     clock slew.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO FLW-0962] ECO round 3: 6 cells added, resized or moved, 13 wires
     removed (3 of clock nets).
   [INFO DRT-0199]   Number of violations = 281.  (then 96, 86, 0)
   [INFO FLW-0960] ECO after round 3: 0 slew and 0 capacitance
     violations, worst setup 12.7 ps, worst hold 3.4 ps.

This database (run ``top-eco-12``) is the release database. It was
built by ``make signoff`` from a clean clone as described above, with the
last round added as a restart; ``make signoff`` from a clean checkout of a
commit whose route stage holds the third round has not been run.

Sign-off of that database (``top-signoff-10``), first with ``--record``
and then with ``--release``, and the project's checks on it:

.. code-block:: text

   SIGNOFF PASS skeq: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record                        (--record)
   SIGNOFF PASS skeq: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults                                (--release)
   PASS  slack        66 of 66 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS clock_tree skeq shift SS: worst skew within a partition 76.7 ps,
     across partitions 66.1 ps, insertion 467.7 ps
   PASS flat_timing skeq rate_a SS: setup WNS 12.7 ps TNS 0.0 ps, hold
     WNS 10.2 ps TNS 0.0 ps, 0 pins over their slew limit

=====================================  ===================  ===================
Figure                                 ``rebuild-3``        ``top-signoff-10``
=====================================  ===================  ===================
setup, worst mode and corner           -3.9 ps              +12.7 ps
hold, worst mode and corner            +8.7 ps              +9.3 ps
clock pins over 60 ps at TT            1 (154.5 ps)         0 (42.5 ps worst)
top skew in ``shift`` at SS (own)      98.1 ps              76.7 ps
top skew in ``rate_a`` at SS / FF      65.2 / 54.3 ps       64.9 / 55.2 ps
sign-off verdict                       FAIL, 2 checks       PASS, 30 checks
=====================================  ===================  ===================

Splitting the leaf also took the ``pclk`` synchronizers that had set the
``shift`` skew at SS off the long leaf, which brought that skew under the
budget.
