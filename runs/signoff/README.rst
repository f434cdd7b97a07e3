.. ===========================================================================
.. README.rst : sign-off command output, one file a run
.. ===========================================================================

=======================
Sign-off command output
=======================

1 Files
=======

Each file in this folder is the standard output of one ``signoff run``,
kept verbatim, and is named after the level and the run in the run table
(``runs/README.rst``). The line that reports a log folder is the command's
own, so its paths are those of the machine that ran it. Where the run was
started by a script that appended the exit status (``rc=0``), that line is
left out.

The files are listed below, oldest first.

===========================================  ==========  ===============  ========================================  ===================
File                                         Level       Run              Command                                   Verdict
===========================================  ==========  ===============  ========================================  ===================
``skeq-top-signoff-1.txt``                   skeq        top-signoff-1    ``signoff run`` on a scratch copy of the  FAIL, 21 passed
                                                                          configuration named ``skeq_pre``
``skeq_lane-lane-signoff-4.txt``             skeq_lane   lane-signoff-4   ``signoff run signoff/skeq_lane.toml      PASS, 27 passed
                                                                          --record``
``skeq-top-signoff-3.txt``                   skeq        top-signoff-3    ``signoff run signoff/skeq.toml           FAIL, 21 passed
                                                                          --record``
``skeq_lane-rebuild-4-release.txt``          skeq_lane   rebuild-4        ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          --release``
``skeq-rebuild-4-release.txt``               skeq        rebuild-4        ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          --release``
``skeq_lane-rebuild-4-release-bd97bd1.txt``  skeq_lane   rebuild-4        ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          --release``, clean clone of bd97bd1
``skeq-rebuild-4-release-bd97bd1.txt``       skeq        rebuild-4        ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          --release``, clean clone of bd97bd1
``skeq_lane-rebuild-5-release.txt``          skeq_lane   rebuild-5        ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          --release``
``skeq-eco1-rebuild-5-record.txt``           skeq-eco1   rebuild-5        ``signoff run signoff/skeq-eco1.toml      FAIL, 25 passed
                                                                          --record``
``skeq_lane-rebuild-6-release.txt``          skeq_lane   rebuild-6        ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          --release``
``skeq-eco1-rebuild-6-record.txt``           skeq-eco1   rebuild-6        ``signoff run signoff/skeq-eco1.toml      FAIL, 25 passed
                                                                          --record``
``skeq-eco1-rebuild-6-release.txt``          skeq-eco1   rebuild-6        ``signoff run signoff/skeq-eco1.toml      PASS, 31 passed
                                                                          -j 4 --release``, run by ``make
                                                                          signoff``
``skeq_lane-r12-lane-b-record.txt``          skeq_lane   r12-lane-b       ``signoff run signoff/skeq_lane.toml      PASS, 27 passed
                                                                          -j 3 --record``
``skeq_lane-r12-lane-b-release.txt``         skeq_lane   r12-lane-b       ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 2 --release``
``skeq-r12-top-f-record.txt``                skeq        r12-top-f        ``signoff run signoff/skeq.toml           PASS, 29 passed
                                                                          -j 8 --record``
``skeq-r12-top-f-release.txt``               skeq        r12-top-f        ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          -j 6 --release``
``skeq_lane-r12-make-a-release.txt``         skeq_lane   r12-make-a       ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r12-make-a-release.txt``              skeq        r12-make-a       ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq_lane-r12-make-b-release.txt``         skeq_lane   r12-make-b       ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r12-make-b-release.txt``              skeq        r12-make-b       ``signoff run signoff/skeq.toml           FAIL, 29 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq_lane-r12-make-c-release.txt``         skeq_lane   r12-make-c       ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r12-make-c-release.txt``              skeq        r12-make-c       ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq_lane-r13-b-release.txt``              skeq_lane   r13-b            ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 2 --release`` (``make signoff-lane``)
``skeq-r13-b-release-rnd3.txt``              skeq        r13-b            ``signoff run signoff/skeq.toml           FAIL, 28 passed
                                                                          -j 8 --release``, before the hold round
``skeq-r13-b-record.txt``                    skeq        r13-b            ``signoff run signoff/skeq.toml -j 6      PARTIAL, 8 passed
                                                                          --only bench,size,placement,routing,
                                                                          power,slack,exceptions,constrained
                                                                          --record --out ...``
