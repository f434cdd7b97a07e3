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
route-east-1    top     ``r13-e``'s detailed route before its ECO stage,            518c187
                        streamed and measured
r13-e           both    ``make signoff SIGNOFF_FLAGS=--release`` in a clone         0d33c6a,
                        moved forward during the build (section 5); stopped         518c187
                        in the top's ECO stage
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
with its edge. The ``VDD`` straps end inside M8 straps (at y = 17.944,
57.112 and 130.264 um), so in a full build that step gives their end cuts
M7 beyond them; the ``VSS`` straps start flush with an M8 strap's lower
edge (y = 21.0, 109.0 and 133.0 um), and those three cuts stay bare. They
are the three places found on a build of commit d89e04a, whose flow is
``r13-d``'s. ``r13-d``'s GDS itself was not kept on this machine and was
not measured.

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

5 Build with the fix
====================

``r13-e`` is ``make signoff SIGNOFF_FLAGS=--release``, the lane on 8
threads (cores 0 to 7) and the top on 7 (``TOP_CPUS=0-6``), in a clone
of commit d89e04a. The lane was routed and its views written there
first; the clone was then moved forward to 0d33c6a, where ``make
signoff`` started with the lane up to date, and to 518c187 during the
top's clock tree stage. 0d33c6a changes the top's grid and adds the own
check; 518c187 changes only the own check and its tests. The grid step
and the ECO stage logged::

    [INFO FLW-0946] Removed 12 channel-repair straps on M7 and 72 via arrays on them.
    [INFO FLW-0971] VDD: 0 M7 strap ends carried across their M8 strap.
    [INFO FLW-0971] VSS: 0 M7 strap ends carried across their M8 strap.

The top did not repeat ``r13-d``'s session: its ECO stage read::

    [INFO FLW-0960] ECO before: 2 slew and 0 capacitance violations, worst setup -13.8 ps, worst hold 4.0 ps.
    [INFO FLW-0962] ECO round 1: 145 cells added, resized or moved, 145 wires removed (4 of clock nets).
    [INFO FLW-0960] ECO after round 1: 0 slew and 0 capacitance violations, worst setup 14.4 ps, worst hold 10.7 ps.
    [INFO FLW-0962] ECO round 3: 1 cells added, resized or moved, 1 wires removed (1 of clock nets).

where ``r13-d`` took 167 cells in round 1 and read +21.1 ps and +11.2
ps after it. Each routing pass of a round took about 25 minutes, and the
run was stopped in round 3's routing when the working session ended, so
the top has no final database, GDS or sign-off with the fix yet.

``route-east-1`` measured ``r13-e``'s detailed route before the ECO stage
(``5_2_route_drt.odb``): its DEF, streamed by KLayout with the technology
LEF, the cells' and the SRAM's LEF geometry (pins mapped to their metal)
and the routed lane's GDS merged into its cell, gave::

    pass V2.M2.EN.1: 959538 cuts, each enclosed by at least 5 nm on two opposite sides
    pass V3.M3.EN.1: 237326 cuts, each enclosed by at least 5 nm on two opposite sides
    pass V4.M4.EN.1: 118263 cuts, each enclosed by at least 11 nm on two opposite sides
    pass V5.M5.EN.1: 22569 cuts, each enclosed by at least 11 nm on two opposite sides
    pass V6.M6.EN.1: 57382 cuts, each enclosed by at least 11 nm on two opposite sides
    pass V7.M7.EN.1: 227136 cuts, each enclosed by at least 11 nm on two opposite sides
    pass V8.M8.EN.1: 477360 cuts, each enclosed by at least 20 nm on two opposite sides
    PASS via_enclosure: 2099574 cuts in skeq, each enclosed on two opposite sides

in 7 minutes. This is not the sign-off GDS: the cells are their LEF
geometry, not their layout, and the ECO stage's changes and fill are not
in it.
