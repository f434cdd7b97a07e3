.. ===========================================================================
.. via_enclosure.rst : V7 enclosure at the top's east edge
.. ===========================================================================

=====================================
V7 enclosure at the top's east edge
=====================================

1 Runs
======

==============  ======  ==========================================================  ========
Run             Level   Purpose                                                     Commit
==============  ======  ==========================================================  ========
pdn-east-1      top     the grid alone, built on the top's floorplan by             d89e04a
                        ``flow/skeq/pdn.tcl`` and pdngen, streamed and measured
pdn-east-2      top     the same with ``flow/skeq/pdn_post.tcl`` after pdngen       0d33c6a
deck-corner-1   none    the flow's KLayout deck on seven V7 cuts drawn by hand      518c187
r13-e           both    ``make signoff SIGNOFF_FLAGS=--release`` in a clean         518c187
                        clone, from start to end
==============  ======  ==========================================================  ========

``pdn-east-1`` and ``pdn-east-2`` read the database before the grid
(``2_3_floorplan_tapcell.odb``) of a top floorplan built on the lane's
placed views, ran ``pdn.tcl`` and ``pdngen`` in one OpenROAD session (with
``pdn_post.tcl`` in ``pdn-east-2``), wrote a DEF and streamed its special
wires and vias with KLayout, through the technology LEF and the layer map
of the platform's ``asap7.lyt``. The lane views set only the lane
outlines, which equal the routed lane's. Both streams were then measured by
``scripts/via_enclosure.py``. The session and stream scripts were scratch
files and are not committed.

2 Fault
=======

The lanes of the east column end at x = 328.479 um and the core at
328.752 um. In that strip of 0.273 um the spine grid has two M5 straps
the core's full height (``VSS`` at 328.464 to 328.584 um, ``VDD`` at
328.656 to 328.776 um) and M6 stubs between them, which reach no M7
strap. pdngen joins the stub groups to M8 by channel-repair straps on M7
of the layer's least width, 32 nm (``VDD`` at x = 328.576 to 328.608 um,
``VSS`` at 328.640 to 328.672 um), twelve in all, each ended at its last
via array. The M8_M7 via rule of the technology LEF encloses a V7 cut by
M7 with 0 nm in both directions, so on a 32 nm strap a cut has no M7
beside it, and an end cut has only the gap between the array and the
strap's end beyond it. ``pdn-east-1`` reads::

    miss V7.M7.EN.1: 6 of 227704 cuts enclosed by less than 11 nm on both pairs of opposite sides, at (328.592, 17.965); (328.592, 57.095); (328.592, 130.281); (328.656, 21.025); (328.656, 109.025); (328.656, 133.025) um
    FAIL via_enclosure: 6 of 825676 cuts in skeq miss their enclosure

The ``VSS`` cuts at x = 328.656 um stand 9 nm above a strap end that is
flush with an M8 strap's edge; the ``VDD`` cuts at x = 328.592 um stand 5
nm from their strap's end. V4, V5, V6 and V8 passed in the same run.
The ECO stage's step that carries an M7 strap end across the M8 strap
that it stops in covers an end inside an M8 strap only, not one flush
with its edge.

3 Fix
=====

``flow/skeq/pdn_post.tcl`` runs after pdngen (``POST_PDN_TCL``). It
removes every M7 supply wire narrower than the grid's 0.544 um straps and
the V6 and V7 arrays whose centre lies on one::

    [INFO FLW-0946] Removed 12 channel-repair straps on M7 and 72 via arrays on them.

The stubs stay joined through the two M5 straps, which cross the spine's
M6 straps. ``check_power_grid`` on ``VDD`` and ``VSS`` of the floorplan
with the fix named no unconnected grid shape; the only shapes it named
were the pins of the still unplaced cells at the core's corner.
``pdn-east-2`` reads::

    pass V7.M7.EN.1: 227136 cuts, each enclosed by at least 11 nm on two opposite sides
    PASS via_enclosure: 931010 cuts in skeq, each enclosed on two opposite sides

4 Sign-off's DRC
================

For a die over 36 windows of 10 um, sign-off's ``drc`` runs the deck on
a sample of windows. ``deck-corner-1`` ran the flow's deck
(``asap7.lydrc``) with KLayout on a layout of seven V7 cuts, each with
M7 and an M8 pad, and the own check on the same layout:

=================================================  ==========  ==========
Cut in its M7 (enclosures in nm)                   Deck        Own check
=================================================  ==========  ==========
corner: 5 left, 5 below, wide right and above      no marker   miss
corner: 0 left, 5 below, wide right and above      no marker   miss
32 nm strap end: 0 left and right, 9 below         marker      miss
5 left, 10 right, 5 below, wide above              no marker   miss
11 left and right, 5 below                         no marker   pass
5 left and right, wide above and below             no marker   pass
14 left and right at a notch of the metal          no marker   pass
=================================================  ==========  ==========

The deck's rule passes a cut short on two connected sides, the first,
second and fourth rows, which break the rule as the kit's deck states it
(11 nm on at least two opposite sides). The same deck run on the six
cuts of ``pdn-east-1`` (a clip of x = 326 to 331.776 um) marked all six.
``signoff/pending`` holds the row ``via-enclosure``, and ``make
own-via-enclosure`` measures every cut of both GDS files in ``make
signoff``.
