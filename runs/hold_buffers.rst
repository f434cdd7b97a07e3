.. ===========================================================================
.. hold_buffers.rst : hold buffers of release 1.0 by endpoint class
.. ===========================================================================

=================================
Hold buffers of the release top
=================================

1 Run
=====

The release top (``rebuild-4``) carries 4,392 hold buffers against 14,477
cells after synthesis and 22,073 standard cells placed. By the LEF sizes of
their cells they take about 396 um2, 13.7% of its 2,898 um2 of
standard-cell area. This record sorts them by the endpoint whose hold path
they sit on, as the starting point of a power and area job. Nothing in the
design or the flow was changed for it.

``scripts/hold_buffers.tcl`` generated the tables of section 2 (``make -f
scripts/records.mk hold-buffers`` with ``RECORD_TOP_RESULTS`` and
``RECORD_LANE_VIEWS`` set to ``rebuild-4``'s results and lane views, one
OpenROAD session on one thread, 13 minutes). It reads ``6_final.odb`` with
the flow's SDC and extraction of it (``6_final.sdc``, ``6_final.spef``),
the platform's FF Liberty files, the SRAM's view and the lane's fast view.
This is the flow's own mode, in which ``test_mode`` and ``scan_en`` are
free, so functional and shift paths are timed in one session as the flow's
repair saw them.

The flow's repair names every hold buffer ``hold<N>`` and never reuses a
name within a build. A buffer's stage is the first of ``4_1_cts.odb`` and
``5_1_grt.odb`` that holds its name, and the rest came from the route ECO.
Each buffer counts once, under the worst hold path through its output (for
a chain of buffers, through the last one), and that path's startpoint and
endpoint give its class. The classes are tried in the order below.

==============  ==================================================================
Class           Worst hold path through the buffer
==============  ==================================================================
scan            ends on a scan input or scan enable (SI, SE), on a lane's
                ``scan_in``, ``scan_en`` or ``test_mode``, or on ``scan_out``, or
                starts at ``scan_in``, ``scan_en`` or ``test_mode``
adc_input       starts at ``adc_data`` or ``adc_valid``
lane_input      ends on any other input pin of a lane
lane_output     starts at a lane's output pin
output_port     ends on any other output port
sram_input      ends on an SRAM pin
feed_register   ends on a feed or history register (``u_datapath.feed_data``,
                ``u_datapath.history_tail``)
other           any other path
==============  ==================================================================

2 Counts
========

The buffers are counted below by class and by the stage that added them.
Endpoints counts the distinct endpoints of the classes' paths, and the
slack is that of the worst hold path through each buffer at FF on the final
database, the lowest and the median. The flow's margin is 10 ps in the tree
and global-route stages and 12 ps in the ECO.

==============  ======  ============  =========  =====  =========  ================
Class           Tree    Global route  Route ECO  Total  Endpoints  Slack, ps
==============  ======  ============  =========  =====  =========  ================
lane_output     358     1,265         0          1,623  638        15.3 to 28.3
scan            496     259           366        1,121  916        6.2 to 46.9
sram_input      531     15            217        763    404        14.5 to 50.8
adc_input       540     160           0          700    513        0.7 to 35.1
feed_register   44      69            32         145    76         11.7 to 39.5
other           24      10            6          40     39         12.3 to 46.9
lane_input      0       0             0          0      0
output_port     0       0             0          0      0
all             1,993   1,778         621        4,392
==============  ======  ============  =========  =====  =========  ================

The stage totals equal the flow's own counts, so no hold buffer was removed
after its stage:

.. code-block:: text

   4_1_cts.log    [INFO RSZ-0032] Inserted 1993 hold buffers.
   5_1_grt.log    [INFO RSZ-0032] Inserted 1778 hold buffers.
   5_2_route.log  [INFO RSZ-0032] Inserted 621 hold buffers.

The tree stage and the ECO take the kit's delay cells off the dont-use list
for their own repair and used HB4xp67 (about 36 ps at FF), all but one of
them. Global route runs the flow's stock repair, to which the delay cells
are barred, and inserted 1,778 BUFx2 of about 10 ps each.

3 Cause of the largest class
============================

The lane outputs account for 1,623 buffers on 638 of the 648 lane output
bits (1,619 on ``u_datapath.out_data``, 4 on ``row_valid``), from 85 behind
lane 2 to 354 behind lane 7. Each output drives an output register of the
top directly, a full cycle later and with no logic between, so hold is set
by the clocks alone. The lane's fast view folds the lane's own
tree, its output register and the output wire into one clock-to-output arc
with a single late table (``clk_ra`` to ``out_data[46]`` 205.5 ps at the
lightest load), which the top's SDC takes 10% early. The tree builder
balances the lanes' registers against the top's at the slow corner:

