.. ===========================================================================
.. release_1_3.rst : function fixes of release 1.3
.. ===========================================================================

==================================
Function fixes of release 1.3
==================================

1 Runs
======

Each run built both levels from synthesis to GDS with ``make
signoff-build`` in a clean clone of the commit named below, the lane on 8
threads (cores 0 to 7) and the top on 7 threads, in a build folder of its
own. ``r13-d`` ran the top's 7 threads on cores 0 to 6 (``TOP_CPUS=0-6``),
since another run held cores 8 to 14 when it started; the thread count
is the flow's.

==========  ======  =======================================================  ========
Run         Level   Purpose                                                  Commit
==========  ======  =======================================================  ========
r13-base    both    the released RTL and flow rebuilt, for the reset         350e429
                    sweeps on its routed netlists
r13-a       both    first mend (stopped in the top's detailed route once     244585e
                    the PSLVERR of a write lost to ``rst_n`` was mended)
r13-b       both    release 1.3's RTL; the ECO stage's hold round then       c2a1986,
                    ran alone on its routed top (``make top-eco-hold``)      ed07376
r13-c-copy  top     ECO stage alone on ``r13-b``'s detailed route, leaf      94b7777
                    buffers as copies of their driver (stopped in round 2)
r13-c-slvt  top     ECO stage alone on ``r13-b``'s detailed route, SLVT      a7e156e
                    leaf buffers and lockup branch (stopped in round 2)
r13-c       both    ``make signoff`` in a clean clone; the top's ECO         a7e156e
                    stage was stopped in round 4 and restarted twice on
                    its saved detailed route (``make top-eco``), stopped
                    both times in round 1's routing