``skeq-r13-b-release.txt``                   skeq        r13-b            ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          -j 8 --release`` (``make signoff-top``)
``skeq_lane-r13-c-release.txt``              skeq_lane   r13-c            ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          --release``
``skeq_lane-r13-d-release.txt``              skeq_lane   r13-d            ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r13-d-release.txt``                   skeq        r13-d            ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r13-d-record.txt``                    skeq        r13-d            ``signoff run signoff/skeq.toml -j 4      PARTIAL, 8 passed
                                                                          --only bench,size,placement,routing,
                                                                          power,slack,exceptions,constrained
                                                                          --record --out ...``
``skeq_lane-r13-g-release.txt``              skeq_lane   r13-g            ``signoff run signoff/skeq_lane.toml      PASS, 28 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r13-g-release.txt``                   skeq        r13-g            ``signoff run signoff/skeq.toml           PASS, 30 passed
                                                                          -j 8 --release`` (``make signoff``)
``skeq-r13-g-record.txt``                    skeq        r13-g            ``signoff run signoff/skeq.toml           PARTIAL, 8 passed
                                                                          --only bench,size,placement,routing,
                                                                          power,slack,exceptions,constrained
                                                                          --record --out ...``
===========================================  ==========  ===============  ========================================  ===================

2 Notes on the runs
===================

``skeq-top-signoff-1.txt`` starts at its first check line, since the line
that names the log folder was not kept. Its design name is the scratch
name ``skeq_pre`` (record *Top sign-off runs*), and its figures (setup
+6.7 ps, hold -351.7 ps, cell area 2,981 um2) are those of
``top-signoff-1`` in the run table.

The two ``rebuild-4`` files without a commit in their name were run in the
clone of commit 5f82400 that ``make signoff`` built (record *Top closure on
the frozen RTL*, section 17). The two files that end in ``bd97bd1`` were
run from a clean clone of the release commit bd97bd1, reading
``rebuild-4``'s databases and lane views. Both pairs list the same checksum
for every input in the command's ``report.json``, and they print the same
verdicts and figures. Only the order and times of the checks differ.

Release 1.0 is signed off by the two ``rebuild-4`` pairs. The two
``rebuild-5`` files were run in the clone that ``make signoff`` built for
release 1.1 (record *LIMIT ECO on the routed top*, section 6), the ECO
configuration's beside the lane's own sign-off. The older files
record runs that failed or were superseded, and their figures stand in the
run table.

The ``rebuild-6`` files were run in the clone that ``make signoff-build``
built for release 1.1 (record *LIMIT ECO on the routed top*, section 8).
The lane's was run with ``--out build/signoff/skeq_lane-release`` once the
lane was built, beside the top's build. The ECO configuration's
``--record`` run started with the pending rows of ``rebuild-5`` still in
``signoff/pending``; each of its five failures is a pending row under
which nothing fails any more (``remove the row``), and every check under
them passes. The rows were then removed.

The ``r12`` files are release 1.2's. The lane's ``--record`` run was made
in a clone of commit e3b719b and its ``--release`` run in a clone of commit
4f12d68 with the ``signoff/pending`` row of commit e3b719b copied in, both
on ``r12-lane-b``.
The top's ``--record`` run was made in the clone of commit e3b719b, on
``r12-top-f`` with ``r12-lane-b``'s views, after the lane's run had
finished. An earlier top run in the same clone, started beside the lane's,
failed ``levels`` alone, since no lane run had yet judged the lane's GDS,
and left the lanes out of ``power_mw`` (73.7 mW). The top's ``--release``
run followed in the same clone, after the ``--record`` run had written the
top's figures to ``runs/signoff.csv``.

The ``r12-make`` files come from ``make signoff SIGNOFF_FLAGS=--release``
in clean clones (record *Layout runs of release 1.2*, section 4), whose
folders the log lines name. The command's first line, which repeats the
command, is left out. ``r12-make-b``'s top failed ``electrical`` on
``scan_in[3]`` (design review DR56).

The ``r13-d`` files come from ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone of commit 5ad91f0, without the command's first line. Its
top's ``--release`` run judged the figures against ``r13-b``'s record and
passed; the ``--record`` run that wrote ``r13-d``'s figures to
``runs/signoff.csv`` followed in the same clone.

The ``r13-g`` files come from ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone of commit 9415185, without the command's first line. Its
top's ``--release`` run judged the figures against ``r13-d``'s record and
passed; the ``--record`` run that wrote ``r13-g``'s figures to
``runs/signoff.csv`` followed in the same clone.
