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
deck-corner-2   none    the flow's KLayout deck on six cuts drawn by hand: V1,      3fbeff0
                        V3, V7 and V8 at corners of their metal
cells-via-1     none    every cut in the kit's cell layouts (L and SL libraries)    3fbeff0
lane-via-1      lane    ``r13-e``'s lane GDS by V1.M1.EN.1 and V3.M4.EN.2           3fbeff0
route-east-2    top     ``r13-e``'s detailed route before its ECO stage,            3fbeff0,
                        streamed with the cells' GDS and the lane's, by the ten     1c344b9
                        rules
v1-reading-1    lane    ``r13-e``'s lane GDS by a stricter reading of V1.M1.EN.1    3fbeff0
r13-f           both    ``make signoff SIGNOFF_FLAGS=--release`` with the ten       89dcee0,
                        rules (section 7)                                           1c344b9
deck-corner-3   none    the flow's KLayout deck again, with sign-off 1.6d           9415185
                        installed, on five cuts drawn by hand
r13-g           both    ``make signoff SIGNOFF_FLAGS=--release`` in a clean         9415185
                        clone, both levels built in the run (section 8)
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

6 Rules of V1, of V3 by M4 and of V8 by M9
==========================================

The deck states ten via enclosure rules "on at least two opposite sides"
for the layers that the two levels draw: V1.M1.EN.1, V2.M2.EN.1 to
V8.M8.EN.1, V3.M4.EN.2 and V8.M9.EN.2 (V9 joins M9 to the pad layer,
which neither level draws). ``deck-corner-2`` ran the deck with KLayout on
six hand-drawn cuts (database unit 0.25 nm):

==============================================================  ==============  =========
Cut (enclosures in nm)                                          Deck            Own check
==============================================================  ==============  =========
V8, 40 nm, M8 40 beyond; M9 corner: 5 left, 5 below             no EN marker    miss
V8, 40 nm, M8 40 beyond; M9 20 left, flush right and below      no EN marker    miss
V3, 18 nm, M3 11 beyond; M4 corner: 5 left, 5 below             no EN marker    miss
V1, 18 nm, M2 10 beyond; M1 corner: 1 left, 1 below             no EN marker    miss
V7, 32 nm, M8 pad; M7 corner: 5 left, 5 below                   no EN marker    miss
V7, 32 nm strap end: 0 left and right, 9 below                  V7.M7.EN.1      miss
==============================================================  ==============  =========

The deck's only other markers were V1.M2.AUX.2, V3.M4.AUX.2 and
V7.M8.AUX.2, on the drawing's upper pads, which are not enclosure rules.

``deck-corner-3`` tried the ``tool:`` row again with sign-off version
1.6d installed. Its help on the kit's decks still states that a die of
over 36 windows of 10 um is checked on 36 of them or a fifth, and runs
the flow's deck, whose file (``asap7.lydrc``, MD5 8e5b82a1...) builds
each enclosure rule as before. The deck, run with KLayout on five
hand-drawn cuts (V1 at a corner of M1, 1 nm left and below; V3, V7 and V8
at a corner of M4, M7 and M9, 5 nm left and below; V7 at a 32 nm strap
end, 9 nm below), gave one enclosure marker, V7.M7.EN.1 on the strap end,
and V1.M2.AUX.2, V3.M4.AUX.2 and V7.M8.AUX.2 markers; the own check gave::

    miss V1.M1.EN.1: 1 of 1 cuts not enclosed by 2 nm on two opposite sides and 5 nm beyond one side, at (0.109, 0.109) um
    miss V3.M4.EN.2: 1 of 1 cuts not enclosed by 11 nm on two opposite sides, at (2.109, 0.109) um
    miss V7.M7.EN.1: 2 of 2 cuts not enclosed by 11 nm on two opposite sides, at (4.116, 0.116); (8.116, 0.116) um
    miss V8.M9.EN.2: 1 of 1 cuts not enclosed by 20 nm on two opposite sides, at (6.120, 0.120) um

so the row stays. The drawing script was a scratch file and is not
committed.

``scripts/via_enclosure.py`` measures the ten rules from commit 3fbeff0.
V1.M1.EN.1 states two figures, 5 nm and 2 nm. The deck checks 2 nm on two
opposite sides, and 5 nm on two opposite sides unless M1 runs on 5 nm
beyond one side of the cut: the M1 within 5 nm of the cut, less the cut,
opened by 5 nm less two database units, keeps a piece that touches it. The
check measures the first by whole-edge strips, as for the other rules,
and takes the second in the deck's own construction, which has no
two-sides blind spot.

``cells-via-1`` measured every cell of the kit's L and SL cell layouts
(the two flavors that the levels place) by the ten rules: each library
holds 389 V1 cuts and none of V2 to V8, and none misses. No cut of a kit
cell's own geometry fails.

