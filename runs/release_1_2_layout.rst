.. ===========================================================================
.. release_1_2_layout.rst : layout runs of release 1.2
.. ===========================================================================

==================================
Layout runs of release 1.2
==================================

1 Runs
======

Release 1.2 lays out release 1.1's function again on both levels. Each lane
run went from synthesis to GDS on 8 threads, and each top run on 7 threads
against that lane's views, in clones of the commits named below, in build
folders of their own. Runs that share a stage with an earlier run started
from a copy of its databases, and every such stage had the same inputs.
Hold cells are the flow's ``hold<N>`` buffers, counted from the logs by
stage.

=============  ======  ===================================================  ==================
Run            Level   Change against the run before                        Commit
=============  ======  ===================================================  ==================
r12-lane-a     lane    spare groups, 20-sink leaves, no dummy loads         c879731
r12-lane-b     lane    chains reordered by clock leaf after the tree        c5de743
r12-top-a      top     spares, no dummy loads, hold after global route      6adcc90
                       with delay cells, on r12-lane-a (stopped in the
                       ECO stage)
r12-top-b      top     chain reorder, on r12-lane-b (stopped in detailed    c5de743
                       route)
r12-top-c      top     the top's root never delayed for a rate clock        ab42022
                       (stopped in the ECO stage)
r12-top-d      top     ECO stage alone on r12-top-c's detailed route, its   ae3b8ef
                       extraction read once a corner
r12-top-e      top     SRAMs clocked one level higher, lane pins topped     4f12d68
                       up in further passes
r12-top-f      top     as r12-top-e with the lane pins in one pass, from    306ccd5
                       synthesis
skew-1         top     delay cells at early branches; the tree stage        062e63e
                       alone on r12-top-f's placement
r12-make-a     both    make signoff from a clean clone, flow of r12-top-f   a5c7324
r12-make-b     both    make signoff from a clean clone, with the delay      fdce677
                       cells and the ECO stage's dont-use list
r12-make-c     both    make signoff from a clean clone, delay cells         44086d0
                       withdrawn, scan input buffers (cloned at 8d89b5e,
                       moved to 44086d0 before its top began)
=============  ======  ===================================================  ==================

2 Lane
======

The lane's tree now has leaf clusters of up to 20 sinks and no dummy loads.
Its sign-off figures are compared below with release 1.1's lane.

=============================  ===========  ===========  ===========
Figure                         rebuild-6    r12-lane-a   r12-lane-b
=============================  ===========  ===========  ===========
clock buffers from the tree    175          78           78
dummy loads                    127          0            0
hold cells (tree, global rt.)  445, 6       316, 29      273, 14
power_mw                       9.643        8.971        8.985
clock group                    1.443        0.724        n/r
setup slack, SS                +31.1 ps     +24.1 ps     +25.2 ps
hold slack, FF                 +9.4 ps      +8.9 ps      +7.7 ps
standard-cell area             2,149.1 um2  2,125.4 um2  2,119.9 um2
spares                         none         19.8 um2     19.8 um2
=============================  ===========  ===========  ===========

The saving costs 6 to 7 ps of the lane's setup slack, which stays above the
top's. The chain reorder takes the lane's shift hops between leaves from
529 to 74 (FLW-0913) and 43 hold cells from the tree stage.

3 Top
=====

The hold cells of each top run are given below by the stage that added
them.

==========  ========  ============  =====  ============================================
Run         Tree      Global route  ECO    Note
==========  ========  ============  =====  ============================================
rebuild-4   1,993     1,778         621    release 1.0 and 1.1 (BUFx2 after global route)
r12-top-a   1,992     157           544+   no buffer at the root (balance at SS)
r12-top-b   1,910     788           n/r    one 24 ps buffer at the root for clk_ra
r12-top-c   1,759     843           190+   ECO reads the extraction once
r12-top-d   1,759     843           120+   same route, extraction read a corner at a time
r12-top-e   1,283     672           103+   SRAMs one level higher
r12-top-f   1,258     613           110    the release candidate, 1,981 in all
r12-make-b  1,247     665           192    delay cells at early branches, 2,104 in all
r12-make-c  1,236     815           144    scan input buffers, 2,195 in all
==========  ========  ============  =====  ============================================

