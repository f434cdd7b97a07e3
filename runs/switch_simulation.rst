.. ===========================================================================
.. switch_simulation.rst : rate switch in the routed netlists with delays
.. ===========================================================================

=====================================
Rate switch in the routed netlists
=====================================

1 Run
=====

``scripts/switch_simulation.py`` ran the switch from rate A to rate B and
back under traffic at SS and at FF, on the final netlists of the top
(``top-signoff-2``) and of the lane (``lane-signoff-3``), 2 threads a
corner. OpenSTA wrote one flat SDF a corner from the flow's extraction of
each level (the lane's read once a copy by instance path), and Icarus
applied 723,852 arcs. Each root gate's measured rise equalled its SDF value
within 0.3 ps. The request is the ``pclk`` edge that completes the write of
``RATE``, and a root runs the new clock at its first rising edge after the
new side's enable is set. A run took about 70 minutes.

2 Results
=========

Both corners passed. The figures are listed below.

======  =========  =========  =============  ============
Corner  A to B     B to A     Shortest high  Shortest low
======  =========  =========  =============  ============
SS      35.24 ns   34.48 ns   526 ps         464 ps
FF      35.12 ns   34.36 ns   511 ps         480 ps
======  =========  =========  =============  ============

The limits are 85.3 ns (64 ``clk_rb`` cycles) and 450 ps. The last root to
change is lane 7's in both directions. No root clock and no control output
was unknown after reset, so the unknown lane pulse of the trial netlists
(design review DR17) is gone. The shortest low pulse at SS, 464 ps at lane
7, leaves 14 ps.

3 Not checked
=============

Icarus checks no setup or hold, so the crossings inside the muxes rest on
sign-off's bounds. The SRAM model has no delays, and it is on no measured
path. The lane's sign-off extraction was not used, because its SPEF names
the lane's hierarchy inside flat net names and is not read under the top.
