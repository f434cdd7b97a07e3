.. ===========================================================================
.. repeatability.rst : why release 1.1's ECO route varied between clean runs
.. ===========================================================================

===================================
Repeatability of the flow
===================================

1 Finding
=========

``make signoff SIGNOFF_FLAGS=--release`` ran twice from clean clones of
commit adae74b at the same thread counts. Release 1.0's lane
(``6_final.odb``) and top (``5_2_route_drt.odb``) came out equal by md5,
and release 1.1's ECO stage printed the same lines in both runs up to its
route. The full reroute then gave setup +8.4 ps against +6.4 ps, 15,476
nets rerouted against 15,320 and a skew across levels of 69.3 ps against
69.9 ps.

2 Cause
=======

Release 1.1's ECO script (``flow/eco1/eco.tcl`` at adae74b, line 581)
sorts the hold endpoints with ``lsort -unique`` on their database handles.
A handle reads as a pointer in hex (``_08c55990ac550000_p_odb__dbITerm``),
lowest byte first, so the order follows the heap's start address, which
the kernel randomizes for each process. The hold cells
(``eco1_hold_N``) are then created in another order. Their masters,
places and connections stay the same, but the instance and net numbers on
each pin change. No printed line shows this, since the stage reports
counts and worst slacks only. The reroute of all 23,309 wires at 14
threads then takes the numbering into its track assignment, and the
difference spreads over the whole top.

The pre-route part of the ECO was run on rebuild-6's start database on
two threads, as committed and with the sort by pin name.

=========================================  =============  ===========================
Runs                                       Cells' order   Written database (md5)
=========================================  =============  ===========================
as committed, 2 of 3                       701b1bf4       41437dae
as committed, 1 of 3                       e4e5e9a4       c1d7d3ec
as committed, randomization off, 2         701b1bf4       41437dae
sorted by pin name, 3                      c17189f5       7acc992b in all three
=========================================  =============  ===========================

Continued through track assignment (stopped as detailed routing began),
the name-sorted database gave DRT-0186 13705/21894 at two threads twice
and at one thread, and the committed order 701b1bf4 gave 13600/21843 in
three runs. With the same cells in the same places and the same thread
count, the numbering alone changes the route. The full reroute was not
repeated (pass 0 alone took 83 CPU minutes and 15 GB at 14 threads), so
the step from a different track assignment to +8.4 ps is inferred.

3 Release 1.0's stages
======================

The logs of rebuild-5 and rebuild-6 were compared with times, dates and
memory figures removed. Every lane stage differs only in the flow's "Took
N s" lines, and every lane database, the netlist and the views are equal by
md5. The top's logs are equal through the tree. Later stages differ only
in the database hash of each stage's summary line. The top's DEF,
netlist, SDC and ``5_2_route_drt.odb`` are equal, and the SPEF and GDS
files differ only in their dates. The final databases differ in 128 bytes,
where three pins point to access points whose numbers are swapped
(15229 and 15227, 15209 and 15211) at the same coordinates. Access points
are not written to DEF. With the access points removed, the two
``5_1_grt.odb`` files are equal, which points to the router's pin access
numbering its points as its threads finish (inferred from the data, not
from the tool's source).

4 Fixes
=======

The mainline no longer holds release 1.1's ECO stage, and no flow script of
release 1.2 sorts or compares database handles. Every ``lsort`` in
``flow/`` and ``scripts/`` sorts names or numbers with stable ties. The
following changes were made.

- Every recipe runs with ``PYTHONHASHSEED=0`` (``flow/flow.mk``). No
  hash-dependent output was found, so this is a precaution. The sign-off
  command starts Python with ``-I`` and is not affected.
- The own checks' and records' OpenROAD sessions run with ``-no_init``, so
  that no user start-up file is read.
- Repeatability is judged on the DEF, the netlists, the SDC, the SPEF
  without its date, the GDS without its time stamps and the stage logs,
  and not on the odb md5, which varies with the access point numbering.
- The thread counts stay as committed: 8 for the lane and 7 for the top.

If release 1.1 is rebuilt, line 581 of its ECO script must sort by pin
name. Its result then repeats but will not equal rebuild-6's, whose order
came from that run's heap, and it needs a sign-off of its own.

5 Release 1.2 repeated
======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
a5c7324, whose flow is ``r12-top-f``'s (run ``r12-make-a``, record *Layout
runs of release 1.2*, section 4). Both levels passed ``--release`` with
``r12-lane-b``'s and ``r12-top-f``'s figures to the last digit: top setup
+19.873 ps, hold +6.502 ps, ``power_mw`` 145.58, cell area 2,736.3 um2,
and every own check gave the same verdict and figures. The lane's
databases equal ``r12-lane-b``'s by md5 from synthesis to ``6_final.odb``
and the top's from synthesis to ``4_cts.odb``. The top's ``5_1_grt.odb``
differs from ``r12-top-f``'s by 40 bytes, with the same log and the same
DEF, and the DEFs after detailed routing are equal too; the odb md5 is
not used to judge, as section 4 says. ``r12-make-b``'s lane, built from a
later commit with the same lane flow, equals ``r12-lane-b`` by md5 again.

6 Not checked
=============

Release 1.2's final flow (``r12-make-c``) ran once. The upstream tool's reported
data races in pin access (OpenROAD issue 6187) and a global-route database
that varied between identical runs (issue 10023) mean that a difference in
geometry cannot be ruled out, though none shows in the stored runs of
release 1.0. A loaded machine can still turn an own check into a FAIL by
its time-out, never into another figure.
