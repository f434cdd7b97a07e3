.. ===========================================================================
.. top_clock_tree.rst : top clock tree trials and the tree of record
.. ===========================================================================

=====================================
Top clock tree
=====================================

1 Run
=====

The first clock tree of the placed top (``top-cts-1``) used the tree
builder's defaults. Six trees (``cts-a`` to ``cts-f``) were then built from
the same placed database in scratch sessions, 2 threads each, and read at SS
with placement parasitics, first in the flow's mode and then in ``rate_a``
(``report_clock_latency`` on ``clk_ra`` and the clock path to each lane's
``clk_ra`` pin). The lanes were the views of the routed trial lane, whose
internal insertion at SS is 262 to 297 ps on ``clk_ra`` rising.

2 Cause and fix
===============

With the defaults, the tree builder balanced the top's registers against
the lanes' internal insertion taken from their Liberty views. It put a chain
of 29 delay buffers ahead of the rate-mux synchronizers and four ahead of
the register tree, so the top's registers were clocked 893 ps after the port
and a lane's registers at about 560 ps. Hold at the top's output registers,
which capture the lanes' outputs, was 183 ps short, and hold repair stopped
on the held synchronizer flops (RSZ-3009).

Three changes were made, each judged on the trial trees.

- The lanes' insertion is left out of the balance and no delay buffers are
  inserted (``-no_insertion_delay``, ``-delay_buffer_derate 0``). The lane
  pins and the top's root input are then reached at about the same time,
  and the identical root chains below keep the partitions together.
- The tree builder's two buffers between the top's test mux and its root
  gate are removed after the tree is built. In the lane those cells are
  joined directly, and the buffers made the top's chain 95 ps longer.
- The top infers no clock gates. Behind an inferred gate the history
  registers were clocked up to 150 ps after the free registers, which the
  tree builder balances only coarsely (``cts-d`` read 766 ps at one of them
  in ``rate_a``).

Long segments of BUFx12f (150 um between buffers, a BUFx12f root buffer) cut
two levels from the spine's tree. The trial figures are listed below, at SS
with the SDC's 5% late derate.

=========  ========================================  =============  ==============
Tree       Settings                                  Lane clk_ra    Top register
                                                     pin            (one path)
=========  ========================================  =============  ==============
top-cts-1  defaults                                  290 ps         893 ps
cts-a      no insertion delay, no delay buffers      274 ps         621 ps
cts-b      as cts-a, clusters of 30 within 80 um     274 ps         624 ps
cts-c      as cts-b, buffers 100 um apart            286 ps         677 ps
cts-d      as cts-b, buffers 150 um apart, BUFx12f   250 ps         595 ps
=========  ========================================  =============  ==============

The settings of ``cts-d`` were kept, with the clock gates removed from the
top's synthesis. In the flow (``top-cts-2``) repair then stopped at -419 ps
on scan ports that reach pclk flops under a rate-clock budget, and again on
the held synchronizer flops. Those port paths are false outside shift, where
``scan_en`` is 0 by case analysis, and only the root gates and muxes stay
held now. After repair (``top-cts-3``) the worst setup slack in the flow's
mode is -55.5 ps, from ``scan_in[11]`` straight to the lane 3 pin
``scan_in[1]``, and hold is -4.6 ps against a 10 ps margin. Repair added
2,617 hold buffers, most of them on shift paths. The SRAM clock pins are taken off the root net before the
tree is built and hung on the nearest leaf of the register tree after it,
1 to 21 um from its driver.

3 Not checked
=============

These figures rest on placement parasitics and on one register path each,
and the lane's internal insertion comes from its view. The skew and
insertion of record are those of the flat timing script on the routed
netlists, which had not run when this record was written.
