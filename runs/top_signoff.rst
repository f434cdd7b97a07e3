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
  ``runs/signoff/skeq_first.txt``.
- ``top-signoff-2`` is the top of record, built from the frozen RTL with the
  fixes below. Its check lines are in ``runs/signoff/skeq.txt``.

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
