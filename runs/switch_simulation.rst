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

4 Order-2 netlists (``switch-2``)
=================================

The same script ran at SS and at FF on the final netlists of the order-2
top ``top-route-4`` and lane ``lane-signoff-4``, with the 27 scenarios that
request a switch in each phase of a hold and of a reset, 3 threads for both
corners (``make own-switch-simulation``, about 20 minutes). Icarus applied
347,413 arcs a corner. These netlists predate design review DR28, which
changed only the lanes' valid and gate enable during reset.

.. code-block:: text

   PASS switch_simulation SS: completion A_TO_B 35.21 ns, B_TO_A 34.45 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.54 ns, shortest high
     518.0 ps, shortest low 468.0 ps (limit 450 ps), 347413 SDF arcs applied
   PASS switch_simulation FF: completion A_TO_B 35.08 ns, B_TO_A 34.32 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.41 ns, shortest high
     507.0 ps, shortest low 486.0 ps (limit 450 ps), 347413 SDF arcs applied

The shortest pulses at each root over the whole run, in ps:

==========  ==============  ==============  ==============  ==============
Root        SS high (ps)    SS low (ps)     FF high (ps)    FF low (ps)
==========  ==============  ==============  ==============  ==============
u_lane[0]   532.0           468.0           512.0           488.0
u_lane[1]   530.0           470.0           507.0           493.0
u_lane[2]   529.0           471.0           509.0           491.0
u_lane[3]   531.0           469.0           514.0           486.0
u_lane[4]   532.0           468.0           514.0           486.0
u_lane[5]   530.0           470.0           510.0           490.0
u_lane[6]   529.0           471.0           509.0           491.0
u_lane[7]   531.0           469.0           514.0           486.0
u_root_top  518.0           482.0           507.0           493.0
==========  ==============  ==============  ==============  ==============

The slowest scenario at both corners is ``hold_clear_0`` (interface 5.4),
44.54 ns at SS. The scenarios ``rst_n_asserted`` and ``rst_n_release_0`` to
``_3`` end with PSLVERR and no switch, and ``rst_n_in_hold_wait`` and
``rst_n_in_root_wait`` return to rate A, each an outcome that its scenario
accepts (interface 5.2, 6.1, 6.2).

5 Netlists of record (``switch-3``)
===================================

``make own-switch-simulation`` ran again on the final netlists of
``top-route-7`` (after design review DR28) and ``lane-signoff-4``, both
corners side by side, 2 threads, about 20 minutes; 350,167 arcs a corner.
Both corners passed:

.. code-block:: text

   PASS switch_simulation SS: completion A_TO_B 35.25 ns, B_TO_A 34.49 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.58 ns, shortest high
     519.0 ps, shortest low 466.0 ps (limit 450 ps), 350167 SDF arcs applied
   PASS switch_simulation FF: completion A_TO_B 35.11 ns, B_TO_A 34.35 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.44 ns, shortest high
     509.0 ps, shortest low 480.0 ps (limit 450 ps), 350167 SDF arcs applied

The shortest pulses at each root over the whole run, in ps:

==========  ==============  ==============  ==============  ==============
Root        SS high (ps)    SS low (ps)     FF high (ps)    FF low (ps)
==========  ==============  ==============  ==============  ==============
u_lane[0]   532.0           468.0           519.0           481.0
u_lane[1]   530.0           470.0           511.0           489.0
u_lane[2]   531.0           469.0           512.0           488.0
u_lane[3]   532.0           468.0           518.0           482.0
u_lane[4]   533.0           467.0           518.0           482.0
u_lane[5]   531.0           469.0           514.0           486.0
u_lane[6]   531.0           469.0           513.0           487.0
u_lane[7]   534.0           466.0           520.0           480.0
u_root_top  519.0           481.0           509.0           491.0
==========  ==============  ==============  ==============  ==============

The top of this run is not signed off (record *Top closure on the frozen
RTL*). Section 3 applies here too.

6 Netlists of the signed-off top (``switch-4``)
===============================================

``make own-switch-simulation`` ran on the final netlists of ``top-eco-11``
and ``lane-signoff-4``, both corners side by side, 2 threads, about 20
minutes; 350,115 arcs a corner. Both corners passed:

.. code-block:: text

   PASS switch_simulation SS: completion A_TO_B 35.24 ns, B_TO_A 34.48 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.58 ns, shortest high
     519.0 ps, shortest low 467.0 ps (limit 450 ps), 350115 SDF arcs applied
   PASS switch_simulation FF: completion A_TO_B 35.10 ns, B_TO_A 34.35 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.44 ns, shortest high
     510.0 ps, shortest low 481.0 ps (limit 450 ps), 350115 SDF arcs applied

