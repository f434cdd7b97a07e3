.. ===========================================================================
.. top_clock_gating.rst : the top's gated tree on the order-2 lane
.. ===========================================================================

==================================================
Top clock tree with clock gates, order-2 lane
==================================================

1 Run
=====

The top was synthesized with clock gates for groups of eight flops or more
(13 gates over 633 of its 3,185 flops) against the order-2 lane and placed
once. Clock trees ``top-cts-4`` to ``top-cts-8`` were built from that same
placed database, 2 to 8 threads each, with the lane views of the routed
order-2 lane. Arrivals at every register clock pin of the top and at each
lane's ``clk_ra`` pin were read in an OpenSTA session on each clock-tree
database, at SS with placement parasitics and the ``rate_a`` case analysis
of sign-off (``constraints/skeq_rate_a.sdc``). The lane's own tree adds 218
to 276 ps after its pin (its slow view's clock tree paths on ``clk_ra``).

2 Causes and fixes
==================

The first tree (``top-cts-4``) spread the top's registers from 377 to
526 ps. Three causes were found in the tree and the log.

- The tree builder's 150 um segments left long branches that clock-net
  repair then buffered one by one (``max_length`` and ``wire`` buffers on
  some branches of the trunk only). With 100 um segments every branch is
  buffered alike (``top-cts-5``: 441 to 510 ps).
- Each clock gate and the ``pclk`` mux's ``scan_clk`` leg hang on a leaf,
  so their registers came 70 to 125 ps late. Moving the gate's clock pin to
  an upper net left it on a wire of up to 83 um with 123 to 153 ps of slew
  (design review DR24). In ``top-cts-7`` each branch is driven by a new
  BUFx8 beside the chosen net's driver. The log gives each group's offset
  from the free registers' mean, -28 to +16 ps.
- The eight lane clock pins of a clock hang on one cluster and were reached
  from 171 to 250 ps. Early pins get BUFx2 chains (27 ps a buffer at SS),
  236 to 264 ps in ``top-cts-7``. ``top-cts-8`` then compares the lanes'
  registers (pin plus the lane's own tree) with the top's in each clock's
  own mode and delays the earlier side: one buffer at the top's root input
  for ``clk_ra`` and ``clk_rb``, two at every lane pin for ``scan_clk``.

The SRAM clock pins each get a leaf buffer of their own beside the pin
edge.

3 Results
=========

The trees are compared below. Register figures are the top's registers
behind its root gate, from the 1st percentile to the latest (the six
registers of the root chain itself sit ahead of the gate). Hold buffers are
those that the flow's repair added after the tree.

==========  =========================================  ==============  ============  =============
Run         Change                                     Top registers   Lane pins     Hold buffers
==========  =========================================  ==============  ============  =============
top-cts-3   cubic top of record, no clock gates        n/r             n/r           2,617
top-cts-4   gates, branches moved without buffers      377 to 526 ps   171 to 250    3,083
top-cts-5   100 um segments                            441 to 510 ps   171 to 250    2,452
top-cts-6   100 um segments, no clock-net repair       472 to 541 ps   198 to 262    2,479
top-cts-7   buffered branches, lane pin chains         445 to 492 ps   236 to 264    1,974
top-cts-8   lanes and top balanced by mode             469 to 517 ps   236 to 264    1,701
==========  =========================================  ==============  ============  =============

In ``top-cts-8`` the lanes' registers lie at about 454 to 540 ps and the
top's at 469 to 517 ps in ``rate_a`` at SS, so the spread across levels is
at most about 71 ps at this stage, against 100 ps. The settings of
``top-cts-8`` are the flow's.

4 Not checked here
==================

These figures rest on placement parasitics and on the SRAM's typical-only
model. ``rate_b``, ``shift`` and FF were read only through the flow's own
log, and the routed figures come from the project's clock-tree script on
the final netlists (record *Top sign-off runs*).
