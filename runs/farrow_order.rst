.. ===========================================================================
.. farrow_order.rst : lane synthesis at Farrow orders 2 and 3
.. ===========================================================================

==================================
Farrow order by trial synthesis
==================================

1 Run
=====

The lane was synthesized at both orders from the same commit with the
lane's own flow settings (``flow/skeq_lane/config.mk``: hierarchical
synthesis keeping the Farrow unit, Booth multipliers, LVT, slow corner, no
scan), only the top parameter differing:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/skeq_lane/config.mk \
     WORK_HOME=build/trial/orderN VERILOG_TOP_PARAMS="FARROW_ORDER N" synth

The counts are Yosys's ``stat`` of the mapped netlist (``synth_stat.txt``),
before scan insertion and placement.

2 Result
========

The two netlists are compared below.

=====  ==============  =========  =====  ===========  ========================
Order  Taps a slot     Cells      Flops  Area um2     Distance from 24,000
=====  ==============  =========  =====  ===========  ========================
3      4 (cubic)       35,912     2,523  4,339.46     +11,912
2      3 (quadratic)   15,295     1,345  1,889.55     -8,705
=====  ==============  =========  =====  ===========  ========================

Order 2 is nearer the planned 24,000 cells and is adopted, in the rounded
form of section 3. Its unit has two Horner steps instead of three, and a
three-tap window, so the lane input register holds 192 bits instead of 256
and the pipeline is two edges shorter. The throughput is unchanged at 64 samples per cycle. The order-2
lane is still well below the plan, and the block specification's planned
lane size follows this synthesis rather than the first estimate. No logic
is added to reach the planned size.

3 Rounding
==========

The first order-2 unit worked at half the output scale with both products
floored, so the output's least significant bit was always 0 and every lane
with a nonzero delay carried a mean error of -0.99 output steps, an offset
that differs between lanes. The adopted unit works at the output scale and
rounds both products half up, the product's bit 9 entering the following
add as its carry in. Its error against the exact quadratic is +0.002 steps
on average, 0.30 rms and 0.75 at most (model tests). The lane then
synthesizes to 15,855 cells and 1,971.5 um2 with the same settings. A first
form that added the rounding constant to each product took 17,941 cells.

4 Notes
=======

The cubic count equals the one of the first lane trial (*Lane trial run*),
so the synthesis settings did not drift between the two runs. The estimator
converges at 0.5 and 0.9 of the Nyquist frequency with either order
(*Estimator convergence in the model*).