The shortest pulses at each root over the whole run, in ps:

==========  ==============  ==============  ==============  ==============
Root        SS high (ps)    SS low (ps)     FF high (ps)    FF low (ps)
==========  ==============  ==============  ==============  ==============
u_lane[0]   531.0           469.0           516.0           484.0
u_lane[1]   528.0           472.0           511.0           489.0
u_lane[2]   529.0           471.0           512.0           488.0
u_lane[3]   532.0           468.0           517.0           483.0
u_lane[4]   531.0           469.0           517.0           483.0
u_lane[5]   530.0           470.0           513.0           487.0
u_lane[6]   530.0           470.0           512.0           488.0
u_lane[7]   533.0           467.0           519.0           481.0
u_root_top  519.0           481.0           510.0           490.0
==========  ==============  ==============  ==============  ==============

These netlists are those of the top's sign-off run ``top-signoff-9``
(record *Top closure on the frozen RTL*). Section 3 applies here too.

7 Netlists of release 1.0 (``switch-5``)
========================================

``make own-switch-simulation`` ran as part of ``make own-checks`` on the
final netlists of ``top-eco-12`` and of the lane of ``rebuild-3`` (the
release databases, record *Top closure on the frozen RTL*, section 16),
both corners side by side on 2 cores, about 21 minutes; 349,321 arcs a
corner. Both corners passed:

.. code-block:: text

   PASS switch_simulation SS: completion A_TO_B 35.21 ns, B_TO_A 34.45 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.55 ns, shortest high
     515.0 ps, shortest low 470.0 ps (limit 450 ps), 349321 SDF arcs applied
   PASS switch_simulation FF: completion A_TO_B 35.08 ns, B_TO_A 34.33 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.41 ns, shortest high
     507.0 ps, shortest low 485.0 ps (limit 450 ps), 349321 SDF arcs applied

The shortest pulses at each root over the whole run, in ps:

==========  ==============  ==============  ==============  ==============
Root        SS high (ps)    SS low (ps)     FF high (ps)    FF low (ps)
==========  ==============  ==============  ==============  ==============
u_lane[0]   530.0           470.0           515.0           485.0
u_lane[1]   527.0           473.0           510.0           490.0
u_lane[2]   527.0           473.0           509.0           491.0
u_lane[3]   528.0           472.0           513.0           487.0
u_lane[4]   529.0           471.0           514.0           486.0
u_lane[5]   529.0           471.0           510.0           490.0
u_lane[6]   528.0           472.0           511.0           489.0
u_lane[7]   529.0           471.0           515.0           485.0
u_root_top  515.0           485.0           507.0           493.0
==========  ==============  ==============  ==============  ==============

These were the netlists of the release databases until ``rebuild-4``
replaced them (section 8). Section 3 applies here too.

8 Netlists of release 1.0 (``switch-6``)
========================================

``make own-switch-simulation`` ran as the last step of ``make signoff``
from a clean clone of commit 5f82400 (run ``rebuild-4``, record *Top
closure on the frozen RTL*, section 17), on the final netlists of both
levels of that build, both corners side by side, about 30 minutes; 349,321
arcs a corner, none left unapplied. The top's netlist differs from that
of section 7 only by the ECO stage's third round. Both corners passed:

.. code-block:: text

   PASS switch_simulation SS: completion A_TO_B 35.21 ns, B_TO_A 34.45 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.55 ns, shortest high
     516.0 ps, shortest low 469.0 ps (limit 450 ps), 349321 SDF arcs applied
   PASS switch_simulation FF: completion A_TO_B 35.08 ns, B_TO_A 34.33 ns
     (limit 85.3 ns), 27 phase scenarios, slowest 44.41 ns, shortest high
     507.0 ps, shortest low 485.0 ps (limit 450 ps), 349321 SDF arcs applied

The shortest pulses at each root over the whole run, in ps:

==========  ==============  ==============  ==============  ==============
Root        SS high (ps)    SS low (ps)     FF high (ps)    FF low (ps)
==========  ==============  ==============  ==============  ==============
u_lane[0]   531.0           469.0           515.0           485.0
u_lane[1]   528.0           472.0           510.0           490.0
u_lane[2]   528.0           472.0           509.0           491.0
u_lane[3]   529.0           471.0           513.0           487.0
u_lane[4]   530.0           470.0           514.0           486.0
u_lane[5]   530.0           470.0           510.0           490.0
u_lane[6]   529.0           471.0           511.0           489.0
u_lane[7]   530.0           470.0           515.0           485.0
u_root_top  516.0           484.0           507.0           493.0
==========  ==============  ==============  ==============  ==============

This is the switch record of release 1.0. Section 3 applies here too.