``lane-via-1`` (``r13-e``'s lane ``6_final.gds``) reads::

    pass V1.M1.EN.1: 426694 cuts, each enclosed by 2 nm on two opposite sides and 5 nm beyond one side
    pass V3.M4.EN.2: 19703 cuts, each enclosed by 11 nm on two opposite sides

``route-east-2`` streamed ``r13-e``'s detailed route before the ECO stage
(``5_2_route_drt.odb``) with the flow's own stream script
(``def2stream.py``), the cells' GDS and the routed lane's GDS, as the
flow's final stream does; the SRAM has no layout and stays an empty cell.
With 4 jobs (commit 1c344b9), in 12 minutes::

    pass V1.M1.EN.1: 4780218 cuts, each enclosed by 2 nm on two opposite sides and 5 nm beyond one side
    pass V2.M2.EN.1: 959538 cuts, each enclosed by 5 nm on two opposite sides
    pass V3.M3.EN.1: 237326 cuts, each enclosed by 5 nm on two opposite sides
    pass V3.M4.EN.2: 237326 cuts, each enclosed by 11 nm on two opposite sides
    pass V4.M4.EN.1: 118263 cuts, each enclosed by 11 nm on two opposite sides
    pass V5.M5.EN.1: 22569 cuts, each enclosed by 11 nm on two opposite sides
    pass V6.M6.EN.1: 57382 cuts, each enclosed by 11 nm on two opposite sides
    pass V7.M7.EN.1: 227136 cuts, each enclosed by 11 nm on two opposite sides
    pass V8.M8.EN.1: 477360 cuts, each enclosed by 20 nm on two opposite sides
    pass V8.M9.EN.2: 477360 cuts, each enclosed by 20 nm on two opposite sides
    PASS via_enclosure: 7594478 cuts in skeq, each enclosed as its rules ask

The same stream measured by V1.M1.EN.1 in one process at commit 3fbeff0
gave the same 4,780,218 cuts, all passing, in 32 minutes. The router's
VIA34 carries M4 11 nm beyond V3 on the left and right, and the grid's M9
straps enclose each V8 array, so no change of the flow was needed for
these rules.

``v1-reading-1`` read V1.M1.EN.1 more strictly, as one pair of opposite
sides with 5 nm on one side and 2 nm on the other. On ``r13-e``'s lane
GDS 5,049 of the 426,694 V1 cuts miss that reading. In the two cases read,
each is a routing via (VIA12, whose M1 pad is the cut with 2 nm above and
below) on a cell's M1 pin that lies 7 nm to one side of it, so that M1
runs on 5 nm or more beside the cut but short of 5 nm above and below
it. The deck passes them, and the own check follows the deck's reading;
the stricter reading is not measured in ``make signoff``.

7 Build with the ten rules
==========================

``r13-f`` is ``make signoff SIGNOFF_FLAGS=--release``, the top on 7
threads (``TOP_CPUS=0-6``), in a clone of commit 89dcee0, moved to
1c344b9 during the top's detailed route; 1c344b9 changes only the own
check, its tests and records. The lane's build folder was copied from
``r13-e``'s, whose lane flow has the same content (no lane input changed
after d89e04a), and stamped newer than the clone's files, so that the
flow's stages, which compare dates, found it up to date; the lane's GDS
was streamed again from its final DEF. The top was built from synthesis
on. Its grid step and ECO stage logged::

    [INFO FLW-0946] Removed 12 channel-repair straps on M7 and 72 via arrays on them.
    [INFO FLW-0960] ECO before: 2 slew and 0 capacitance violations, worst setup -13.8 ps, worst hold 4.0 ps.
    [INFO FLW-0962] ECO round 1: 145 cells added, resized or moved, 145 wires removed (4 of clock nets).
    [INFO FLW-0960] ECO after round 1: 0 slew and 0 capacitance violations, worst setup 14.4 ps, worst hold 10.7 ps.
    [INFO FLW-0962] ECO round 3: 1 cells added, resized or moved, 1 wires removed (1 of clock nets).

the same figures as ``r13-e``'s up to its stop. The detailed route
before the ECO stage ended with 0 violations. The run was stopped in the
routing of the ECO stage's round 3 when the working session ended, and
the machine was replaced before the next; it has no final database, GDS,
sign-off or own-check result.

8 Layout with the fix
=====================

``r13-g`` is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 9415185, both levels built in the run from their RTL, with 14
threads on cores 0 to 14 for each (``FLOW_CORES=14 FLOW_CPUS=0-14
TOP_CORES=14 TOP_CPUS=0-14``), then ``make handoff`` in the same clone.
It started at 19:33 UTC. The lane reached its final database at 20:00
and its views at 20:05; the top's detailed route ended at 21:21 and its
GDS was written at 23:09, after four ECO rounds, three of them routed.
The lane's sign-off ran from 23:12 to 23:20, and the top's sign-off and
the own checks from 23:20 side by side. Its grid step and ECO stage
logged::

    [INFO FLW-0946] Removed 12 channel-repair straps on M7 and 72 via arrays on them.
    [INFO FLW-0960] ECO before: 2 slew and 0 capacitance violations, worst setup -13.8 ps, worst hold 4.0 ps.
    [INFO FLW-0962] ECO round 1: 145 cells added, resized or moved, 145 wires removed (4 of clock nets).
    [INFO FLW-0960] ECO after round 1: 0 slew and 0 capacitance violations, worst setup 14.4 ps, worst hold 10.7 ps.
    [INFO FLW-0962] ECO round 3: 1 cells added, resized or moved, 1 wires removed (1 of clock nets).
    [INFO FLW-0960] ECO after round 3: 0 slew and 0 capacitance violations, worst setup 14.4 ps, worst hold 10.7 ps.
    [INFO FLW-0962] ECO round 4: 2 cells added, resized or moved, 0 wires removed (0 of clock nets).
    [INFO FLW-0960] ECO after round 4: 0 slew and 0 capacitance violations, worst setup 14.4 ps, worst hold 12.0 ps.

