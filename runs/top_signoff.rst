.. ===========================================================================
.. top_signoff.rst : top routed, to GDS and through sign-off
.. ===========================================================================

=====================================
Top sign-off runs
=====================================

1 Runs
======

Both runs took the top from synthesis to GDS with the flow's targets on 8
threads, against the views of the signed-off lane (record *Lane sign-off
run*), and then ran ``signoff run`` in ``rate_a``, ``rate_b`` and ``shift``
at SS, TT and FF with the deck on the windows that sign-off draws.

- ``top-signoff-1`` is the first routed top. Its RTL predates the change of
  design review DR17, and it was signed off under a scratch name with the
  constraints of its day. Its check lines are in
  ``runs/signoff/skeq-top-signoff-1.txt``.
- ``top-signoff-2`` is the top of record, built from the frozen RTL with the
  fixes below. The check lines of its rerun ``top-signoff-3`` are in
  ``runs/signoff/skeq-top-signoff-3.txt``.

2 Cause and fix
===============

The first run passed 21 checks, the kit's deck, LVS against the layout's
pins, routing, levels and the die-area goal among them, and failed nine.
Each was traced to its cause, and the fixes went into the second run.

==============  ======================================  =========================================
Check           Finding in top-signoff-1                Fix for top-signoff-2
==============  ======================================  =========================================
crossings       chains passed through the switch        synchronizer flops are left out of scan
                controller's synchronizer first stages
clocks          leaf slews up to 201 ps at TT (60       leaf clusters left to the tree builder
                allowed), 70 ps spread at the output
                registers (50 allowed)
ir              2.9% on VDD and 3.0% on VSS inside      M7 straps every 5.12 um, M8 and M9 at
                the lower lanes (2% allowed)            their 2.0 um maximum
electrical      192 pins over the slew limit at SS      20% slew and capacitance margins in repair
slack           -352 ps hold in ``shift`` from the      that crossing bounded and cut for hold
                top root's synchronizer to a pclk-side  in ``shift``
                synchronizer
constrained     scan port paths to pclk flops cut       bounded by two periods instead
                without a bound
structure       lockup latches and 24 unread APB        listed, with their reasons
                inputs not listed
rtl             lane enables differ from the RTL        the RTL of DR17 is in the second run
record          no row                                  written with ``--record`` once passing
==============  ======================================  =========================================

The figures of the first run are listed below.

