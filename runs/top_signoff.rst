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