A ``+`` marks a first ECO round whose later rounds are not counted.

3.1 The balance between lanes and top
-------------------------------------

The flow balances the lanes' registers against the top's at SS and delays
the earlier side. With release 1.2's lane the two sides came within a
buffer either way, and the rounding decided the result. In r12-top-a the
lanes' registers sat 10.8 ps after the top's and no buffer went to the
root; in r12-top-b they sat 16.1 ps after, over half a buffer, and one
buffer of 24 ps went to the top's root input for ``clk_ra``. The repair
after global routing then added 788 hold cells against 157, nearly all on
the output registers behind the lanes.

.. code-block:: text

   r12-top-b  [INFO FLW-0967] clk_ra: lane registers at about 482.1 ps and the top's at
              466.0 ps; 1 buffers at the top's root input, the top's registers now at 490.4 ps.
   r12-top-c  [INFO FLW-0967] clk_ra: lane registers at about 482.1 ps and the top's at
              466.0 ps; 0 buffers at the top's root input, which a rate clock never delays

The top's root is therefore never delayed for a rate clock.

3.2 Output registers at global route (r12-top-c)
------------------------------------------------

r12-top-c still took 843 cells after global routing, spread evenly over
the eight lanes' outputs. The hold path into ``out_data[397]`` at FF,
``clk_ra``, in the global-route session of each run, shows the cause:

.. code-block:: text

   r12-top-a   146.7 ^ u_lane[7]/clk_ra        289.4 ^ u_datapath.out_data[397]/CLK   slack 32.2
               clkbuf_3_0_0_root_clk  55.8     clkbuf_leaf_241_root_clk  24.4
   r12-top-c   129.8 ^ u_lane[7]/clk_ra        351.8 ^ u_datapath.out_data[397]/CLK   slack 25.4 (2 HB4)
               clkbuf_3_0_0_root_clk  99.5     clkbuf_leaf_243_root_clk  41.1

The tree builder gave r12-top-c a level-5 net of 66 um (32 um in
r12-top-a), and the level-3 buffer above it took 99.5 ps at FF in the
global-route estimate, so the output registers were clocked 62 ps later.
The tree's shape varies between builds of nearly the same placement, and
the flow does not bound it at this level.

3.3 Lane pins in further passes (r12-top-e)
-------------------------------------------

The tree builder reaches the eight lane pins of a clock from one cluster,
and in r12-top-c one pass of buffers left the ``clk_ra`` pins 34.5 ps
apart. In r12-top-e the pins were read again and topped up. One late pin
then lifted the others, to 269.7 to 282.9 ps, and the lanes' registers came
45 ps after the top's, against a skew budget of 100 ps across partitions.
The change was withdrawn (commit 306ccd5), and r12-top-f balances the pins
in one pass.

3.4 SRAM clocks
---------------

In r12-top-c the repair after the tree put 501 of its 1,759 cells on the
SRAMs' write data. Each SRAM is now clocked from one level higher, about a
buffer ahead of the registers around it. The tree stage's cells fell to
1,283 (r12-top-e) and 1,258 (r12-top-f).

3.5 The top's skew in shift
---------------------------

The own clock-tree check read the top's skew in ``shift`` at SS as 85.5 ps
on ``r12-top-f``, against 62.5 ps in the rate modes. ``shift`` counts
3,202 sinks against 3,096: the ``pclk`` registers join the top's tree there
through the ``pclk`` test multiplexer's ``scan_clk`` leg. A session on
``r12-make-a``'s final netlists and extraction (equal to ``r12-top-f``'s,
section 5) read the late arrivals at SS in ``shift`` by group:

