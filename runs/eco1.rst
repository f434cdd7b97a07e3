.. ===========================================================================
.. eco1.rst : the LIMIT ECO on release 1.0's routed top
.. ===========================================================================

=========================================
LIMIT ECO on the routed top (release 1.1)
=========================================

1 Runs
======

Release 1.1 adds the ``LIMIT`` register (interface specification, sections
4.5 and 6.2) to release 1.0 as a functional ECO on the routed top. The lane
is release 1.0's. The stage is ``make eco1-final``
(``flow/eco1/eco.tcl``), which starts from 1.0's ``6_final.odb``. The runs
below were made on ``rebuild-4``'s databases in a scratch work folder, 4
threads on cores 0 to 5, while the clean build of section 5 ran beside
them.

==========  =====================================================  =======  ============================
Run         Change                                                 Cells    Result
==========  =====================================================  =======  ============================
eco1-1      patch placed and routed, all flops on one chain        265      103 slew misses routed
eco1-2      changed nets repaired at placement                     298      stopped for the review
eco1-3      review fixes (DR34 to DR39)                            RESULT   RESULT
==========  =====================================================  =======  ============================

2 Method
========

Full fan-in cones of the changed registers would bring in 1,135 cells from
the patched RTL's netlist (cone count in the patched netlist, down to
registers, ports and clock-gate enables), against the goal of 400. The
change touches 58 register inputs and seven new flops: ``LIMIT[7:1]``,
``read_data[7:0]``, ``LANE_EN`` (whose write decode now leaves word 6
alone) and the APB's ``waiting``, ``ready``, ``pslverr`` and ``prdata``
(which word 6 no longer refuses). Each changed register's new next state
is written in ``eco/skeq-eco1/patch.sv`` as a function of signals that
release 1.0's database already carries: register outputs, the register's
1.0 next state at its D pin, the enables of the clock gates over
``read_data``, the accumulators and the APB's request, and some ports. The
patch module is synthesized on its own (262 cells) and its cells are
placed into the database. Sign-off's ``equiv`` proves the result against
the patched RTL's own synthesis, which is ``files.synth``.

The stage then:

- creates the seven ``LIMIT`` flops under the names of the patched
  netlist, as scan flops (SDFHx1) like the ``LANE_EN`` flops beside them;
- starts each new cell at the mean of the cells it connects to and
  legalizes with every start cell locked (a failure stops the stage);
- gives each new flop to the top's shortest chain, ahead of a flop whose
  chain predecessor is behind the same root gate, so that no lockup latch
  is needed (release 1.0 chains of 781, 782, 782 and 782 flops);
- hangs each new flop on the leaf net of the nearest register behind the
  top root's gate, at most two new flops a leaf;
- repairs slew and capacitance on the nets that touch a new cell only,
  every other net held, with twice the flow's margin on placement
  parasitics;
- puts delay cells ahead of any changed endpoint under 12 ps of hold,
  counting the registers on the changed leaves;
- reroutes only the nets whose pins changed or that touch a new cell,
  extracts, and runs a second round when a changed net misses slew or
  capacitance or an endpoint misses the hold margin;
- fills, and the flow's final report and GDS merge follow.

3 First runs
============

``eco1-1`` placed the first patch (260 cells) and routed it: 2,399
violations after the router's first pass, none after the fifth. The
extracted top then had 103 slew misses and one capacitance miss, all on
the patch's own nets. One AND gate drove the APB's word-6 select into 35
multiplexers::

   Pin                                   Limit   Slew  Slack
   eco1_patch_69/A2                      320.0  724.8 -404.8 (VIOLATED)

and nets that gained patch loads, such as a ``STEP`` flop's output, read
374 ps routed. Release 1.0's database read no miss in the same session.
The stage since repairs the changed nets before routing, with twice the
flow's slew margin, since placement parasitics read these nets low.

``eco1-2`` added that repair (25 buffers, 5 cells resized) and was stopped
when the review of the change (design review DR34 to DR39) found that the
patch selected ``LIMIT`` for words 4, 5 and 7 as well, put all seven flops
on one chain, and checked hold only on placement parasitics.