r13-d       both    ``make signoff SIGNOFF_FLAGS=--release`` in a clean      5ad91f0
                    clone, from start to end (release 1.3's build)
==========  ======  =======================================================  ========

``r13-base`` repeats release 1.2's mainline build ``r12-make-c``: its top
took the same hold cells by stage (1,236 at the tree, 815 after global
routing, 125 and 19 in the ECO stage).

2 Faults
========

2.1 Hold written while the last change was in flight
-----------------------------------------------------

The switch controller sent the written HOLD to the rate domain only once
the last change had come back acknowledged, about three ``pclk`` cycles,
while the ``RATE`` write completed in its first access cycle. A second
change within that time waited for later ``pclk`` edges. The top bench's
``hold_sequence`` writes HOLD in sequences of two and three, back to back
and with an idle cycle, at both rates, and stops ``pclk`` after the last
completing edge. On the RTL of 350e429 all eight back-to-back sequences
fail, for example::

    hold set,clear back to back at rate A: out_valid 1 from rate edge 3001 after the last write, bound 14, 2987 rows missed
    hold set,clear,set back to back at rate B: out_valid 0 from rate edge 2251 after the last write, bound 12, 2239 rows missed
    BENCH FAIL 21019 errors

A ``RATE`` write now waits in a register of the APB interface until the
switch controller sees the last change acknowledged. The controller then
sets the hold, and the write completes one edge later (commit 244585e).

2.2 Reset assertion taken as data across reset domains
------------------------------------------------------

The rate reset (``~reset_n | ~running_synced`` in ``skeq_switch_ctrl``)
asserted without a clock with ``rst_n`` and fed the APB interface's
flops, which only ``presetn`` clears, through different logic. The
``RATE`` write reached the switch controller's flops, which only ``rst_n``
clears, through a gate of the synchronized ``presetn``. A reset falling
near the capturing edge could split those flops. The rate reset is now a
``pclk`` register, and the switch controller takes the write from the APB
interface's register (commit 244585e).

The first mend left one outcome against the specification: a write that
the switch controller was about to take when ``rst_n`` reset it was lost
but completed without error, since the APB interface sees the reset one
edge later. A register now marks the completing cycle of a taken write,
and PSLVERR is raised in it when the rate reset reads 1 (commit c2a1986).
The bench's ``rate_write_reset`` asserts ``rst_n`` at 20 quarter-cycle
points across a write. On the RTL of b96eaa0 eight points fail::

    RATE write clearing the hold, rst_n 8 quarter cycles after the call: OKAY, but the reset was seen by the edge that takes the write

The rate-switch simulation now sweeps a reset's fall in 1 ps steps over
at least 100 ps either side of the point where the reset reaches the D
pins of the ``u_apb`` and ``u_switch`` flops with the ``pclk`` edge:
``rst_n`` across the edge that takes a ``STEP`` read (``sweep_take``) and
across the edge that raises its request (``sweep_request``), and
``presetn`` across the edge that takes a ``RATE`` write starting a switch
(``sweep_presetn``). On the netlists of ``r13-base`` at FF (``switch-9``)
all three fail::

    FAIL switch_simulation FF: ... reset sweeps sweep_take 201 steps, 77 failed; sweep_request 201 steps, 54 failed; sweep_presetn 201 steps, 1 failed, ...
      miss: sweep_take: swept STEP read hung (pready low for 20 cycles) at -49 to +2 ps
      miss: sweep_request: swept STEP read hung (pready low for 20 cycles) at -54 to -1 ps
      miss: sweep_presetn: STATUS.SWITCHING still 1 400 ns after presetn, 0 of 9 roots moved at -21 ps

On ``r13-b``'s netlists (``switch-10``, both corners side by side, three
simulations a corner, 31 minutes) every step passes::

    PASS switch_simulation SS: completion A_TO_B 25.20 ns, B_TO_A 25.45 ns (limit 85.3 ns), 27 phase scenarios, slowest 25.45 ns, reset sweeps sweep_take 201 steps, 0 failed; sweep_request 201 steps, 0 failed; sweep_presetn 201 steps, 0 failed, shortest high 519.0 ps, shortest low 468.0 ps (limit 450 ps ...
    PASS switch_simulation FF: completion A_TO_B 25.07 ns, B_TO_A 23.33 ns (limit 85.3 ns), 27 phase scenarios, slowest 25.07 ns, reset sweeps sweep_take 201 steps, 0 failed; sweep_request 201 steps, 0 failed; sweep_presetn 201 steps, 0 failed, shortest high 510.0 ps, shortest low 484.0 ps (limit 450 ps ...

The switch times count from the edge that completes the ``RATE`` write,
one ``pclk`` cycle after the switch controller takes it, so they read 10
ns less than release 1.2's 35.19 ns for the same sequence.

At SS the sweeps of ``switch-9`` fail as well. Where the flops' critical
points spread wider than 100 ps either side, a sweep widens to cover them
and 20 ps more, so ``sweep_take`` ran 309 steps and ``sweep_request`` 327
there. The failing offsets at both corners are listed below.

=====================================================  ==================  ==============
Outcome on the netlists of ``r13-base``                SS                  FF
=====================================================  ==================  ==============
``sweep_take``: STEP read hangs                        -95 to +28 ps       -49 to +2 ps
``sweep_take``: refused at once with stale read data   -134 to -96 ps      -74 to -50 ps
``sweep_request``: STEP read hangs                     -103 to +25 ps      -54 to -1 ps
``sweep_presetn``: SWITCHING stuck, no root moved      -55 to -50 ps       -21 ps
=====================================================  ==================  ==============

The presetn fault shows only with the hold cleared before the switch
write, which every presetn step does. Icarus checks no setup or hold
time, so a critical point is the exact race in the simulation and not a
setup and hold window. ``switch-9`` took 71 minutes for both corners on
5 cores, most of it in the failing steps, which run two to three times as
long as passing ones.

3 Layout of the top
===================

The top of ``r13-b`` took the ECO stage's usual rounds. Round 3 split one
clock leaf and repaired setup, and repaired hold only below zero::

    [INFO FLW-0960] ECO after round 1: 0 slew and 0 capacitance violations, worst setup 22.9 ps, worst hold 11.2 ps.
    [INFO FLW-0960] ECO after round 3: 0 slew and 0 capacitance violations, worst setup 21.3 ps, worst hold 4.1 ps.

Sign-off then failed on slack by one endpoint, in both rate modes at FF::

    fail hold/rate_a/FF: -0.000622 ns (at least 0), adc_valid to u_datapath.input_valid$_SDFF_PN0_/D; 1 of 8559 endpoints miss

The input delay of ``adc_valid`` follows the clock arrival at the top's
registers, and the capturing flop sits on a leaf 67 ps later than the
reference register, so the path has little hold margin by design, and
sign-off's extraction read 4.7 ps less than the stage's. The ECO stage now
ends with a hold round whenever round 3 leaves a path under its hold
margin of 12 ps (commit ed07376). ``make top-eco-hold`` ran that round
alone on the routed top (20 hold cells, 32 cells placed or moved, no
clock net touched), and fill and the final stage followed::

    [INFO FLW-0960] ECO before the hold round: 0 slew and 0 capacitance violations, worst setup 14.3 ps, worst hold 4.1 ps.
    [INFO FLW-0960] ECO after round 4: 0 slew and 0 capacitance violations, worst setup 9.7 ps, worst hold 12.0 ps.

The top's sign-off figures before and after the hold round are compared
below with release 1.2's mainline build.

===============================  ============  ==============  ==============  ==============
Figure                           r12-make-c    r13-b, rnd 3    r13-b, rnd 4    r13-d
===============================  ============  ==============  ==============  ==============
setup slack (rate_a, SS)         +20.8 ps      +38.9 ps        +40.0 ps        +37.6 ps
hold slack (FF)                  +8.7 ps       -0.6 ps         +12.0 ps        +4.9 ps
hold cells                       2,195         1,592           1,612           1,596
``power_mw`` (estimate)          145.68        145.52          145.53          145.52
cell area                        2,759.2 um2   2,703.3 um2     2,706.6 um2     2,703.7 um2
timed / excepted endpoints       n/r           31,012 / 2,122  31,012 / 2,122  31,012 / 2,122
===============================  ============  ==============  ==============  ==============

``r13-b``'s figures were written to the record by a run of its own
(``signoff run signoff/skeq.toml --only bench,size,placement,routing,power,
slack,exceptions,constrained --record``) before the ``--release`` run.
``r13-d``'s ``--release`` run judged its own figures against
``r13-b``'s record and passed (``record``, 18 of 18 items within the
check's tolerance); the same ``--record`` run then wrote ``r13-d``'s
figures. ``r13-d``'s worst hold is the path that
failed in ``r13-b``'s first run, ``adc_valid`` to
``u_datapath.input_valid`` in ``rate_a`` at FF, where the ECO stage read
at least +12.0 ps, its worst hold.

4 Clock tree
============

The own clock-tree check on ``r13-b`` reads the top's skew at SS at 80.0
ps in both rate modes and 80.8 ps in ``shift`` (385.3 to 466.2 ps,
latest ``scan_lockup_0_0``), against 80 ps. At FF it is 57.9 ps in every
mode. Skew across partitions is at most 79.7 ps and insertion at most
500.8 ps, against 100 and 600 ps.

On ``r13-d``, built with the ECO stage of section 5, the check reads 71.4
ps at SS in every mode and passes (section 5).

The reset switch's synchronizer, whose clock came late in ``r12-make-b``
and ``r12-make-c``, was traced on ``r13-base``. Its clock passes two ECO
leaf buffers in a row: round 1 gave the registers of one ``pclk`` leaf
over the clock slew limit a buffer at their centroid, and round 3 split
that buffer's net again::

    eco_clock_leaf_28575 in=clknet_3_4__leaf_pclk_root loads=eco_clock_leaf_18780 u_switch.u_ack_sync[14..12] ...
    eco_clock_leaf_18780 in=eco_clock_leaf_net_28574 loads=u_switch.u_hold_sync.stage1 u_switch.rate_sel u_reset_switch.u_stage2 u_reset_switch.u_stage1

The second buffer stands at x = 99 um and the synchronizer at x = 148.5
um. Whether a leaf is split depends on its routed slew, so the chain comes
and goes between builds. ``r13-b`` has no such chain on the reset switch.
Release 1.3 changes no clock or ECO setting for it (design review DR60).

5 Skew in the ECO stage
=======================

The own check's sinks on ``r13-b`` were listed by arrival (``shift`` and
``rate_a`` at SS, the check's own arrivals). The top's tree in ``shift``
spans 385.3 to 443.4 ps but for ten sinks: five ``pclk`` synchronizers
(456.3 to 457.3 ps) behind one ECO leaf buffer, two registers behind
another (465.3 ps), and the lockup latch ``scan_lockup_0_0`` (466.2 ps).
In the rate modes the same two registers read 500.8 ps against 478.9 ps
for the latest of the rest. The latch opens at the fall of ``scan_clk``,
and its path shows where the fall loses time against the rise::

    u_root_top.u_test_mux.u_combine (AO22x2, SLVT)  rise 32.0 ps, fall 39.9 ps
    u_pclk_mux.u_combine (AO22x2, SLVT)             rise 28.4 ps, fall 40.4 ps
    scan_lockup_0_0/CLK                             rise 435.6 ps, fall 466.2 ps

The ECO leaf buffer before the two late registers sits 22 ps of wire
after its driver and adds 28 ps of its own (``clkbuf_leaf_19_root_clk``
at 415.2 ps, ``eco_clock_leaf_27866`` in at 437.0 ps, out at 465.2 ps).

The ECO stage changed in two steps (design review DR61). Copies of the
leaf's driver on the driver's input net (``r13-c-copy``) moved the long
wire onto the tree's upper nets::

    [INFO FLW-0970] ECO: 6 clock leaf buffers for registers over 50 ps of clock slew, 6 of them copies of the net's driver.
    [INFO FLW-0960] ECO after round 1: 31 slew and 1 capacitance violations, worst setup -228.6 ps, worst hold -89.8 ps.

The stage now keeps the leaf buffer in series in the SLVT flavor, and
gives the lockup latch's own branch the SLVT flavor where its fall comes
after the latest rise at the registers of its clock (``r13-c-slvt``, the
same route)::

    [INFO FLW-0973] ECO: lockup latch scan_lockup_0_0 opens at slow 446.5 (latest register 446.4), fast 293.8 (latest register 299.7).
    [INFO FLW-0974] ECO: 4 clock cells ahead of lockup latches take the SLVT flavor.
    [INFO FLW-0960] ECO after round 1: 1 slew and 0 capacitance violations, worst setup 23.3 ps, worst hold 8.9 ps.

Round 2 of ``r13-c-slvt`` ended with 158 routing violations after two
passes and began a full reroute; the run was stopped there, since
``r13-c`` builds the same flow from a clean clone. In ``r13-c`` the lane
came out equal to ``r13-b``'s (``6_final.odb`` and ``6_final.v`` by md5)
and passed ``signoff run --release`` again (28 checks, setup +25.2 ps,
hold +7.7 ps). Its top's ECO stage read::

    [INFO FLW-0960] ECO after round 1: 0 slew and 0 capacitance violations, worst setup 21.1 ps, worst hold 11.2 ps.
    [INFO FLW-0970] ECO: 1 clock leaf buffers for registers over 50 ps of clock slew.
    [INFO FLW-0960] ECO after round 3: 0 slew and 0 capacitance violations, worst setup 21.1 ps, worst hold 11.2 ps.
    [INFO FLW-0962] ECO round 4: 3 cells added, resized or moved, 0 wires removed (0 of clock nets).

Its ``make signoff`` was stopped during round 4's routing, with a
process group that also held ``r13-c-slvt``. The ECO stage was started
again on ``r13-c``'s saved detailed route (``make top-eco``), twice. Both
restarts took the same round 1 as the first session (167 cells, 166
wires removed), but its routing did not converge as it had in the
session that routed the block: one pin had no access point, and after
two passes and a full reroute 158 violations stayed, 100 of them metal
spacing and 20 shorts, most against the ``VDD`` and ``VSS`` rails.
The first restart was ended by the end of a working session and the
second was stopped in round 1. The cause was not traced; ``make
top-eco`` is therefore not a proven way to repeat the stage on a saved
route (section 6).

``r13-d`` is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of commit 5ad91f0, whose flow is a7e156e's, from start to end in 3 hours
36 minutes. Its lane equals ``r13-b``'s and ``r13-c``'s by md5
(``6_final.odb``, ``6_final.v``), and its top's clock tree database
equals ``r13-c``'s. The top's ECO stage repeated ``r13-c``'s first
session line for line through round 3 and then ended::

    [INFO FLW-0973] ECO: lockup latch scan_lockup_0_0 opens at slow 446.5 (latest register 446.4), fast 293.8 (latest register 299.7).
    [INFO FLW-0974] ECO: 4 clock cells ahead of lockup latches take the SLVT flavor.
    [INFO FLW-0970] ECO: 6 clock leaf buffers for registers over 50 ps of clock slew.
    [INFO FLW-0960] ECO after round 1: 0 slew and 0 capacitance violations, worst setup 21.1 ps, worst hold 11.2 ps.
    [INFO FLW-0960] ECO after round 3: 0 slew and 0 capacitance violations, worst setup 21.1 ps, worst hold 11.2 ps.
    [INFO FLW-0960] ECO after round 4: 0 slew and 0 capacitance violations, worst setup 21.1 ps, worst hold 12.0 ps.

Both levels passed ``signoff run --release`` (lane 28 checks, top 30),
and every own check passed. The own clock-tree check reads::

    PASS clock_tree skeq shift SS: worst skew within a partition 71.4 ps, across partitions 64.4 ps, insertion 461.1 ps, ...
      pass: top skew 71.4 ps over 3203 sinks (389.7 to 461.1 ps, latest u_datapath.feed_data[1346]$_DFF_P_/CLK), limit 80 ps
    PASS clock_tree skeq rate_a SS: worst skew within a partition 71.4 ps, across partitions 76.5 ps, insertion 500.8 ps, ...
      pass: top skew 71.4 ps over 3096 sinks (424.3 to 495.7 ps, latest u_datapath.feed_data[1346]$_DFF_P_/CLK), limit 80 ps

In ``shift`` the lockup latch and the registers behind ECO leaf buffers
are no longer the latest sinks: the latest is a datapath register at
461.1 ps, 5.1 ps before ``r13-b``'s latch. At FF the top's skew is 51.1
ps in the rate modes and 54.7 ps in ``shift``. Skew across partitions is
at most 76.5 ps and insertion at most 500.8 ps (``rate_a``, SS).

The rate-switch simulation on ``r13-d``'s netlists (``switch-11``, run
by ``make signoff``'s own checks) passes every reset sweep::

    PASS switch_simulation SS: completion A_TO_B 25.20 ns, B_TO_A 25.46 ns (limit 85.3 ns), 27 phase scenarios, slowest 25.46 ns, reset sweeps sweep_take 201 steps, 0 failed; sweep_request 201 steps, 0 failed; sweep_presetn 201 steps, 0 failed, shortest high 520.0 ps, shortest low 469.0 ps (limit 450 ps ...
    PASS switch_simulation FF: completion A_TO_B 25.07 ns, B_TO_A 23.33 ns (limit 85.3 ns), 27 phase scenarios, slowest 25.07 ns, reset sweeps sweep_take 201 steps, 0 failed; sweep_request 201 steps, 0 failed; sweep_presetn 201 steps, 0 failed, shortest high 511.0 ps, shortest low 485.0 ps (limit 450 ps ...

The other own checks on ``r13-d``: four-state runs of RTL and netlists
of both levels, SLVT share (87 of 19,658 top cells, 0.44%), partition
geometry, flat timing of the hierarchy in every mode and corner (worst
setup +25.2 ps in ``rate_a`` at SS, worst hold +4.9 ps in ``rate_a`` at
FF) and scan shift (20 top chains with 14,088 scan flops, 2 lane
chains). ``make handoff`` read back ``r13-d``'s views (``PASS handoff: 12
read-back checks``).

The records' figures of ``r13-d`` (``make -f scripts/records.mk
hold-buffers power-groups``): 1,596 hold cells in the top, 1,309 from the
tree stage, 180 after global routing and 107 from the ECO stage, none on
an untimed path. The top's 145.52 mW (estimate) splits into clock tree
3.41, registers 5.83, logic 9.39, hold cells 0.47, the SRAMs' Liberty
power 22.53 and the 4.0 mW a SRAM that sign-off adds (32.0), and the
lanes 71.88 mW (8.985 mW each). Since sign-off adds the locked 4.0 mW a
SRAM on top of its Liberty power, each SRAM counts twice, about 22.5 mW
in all.

6 Not run or open
=================

- ``make top-eco`` on ``r13-c``'s saved detailed route did not repeat
  the session that routed the block: its round 1 held 158 routing
  violations after a full reroute (section 5). The cause was not traced.
  ``r13-d`` does not depend on it.
- ``r13-d``'s hold slack at sign-off is +4.9 ps, where the ECO
  stage read at least +12.0 ps, its worst hold (section 3).
- ``make handoff``, the hold-cell classes and the power groups of the
  release 1.2 notes were not run on ``r13-b``; they were run on ``r13-d``
  (section 5).
- The lane was rebuilt from release 1.2's RTL and flow, and its sign-off
  figures equal ``r12-make-c``'s. Its databases were not compared by md5.