the same figures as ``r13-e``'s and ``r13-f``'s up to their stops,
which ran the top on 7 threads. The lane's sign-off figures equal
``r13-d``'s to the last digit.

8.1 Via enclosure before and after
----------------------------------

``make own-via-enclosure`` measured both final GDS files in ``make
signoff`` (6 jobs): the lane by the six rules of V1 to V5, the top by all
ten. Beside it stands the same check on the grid of ``pdn-east-1``,
which stands for the top before the fix, since ``r13-d``'s GDS was not
kept (section 2).

==============  =============  =================================  ========================
Rule            ``pdn-east-1``  ``r13-g`` top ``6_final.gds``      ``r13-g`` lane
                (grid alone)
==============  =============  =================================  ========================
V1.M1.EN.1      not measured   pass, 4,780,491 cuts               pass, 426,694 cuts
V2.M2.EN.1      not recorded   pass, 960,591                      pass, 96,749
V3.M3.EN.1      not recorded   pass, 237,662                      pass, 19,703
V3.M4.EN.2      not measured   pass, 237,662                      pass, 19,703
V4.M4.EN.1      pass           pass, 118,567                      pass, 5,818
V5.M5.EN.1      pass           pass, 22,778                       pass, 558
V6.M6.EN.1      pass           pass, 57,454                       not drawn
V7.M7.EN.1      **6 miss**     pass, 227,136                      not drawn
                of 227,704
V8.M8.EN.1      pass           pass, 477,360                      not drawn
V8.M9.EN.2      not measured   pass, 477,360                      not drawn
==============  =============  =================================  ========================

The top reads::

    PASS via_enclosure: 7597061 cuts in skeq, each enclosed as its rules ask

and the lane::

    PASS via_enclosure: 569225 cuts in skeq_lane, each enclosed as its rules ask

No cut misses any of the ten rules, so no further change of the flow was
needed in this run. ``pdn-east-1`` measured V2.M2.EN.1 to V8.M8.EN.1
only, the rules that the check held then; its record keeps the figures
of V7 alone and the verdicts of V4, V5, V6 and V8 (section 2).

8.2 Sign-off and own checks
---------------------------

Both levels pass ``--release`` (``runs/signoff/skeq_lane-r13-g-release.txt``,
``runs/signoff/skeq-r13-g-release.txt``)::

    SIGNOFF PASS skeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS skeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check judged its figures against ``r13-d``'s and
passed; a ``--record`` run on the same databases then wrote ``r13-g``'s
figures to ``runs/signoff.csv``. The top reads setup +46.9 ps (``rate_a``,
SS), hold +3.3 ps (``rate_a``, FF, ``adc_valid`` to
``u_datapath.input_valid``), ``power_mw`` 145.51 (an estimate, on the
SRAM's typical-only view) and 2,701.1 um2 of standard cells with spares.
Its ``drc`` ran the deck on 116 of the die's 578 windows of 10 um. The
lane's figures equal ``r13-d``'s to the last digit.

The own checks of ``make signoff``, in the order they ran: four-state runs
of RTL and netlists of both levels, SLVT share (86 of 19,636 top cells,
0.44%), partition geometry, via enclosure (section 8.1), the clock tree
in every mode and corner (skew within a partition 76.8 ps at SS in every
mode, across partitions at most 79.4 ps, insertion at most 500.2 ps;
55.3 ps within a partition at FF), flat timing of the hierarchy in every
mode and corner (worst setup +25.2 ps in ``rate_a`` at SS, worst hold
+3.2 ps in ``rate_a`` at FF) and scan shift (20 top chains with 14,088
scan flops, 2 lane chains with 1,369) all pass. The rate-switch
simulation of both corners started at 00:06 and was still running when this record was written, so ``make signoff`` had not ended and its own checks have no verdict of the rate switch on ``r13-g``'s netlists.

``make handoff`` in the same clone, started once the top's final
database was written, read back both levels' views::

    PASS handoff: 12 read-back checks

``make -f scripts/records.mk hold-buffers`` counts 1,575 hold cells in the
top: 1,309 from the tree stage, 179 after global routing and 87 from the
ECO stage, none on an untimed path. The layout picture
``runs/skeq_1_3.png`` is ``scripts/layout_picture.py`` on ``r13-g``'s
``6_final.odb``.
