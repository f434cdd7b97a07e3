.. ===========================================================================
.. top_route.rst : routing the order-2 top
.. ===========================================================================

==============================
Top route on the order-2 lane
==============================

1 Runs
======

The order-2 top was taken from synthesis to GDS with
``make top-final LANE_VIEW_STAGE=6_final``, 8 threads, against the views of
the signed-off lane (``lane-signoff-4``). Three runs stopped on the way, and
each stop changed a script.

2 Causes and fixes
==================

The first run stopped in global routing:

.. code-block:: text

   [ERROR GRT-0209] Pin adc_data[0] is completely outside the die area and
   cannot bet routed.

The 128 ADC pins of a column were placed 8 M7 tracks apart, and with the
strap tracks skipped a group ran 80 um, wider than the 83.856 um column
pitch allows at the die's west edge. They now take 6 tracks a pin, and
``flow/skeq/pins.tcl`` stops on any pin beyond the die.

The second run (``top-route-3``) routed globally with no overflow, but the
detailed router stayed at 166 to 169 violations from its 8th to its 17th
pass, all within 0.2 um of the upper lanes' south edge:

.. code-block:: text

   violation type: Metal Spacing   srcs: net:feed_data\[1241\] net:VSS
     bbox = (43.3920, 112.8850) - (43.4160, 112.8880) on Layer M5
   115 Metal Spacing, 33 Lef58EolKeepOut, 18 Short; 144 on M5, 22 on M4

The spine's M5 straps ended 0.152 um below the lane edge, under lane pins on
the same tracks, so a via up to such a pin had no room. The lanes' macro
grid now has a halo of 1 um, which ends the straps 1.24 um below the edge
(read back in the floorplan database), while M7 to M9 still cross the
lanes. The run was stopped.

The third run stopped in the repair after global routing:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin
     'u_root_top.u_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net4648

``test_mode`` drives held root cells and free logic on one net. Before
global routing, each held input on such a net now gets a buffer of its own
(``flow/skeq/route.tcl``, four nets), and repair works on the rest.

3 ECO stage
===========

After detailed routing, ``flow/common/eco.tcl`` extracts the routed block
with the kit's rules and times it with the flow's constraints. On the
routed cubic top of record it read the same 51 slew misses as sign-off:

.. code-block:: text

   [INFO FLW-0960] ECO before: 51 slew and 0 capacitance violations, worst
     setup -62.1 ps, worst hold -9.7 ps.

Its first form removed only the wires of the 1,168 nets at changed cells,
and the detailed router, which treats every net afresh in a new session,
counted over a million violations against the old wires and then crashed
(signal 11). The stage now removes every signal wire and routes the block
again on guides updated for the changed nets, which costs one more
detailed route.

4 Run of record
===============

``top-route-4`` used the scripts above. The tree (``top-cts-9``) placed 1,975
hold buffers; the balance lines of the clock stage read:

.. code-block:: text

   [INFO FLW-0967] clk_ra: lane registers at about 505.1 ps and the top's at
     469.9 ps; 1 buffers at the top's root input, the top's registers now at
     494.3 ps.
   [INFO FLW-0967] scan_clk: lane registers at about 415.6 ps and the top's at
     428.5 ps; 1 buffers at every lane pin, the top's registers now at 428.5 ps.

Global routing ended with no overflow after the overflow passes, and the
repair after it left hold at -12.2 ps in the flow's constraints (104 hold
buffers). The detailed router reached 0 violations in its 6th pass. The ECO
stage then read and repaired:

.. code-block:: text

   [INFO FLW-0960] ECO before: 3 slew and 0 capacitance violations, worst
     setup -199.7 ps, worst hold -5.0 ps.
   [INFO FLW-0962] ECO: 220 cells added, resized or moved, 21757 wires removed.
   [INFO FLW-0960] ECO after: 16 slew and 2 capacitance violations, worst
     setup -186.7 ps, worst hold 1.1 ps.

The second detailed route also ended with 0 violations. Hold came out
positive, but the new route left more slew misses than the first (16
against 3), because the stage routes every net again and its wires differ
from those that repair was judged on. The setup figure is the flow-only
``scan_in`` path of the run table's note. A better ECO keeps the first
route's wires on the nets it did not touch, which this router did not allow
in one session.

Sign-off's ``routing`` check then found the router's patch wires missing
from the final database (12,392 ``Min_Area`` markers on M2 and corner
spacing on M2 to M7), with the note that extraction drops them. The ECO
stage had extracted the live database after the second detailed route.
The stage now writes a copy and extracts it in a session of its own
(``flow/common/eco_extract.tcl``), so the routed database keeps its
patches; that form has not yet been run on the top.
