.. ===========================================================================
.. lane_signoff.rst : lane routed, to GDS and signed off
.. ===========================================================================

=====================================
Lane sign-off run
=====================================

1 Run
=====

``make lane-final`` from synthesis to GDS on 8 threads (cores 0 to 7), then
``signoff run signoff/skeq_lane.toml`` in ``rate_a``, ``rate_b`` and
``shift`` at SS, TT and FF, with sign-off's own extraction. The run of record
(``lane-signoff-3``) ended in SIGNOFF PASS and wrote the lane's row of
``runs/signoff.csv``. The check lines of its rerun ``lane-signoff-4`` are in
``runs/signoff/skeq_lane-lane-signoff-4.txt``
and its layout picture is ``runs/skeq_lane_final.png``.

2 Cause and fix
===============

The first sign-off of the routed lane (``lane-signoff-1``) failed on three
items beside the pending rows that were then stale. The scan output buffers
were named after their ports, brackets included, and the extracted
parasitics could not be matched to them, so four nets had no parasitics and
the power and drop analysis stopped. The buffers are now named without
brackets. The ports ``lane_en``, ``rst_n`` and ``test_mode`` reached the
hand-instantiated root and reset cells with no buffer, which the flow's port
buffering passes by; each now gets a buffer after global placement.
Equivalence failed on the scan flops until the scan ports and ``scan_en``
were declared as inserted after synthesis. The lane was then rerun from the
floorplan (``lane-final-3``) and signed off twice, once to find the stale
rows and once with ``--record``.

The figures of the first and the final run are listed below.

=========================  ================  ================
Figure                     lane-signoff-1    lane-signoff-3
=========================  ================  ================
Setup slack, worst         +33.5 ps          +27.0 ps
Hold slack, worst (FF)     +8.4 ps           +7.3 ps
Parasitics                 4 nets missing    complete
Port buffers               3 ports missing   complete
Cell area                  4,609.9 um2       4,611.3 um2
Wire length                111,360 um        111,291 um
Verdict                    FAIL              PASS
=========================  ================  ================

3 Figures
=========

The slack of each mode at SS, the worst corner for setup, and at FF for hold
is listed below.

========  =============  ============
Mode      Setup (SS)     Hold (FF)
========  =============  ============
rate_a    +27.0 ps       +7.3 ps
rate_b    +350.4 ps      +7.3 ps
shift     +62.2 ps       +7.3 ps
========  =============  ============

Static drop is 1.9 mV (0.27%) at the typical corner against the lane's 1%
share, and power is 20.0 mW there. Clock latency reads 360 ps and clock-pin
slew 16 ps. The deck ran on 36 of the die's 88 windows, as sign-off draws
them, with no marker in a judged rule. The lane has no LVS deck of the kit,
so sign-off traced the GDS's metal to the cells' pins. Equivalence rests on
20,000 random cycles for 560 of 8,198 compare points, which the proof left
open.

The project's own checks on the final lane netlist gave the lines below.

.. code-block:: text

   PASS scan_shift skeq_lane: 2 chains, 2523 scan flops, every scan_out equals
        its scan_in after the chain's length, 4058 cycles, 107 s
   PASS vt_share skeq_lane: SLVT 56 of 36247 standard cells (0.15%), limit 25%
   PASS partition_geometry skeq_lane: core utilization 62.70% (4642 of 7403 um2)
   PASS four_state skeq_lane (netlist): no unknown control output after
        power-up, rst_n resets, 10000 samples

4 Not checked
=============

Sign-off's figure of 83 ps clock skew covers every clock pin of the lane,
the falling-edge synchronizers included. The project's own skew figure,
between registers behind the root gate, comes from the flat run of the top
and is recorded with it. The hold slack of 7.3 ps is within the 4 to 6 ps by
which a block's hold can read worse in flat timing than alone.

5 Order-2 lane (lane-signoff-4)
===============================

The lane was rebuilt at Farrow order 2 with rounded products
(``make lane-final``, 8 threads) and signed off with
``signoff run signoff/skeq_lane.toml --record``. Two runs before it decided
the flow. The first order-2 lane stopped in hold repair after the tree with
RSZ-3009: the reset synchronizer's second stage missed its hold margin and
repair could not put a buffer between the two held stages. Nets whose every
pin is a held cell are now held too, and the two stages join the root's
fence, so that both hang on one leaf. In the next run the reset
synchronizer was the worst hold path at +1.8 ps (FF), with the stages on
two leaves; with the fence it is no longer the worst. The command's own
lines are below.

.. code-block:: text

   SIGNOFF PASS skeq_lane: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   figures: synth_cells=15855 die_area_um2=3657.4 core_area_um2=3388.4
     cell_area_um2=2149.1 wire_length_um=51589 power_mw=9.6433 period_ns=1
     setup_slack_ns=0.031105 hold_slack_ns=0.00936 timed_endpoints=9865
   ir  drop/VDD 0.367 % (at most 1), drop/VSS 0.33229 % (at most 1)

The order-2 lane against the cubic lane of record is listed below.

======================  =================  =================
Figure                  lane-signoff-3     lane-signoff-4
======================  =================  =================
Farrow order            3                  2, rounded
cells after synthesis   35,912             15,855
die                     107.62 x 72.47 um  73.887 x 49.500 um
cell area               4,611 um2          2,149 um2
setup, rate_a, SS       +27.0 ps           +31.1 ps
hold, FF                +7.3 ps            +9.4 ps
static drop, VDD        0.27%              0.37%
power, TT, rate_a       20.0 mW            9.6 mW
======================  =================  =================

The project's own checks of the order-2 lane run with the top's and are
recorded with it.