.. code-block:: text

   u_switch.u_ack_sync*   36 registers   390.3 to 435.7 ps
   u_reset_switch*         2 registers   396.4 ps
   u_apb.*                55 registers   397.5 to 429.8 ps
   u_regfile.*            58 registers   433.8 to 467.8 ps
   latest                 u_estimator.acc_register[6][17]   475.8 ps

The earliest sinks are the rate switch's acknowledge synchronizers on the
``pclk`` tree, and the latest the estimator's gated accumulators on the
root's tree. The tree stage had hung the ``scan_clk`` leg on the root net
itself, where it can climb no further, and its registers came 30.7 ps
before the free registers' mean:

.. code-block:: text

   [INFO FLW-0989] u_pclk_mux.u_combine/B1: 88 registers 126.2 ps behind it, moved from
                   clknet_leaf_26_root_clk to root_clk through branch_buffer_5 (268.5 ps, target 290.0 ps).
   [INFO FLW-0998] u_pclk_mux.u_combine/B1: registers at 398.4 ps, -30.7 ps from the free registers' mean.
   [INFO FLW-0998] _22825_/CLK: registers at 462.7 ps, +33.6 ps from the free registers' mean.

Commit 062e63e put BUFx2 delay cells in series at the input of each
branch whose registers led the free registers' mean by more than half a
cell. In ``skew-1`` (the tree stage alone on ``r12-top-f``'s placement)
the leg moved to -8.9 ps of the mean with one cell of 25.7 ps, and nine
branches took one cell each. The full build ``r12-make-b`` then read the
top's skew in ``shift`` as 102.6 ps at SS and 85.4 ps at FF, its latest
sink the ``pclk`` tree's reset-switch synchronizer at 501.6 ps (396.4 ps
in ``r12-make-a``), and it inserted 665 hold cells after global routing
against 613. The rate modes read 62.7 ps at SS and 72.4 ps at FF, as
before. The change was withdrawn (commit cd75a76). The mainline's next
clean build, ``r12-make-c``, has no delay cells and read 116.0 ps in
``shift`` at SS (370.4 to 486.5 ps) and 87.2 ps at FF, with the same
latest sink, the reset switch's synchronizer, at 486.5 ps. That leaf, not
the delay cells, set the late end of both builds; it sat at 396.4 ps in
``r12-make-a``, and why it varies between builds was not traced. The
delay cells' effect on the early end was not measured on a full build
without that leaf. The miss stays in ``signoff/pending``.

3.6 Cells barred from repair in the ECO stage
---------------------------------------------

``r12-top-f`` carried ten HB1xp67 delay cells named ``load_slew*`` and
``wire*``, slew repeaters that none of the flow's repair steps may take.
They first appear in ``5_route.odb``: the ECO stage runs in the
detailed-route session, which applies no dont-use list, and its first slew
and setup repair ran before its first hold repair had barred the delay
cells again. No other barred cell was found in the final database
(1,980 HB4xp67 and 11 HB1xp67 cells, besides fillers). The stage now
applies the flow's list first (commit fdce677), and stops if it has none.
In ``r12-make-b`` every delay cell of the top was a hold cell (2,104
HB4xp67).

3.7 Scan inputs
---------------

``r12-make-b``'s top failed sign-off on one item, ``electrical``:
``port_buffers: 1 ports meet logic with no buffer or pad between:
scan_in[3]``. The RTL leaves the top's own scan inputs ``scan_in[0]`` to
``scan_in[3]`` unread, so the flow's port buffering passes them by, and
the chains are stitched to them directly. In ``r12-top-f`` the first
three met a hold cell and ``scan_in[3]`` a wire buffer from repair, which
sign-off took as port buffers. In ``r12-make-b`` the reorder by clock leaf
after the tree joined ``scan_in[3]`` straight to
``u_datapath.out_data[297]`` and dropped the wire buffer, since it
reconnected each chain's first flop to the port's net. Every other item
of that sign-off passed (setup +25.9 ps, hold +4.1 ps). Two changes
followed (commits 7ccc7b4 to 44086d0):