.. code-block:: text

   [INFO FLW-0967] clk_ra: lane registers at about 499.3 ps and the top's at
     470.7 ps; 1 buffers at the top's root input, the top's registers now at
     495.1 ps.

At FF the top's output register is clocked 195 ps after the lane's clock
pin, and the lane's arc, taken 10% early, is 185.5 ps. Without buffers the
data would reach the register at 319.9 ps, before its own clock edge, and
it must hold until the edge plus the uncertainty (8 ps) and the hold time
(5.4 ps). The two clock paths part after the first level of the ``clk_ra``
tree, so reconvergence gives back only 10.6 ps of their derates. The
typical path below (``u_lane[7]/out_data[46]`` to ``out_data[396]``, FF,
``clk_ra``, final database) has five BUFx2 from global route:

.. code-block:: text

   134.2 ^ u_lane[7]/clk_ra (skeq_lane)
   319.8 v u_lane[7]/out_data[46] (skeq_lane)
   330.0 v hold10347/Y (BUFx2_ASAP7_75t_L)
   ...
   368.8 v hold9866/Y (BUFx2_ASAP7_75t_L)
   368.9 v u_datapath.out_data[396]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   328.9 ^ u_datapath.out_data[396]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0   clock uncertainty
   -10.6   clock reconvergence pessimism
     5.4   library hold time
   331.7   data required time
    37.2   slack (MET)

The same path is compared below at each stage. The tree-stage figures come
from ``4_1_cts.odb`` with placement parasitics and the tree's M5 wire
estimate, as the flow's own repair read them there. The global-route figure
is the flow's log line, since the global-route parasitics were not rebuilt.

=============================  ===============  ==================  ===============
Figure, FF, ``clk_ra``         Tree stage       Global route (log)  Final database
=============================  ===============  ==================  ===============
lane 7 clock pin               161.2 ps         n/r                 134.2 ps
``out_data[396]`` clock pin    314.7 ps         n/r                 328.9 ps
hold buffers on the path       none             5 BUFx2 added       5 BUFx2
slack without those buffers    +31.4 ps         -36.0 ps            -11.8 ps
slack                          +31.4 ps         n/r                 +37.2 ps
=============================  ===============  ==================  ===============

.. code-block:: text

   5_1_grt.log  [INFO RSZ-0046] Found 863 endpoints with hold violations.
           20 |       0 |      22 |            0 |    +0.0% | -36.015 | -6173.050 |
             u_datapath.out_data[396]$_DFF_P_/D

At SS the same path holds about +16 ps without its buffers (lane pin
191.0 ps, arc 325.2 ps, register clock pin 503.7 ps), so the class is an FF
matter. Two causes combine. First, the lane's arc, most of it the lane's
own tree, shrinks from SS to FF by a factor of 0.57 and the spacing of the
two clock pins only by 0.62, while the tree builder balances lanes and top
at SS and the whole arc is taken 10% early. Second, most of the class (1,265) was added
at global route, whose parasitics put these paths about 24 ps below what
the final extraction gives, with 10 ps buffers only. The class now holds
15.3 to 28.3 ps (lowest to median) against the 10 ps margin, so the median
path carries about two BUFx2 more than the final parasitics need.

4 Other classes
===============

The scan class is the shift path from a register's output to the next
register's SI pin, which has no logic and needs its own skew covered. The
ADC inputs come from the SDC's zero minimum input delay, counted from the
mean clock arrival at the port registers. Every input register clocked
later than that mean needs the difference, the uncertainty, its hold time
and the margin in wire and buffers, which took one buffer on 387 of the 513
inputs and two to four on the rest. The worst hold path of sign-off,
``adc_data[399]`` to ``input_row[399]`` (+8.8 ps, FF), is of this class.
The SRAM class is the write data from ``u_datapath.out_data`` to
``wd_in``, against the SRAM view's hold time taken 10% up by the SDC
(55.0 ps at FF), an estimate on the typical-only model.

5 Not checked
=============

A buffer counts under the path that is worst through it now, which need
not be the path that it was inserted for, and a buffer on a net shared by
two classes counts once. Only FF and the flow's mode were searched, not
SS or the sign-off modes. No buffer was removed to see
whether hold still closes, and the slack without buffers is the final
slack less the buffers' delays on the reported path. The global-route
parasitics were not rebuilt, so the global-route figure rests on the
flow's log. The SRAM figures are estimates on its typical-only model.