=========================  =================
Figure                     top-signoff-1
=========================  =================
Setup slack, worst (SS)    +6.7 ps (``rate_a``)
Hold slack, rate modes     +2.0 ps (FF)
Hold slack, ``shift``      -351.7 ps (SS)
Clock latency (SS)         510 ps
Static drop                3.0% (VSS)
Power (typical)            238.2 mW, 214.9 mW of it in the lanes
Wire length                688,100 um
Cell area (top's own)      2,981 um2
=========================  =================

3 Top of record
===============

The second run (``top-signoff-2``) passed crossings, IR, structure,
constrained, DRC on the drawn windows, LVS against the layout's pins,
routing, levels, goals and the bench and coverage on the netlists. Four
checks stay open, each listed in ``signoff/pending`` with its figure.

========================================  =================  =================
Figure                                    top-signoff-1      top-signoff-2
========================================  =================  =================
Setup slack, worst (``rate_a``, SS)       +6.7 ps            -26.2 ps (1 path)
Hold slack, rate modes (FF)               +2.0 ps            -2.8 ps (1 pin)
Hold slack, ``shift`` (SS)                -351.7 ps          +29.0 ps
Setup slack, ``rate_b`` (SS)              +84.9 ps           +72.3 ps
Pins over the slew limit (SS)             192                51
Clock-pin slew (TT)                       201 ps             125 ps
Port-register spread (``rate_a``, SS)     70 ps              59 ps
Static drop                               3.0%               1.74%
Power (typical)                           238.2 mW           239.7 mW
Wire length                               688,100 um         685,160 um
========================================  =================  =================

The setup miss is one estimator path, from the ``estimating`` flag to a row
buffer bit, which the tree's latency moved. The hold miss is at one SRAM
data input. Both, and the 51 slew misses (most on long nets from placement
buffers and on output buffers), are left for an ECO on the routed database.
The clock-pin slew misses are on the net from the top's test mux to its
root gate, whose buffers are removed after the tree is built (record *Top
clock tree*); the mux then drives the gate and three registers alone.
Static drop fell from 3.0% to 1.74% with the wider grid.

The RTL check finds 201 of 4,225 registers (the accumulator of lane 1) and
ten delay inputs of lane 1 that differ from the RTL over random cycles, in
both runs, while equivalence between the final and the synthesized netlist
is proved. Its cause was not traced in this run.

The layout picture of the second run is ``runs/skeq_final.png``.

4 Own checks on the routed netlists
===================================

The project's own checks ran on the final netlists of both levels. Flat
timing and the clock-tree check read the flow's extraction of each level
(``6_final.spef``, the lane's by instance path), because the lane's
sign-off SPEF names the lane's hierarchy inside flat net names and is not
read under the top. Their lines are listed below, one a mode at the binding
corner.

.. code-block:: text

   PASS scan_shift skeq: 20 chains, 23318 scan flops, 4058 cycles, 963 s
   PASS vt_share skeq: SLVT 107 of 22823 standard cells (0.47%), limit 25%
   PASS partition_geometry skeq: 14 channels, widest 9.98 um, limit 10 um
   FAIL four_state skeq (netlist): u_lane[0..7] out_valid unknown 60.0 to 65.5 ns
   FAIL flat_timing skeq rate_a SS: setup WNS -26.2 ps, hold WNS 26.2 ps
   FAIL flat_timing skeq rate_a FF: hold WNS -2.8 ps
   PASS flat_timing skeq rate_b SS: setup WNS 72.3 ps, hold WNS 25.7 ps
   FAIL flat_timing skeq shift FF: setup WNS 399.2 ps, hold WNS -34.1 ps
   FAIL clock_tree skeq rate_a SS: skew within 97.5 ps, across 119.6 ps, insertion 615.4 ps
   PASS clock_tree skeq rate_a FF: skew within 75.3 ps, across 91.2 ps, insertion 407.9 ps
   FAIL clock_tree skeq shift SS: skew within 192.4 ps, across 247.5 ps, insertion 678.8 ps

Flat timing agrees with sign-off on the two rate-mode misses. In shift it
finds hold misses of up to 34.1 ps at the APB registers, whose ``scan_clk``
comes through the ``pclk`` test mux after the top's root, which sign-off's
timing of the top with the lane views does not show. The lanes' trees are
within 13.5 ps each. The top's spread comes from the SRAM clock pins on
leaves far from their drivers (the latest pin is SRAM 4's at 615 ps) and,
in shift, from the ``pclk`` branch and the lockup latches. The four-state
miss follows from DR17: the lane gates stay closed while the rate domain
is in reset, so a lane is first clocked, and reset, after ``rst_n``
releases.

5 Order-2 top (top-signoff-3)
=============================

``signoff run signoff/skeq.toml --record -j 8`` ran on ``top-route-4``, the
order-2 top built against the signed-off lane of ``lane-signoff-4``. The
command's last lines:

.. code-block:: text

   SIGNOFF FAIL skeq (not signed off): 21 passed; failed: rtl, crossings,
     routing, drc, lvs, clocks; open: slack, electrical
   figures: synth_cells=14293 die_area_um2=55038 cell_area_um2=2779.4
     power_mw=152.28 setup_slack_ns=0.019553 hold_slack_ns=-0.002852

The failures have four causes.

- ``rtl`` and ``clocks`` pass; each failed on its stale pending row
  ("nothing fails under the pending row"). The rtl check's 201 registers of
  top-signoff-2 are gone with the per-element array mapping (record *Top
  netlist against RTL: register names*), and the clock checks pass with the
  gated tree, the SRAM leaves and the root row.
- ``crossings`` listed four crossings with no entry: the cross-coupled
  enables of the top's rate mux and their acknowledges to the switch
  controller. The lane's configuration lists the first kind, the top's did
  not. With two entries added, ``--only crossings`` passes (15 of 15).
- ``routing``, ``drc`` and ``lvs`` read the router's patch wires missing
  (12,392 M2 minimum-area markers, 143 M2.S.6 and 1,043 M3.S.6 of the deck,
  three M2 wires missing from the GDS). The ECO stage's extraction of the
  live database dropped them (record *Top route on the order-2 lane*).
- ``slack``: one scan link from ``root_enable``, which the root row puts on
  the ungated clock ahead of the root gate, to ``u_datapath.out_data[50]``
  misses hold by 2.9 ps at FF. ``electrical``: 16 pins over the slew limit
  at SS after the ECO stage's second route, worst 487 ps.

The figures against the cubic top of record are listed below.

=======================  ================  ================
Figure                   top-signoff-2     top-signoff-3
=======================  ================  ================
die                      466.56 x 233.28   331.776 x 165.888
setup, worst             -26.2 ps          +19.6 ps
hold, worst (FF)         -2.8 ps           -2.9 ps
slew misses at SS        51                16
static drop VDD / VSS    1.74%             1.39% / 1.46%
power, TT, workload      239.7 mW          152.3 mW
clock checks             fail              pass
rtl check                fail              pass
=======================  ================  ================

The project's own checks on the netlists of ``top-route-4`` gave the lines
below.

.. code-block:: text

   PASS scan_shift skeq: 20 chains, 14079 scan flops
   PASS vt_share skeq: SLVT 83 of 20372 standard cells (0.41%)
   PASS partition_geometry skeq: 14 channels, widest 9.97 um
   FAIL four_state skeq (netlist): power-up: u_lane[0] out_valid unknown in
     36 samples, 60.0 to 63.5 ns (each lane alike)
   FAIL flat_timing skeq rate_a SS: setup WNS -2.7 ps; rate_a FF: hold WNS -2.9 ps
   PASS flat_timing skeq rate_b SS, shift SS
   FAIL clock_tree skeq rate_a SS: top skew 80.7 ps (428.9 to 509.6 ps),
     across partitions 87.6 ps, insertion 516.5 ps
   FAIL clock_tree skeq shift SS: top skew 128.7 ps (latest a lockup latch),
     across partitions 102.9 ps
   PASS clock_tree skeq rate_a FF, rate_b FF

The rate-switch simulation was not run on these netlists.

Clock gating was judged in a power session of its own on the sign-off
database and activity: the top's own cells draw 43.13 mW with the gates and
44.25 mW with every pin behind a gate given the activity of the gate's
clock input, so the gates save about 1.1 mW (2.5%) in the workload, where
the history row's and the estimator's groups are enabled nearly every
cycle. This is an estimate on the same layout, not a second design.