- each of the top's chains starts at a BUFx2 of its own beside its
  ``scan_in`` port (``scan_in_<n>_buffer``);
- the reorder starts each run of flops where its first flop hangs, behind
  the port's or the lockup latch's buffers.

Two trials of the placement and tree stages on ``r12-make-b``'s floorplan
shaped the first change. Held with ``setDoNotTouch``, the buffers were
passed over by global connection (``ODB-0383``), and the tree stage's hold
repair stopped on ``scan_in[0]``, whose only load was held
(``RSZ-3009 insert_buffer failed on drvr_pin 'scan_in[0]'``, the repair's
worst hold then -98.9 ps at ``u_estimator.u_detector.row_buffer[41][7]/SI``). The buffers are therefore
plain cells, kept by the reorder's fix.

The lanes' scan inputs meet hold cells in every build so far (``hold2040``
and ``hold2041`` in ``r12-make-b``), which sign-off takes as port buffers;
the lane flow gives them no buffer of its own.

4 make signoff from clean clones
================================

``make signoff SIGNOFF_FLAGS=--release`` ran from clean clones, each in
its own build folder, at the committed thread counts (lane 8 threads on
cores 0 to 7, top 7 on cores 8 to 14, or 0 to 6 where two runs shared the
machine).

- ``r12-make-a`` (commit a5c7324, the flow of ``r12-top-f``): lane and
  top passed ``--release`` (28 and 30 checks) with ``r12-top-f``'s figures
  to the last digit (setup +19.873 ps, hold +6.502 ps, ``power_mw``
  145.58, cell area 2,736.3 um2). The lane's databases equal
  ``r12-lane-b``'s by md5 from synthesis to ``6_final.odb``, and the top's
  from synthesis to ``4_cts.odb``. The top's ``5_1_grt.odb`` differs by 40
  bytes with the same log, and its DEFs after global and detailed routing
  equal ``r12-top-f``'s. The own checks gave ``r12-top-f``'s results,
  the miss in ``shift`` included.
- ``r12-make-b`` (commit fdce677): the lane equalled ``r12-lane-b`` by md5
  again (the ECO stage's dont-use list changed nothing there); the top
  failed sign-off on ``scan_in[3]`` (section 3.7) and the own clock-tree
  check in ``shift`` (section 3.5).
- ``r12-make-c``: cloned at commit 8d89b5e and moved forward to 44086d0
  while its lane was being built, before its top began; the two commits
  differ in ``flow/skeq/scan_chains.tcl`` alone, which the lane does not
  read. Its lane equals ``r12-lane-b`` by md5 from its tree stage to
  ``6_final.odb``. Both levels passed
  ``--release`` (28 and 30 checks): top setup +20.8 ps, hold +8.7 ps,
  ``power_mw`` 145.68, cell area 2,759.2 um2 (2,692.3 without the spares),
  2,195 hold cells (1,236 at the tree, 815 after global routing, 144 in the
  ECO stage). The four scan input buffers stand in the final database,
  and no delay cell serves other than for hold. The own checks passed but
  the skew in ``shift`` (116.0 ps at SS, 87.2 ps at FF, section 3.5); the
  rate modes read 72.5 ps at SS and 70.9 ps at FF, flat timing +20.8 ps
  and +8.7 ps, 20 chains shifted, and the rate switch took 35.20 ns at SS
  with a shortest pulse of 468 ps. The run took 2 h 27 min and ended with
  the own checks failing (``own-checks failed``).


5 Not checked
=============

Runs a, b, c, d and e were stopped (a, c and e in their ECO stage, b in
detailed route, d by the machine running out of memory in its second ECO
round), and their later ECO rounds are not counted. Run d is r12-top-c's
ECO again with the per-corner read, which took its first round from 190
hold cells (173 endpoints) to 120 (113). r12-top-f's figures after the ECO
stage are those of the release notes. Global-route figures come from the flow's logs and
from sessions on the global-route databases.
