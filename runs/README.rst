.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

==============
Run table
==============

Every run that decided something is listed below, failed ones too. Times
are in ps at the slow corner unless stated, and area is standard-cell area.

==============  =========  ==========  =======  ========  ==========  ========  =====  ==========  ========================
Run             Level      Stage       WNS      TNS       Hold        Overflow  DRC    Area um2    Record
==============  =========  ==========  =======  ========  ==========  ========  =====  ==========  ========================
model           model      loop        n/a      n/a       n/a         n/a       n/a    n/a         Estimator convergence
lane-trial-1    skeq_lane  placement   +31.4    0         -8.5 (FF)   not run   n/a    4,485       Lane trial run
lane-trial-1    skeq_lane  clock tree  +13.7    0         +9.8 (FF)   not run   n/a    4,577       Lane trial run
top-trial-1     skeq       placement   -4,296   -169,404  -0.8        not run   n/a    2,462       Top trial run
top-trial-2     skeq       placement   +43.8    0         -0.8        0         n/a    2,462       Top trial run
top-trial-3     skeq       placement   -6.75    -10.9     +0.8        not run   n/a    n/r         Top trial run
lane-route-1    skeq_lane  global rt.  n/r      n/r       n/r         0         n/a    4,577       Lane trial run
lane-route-2    skeq_lane  route       n/r      n/r       n/r         0         0      4,577       Lane trial run
lane-signoff-1  skeq_lane  sign-off    +33.5    0         +8.4 (FF)   0         0      4,610       Lane sign-off run
lane-signoff-3  skeq_lane  sign-off    +27.0    0         +7.3 (FF)   0         0      4,611       Lane sign-off run
top-cts-1       skeq       clock tree  -4,288   -148,133  -183        not run   n/a    n/r         Top clock tree
top-cts-2       skeq       clock tree  -419     -134,815  -160        not run   n/a    n/r         Top clock tree
top-cts-3       skeq       clock tree  -55.5    -381      -4.6        not run   n/a    n/r         Top clock tree
top-route-2     skeq       global rt.  n/r      n/r       n/r         0         n/a    n/r         Top clock tree
top-signoff-1   skeq       sign-off    +6.7     0         -351.7      0         0      2,981       Top sign-off runs
top-signoff-2   skeq       sign-off    -26.2    -26.2     -2.8 (FF)   0         0      2,999       Top sign-off runs
switch-1        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Rate switch in the routed netlists
lane-order-3    skeq_lane  synthesis   n/r      n/r       n/r         n/a       n/a    4,339       Farrow order by trial synthesis
lane-order-2    skeq_lane  synthesis   n/r      n/r       n/r         n/a       n/a    1,890       Farrow order by trial synthesis
lane-signoff-4  skeq_lane  sign-off    +31.1    0         +9.4 (FF)   0         0      2,149       Lane sign-off run, order 2
top-cts-4       skeq       clock tree  n/r      n/r       n/r         not run   n/a    n/r         Top clock tree with clock gates
top-cts-5       skeq       clock tree  n/r      n/r       n/r         not run   n/a    n/r         Top clock tree with clock gates
top-cts-6       skeq       clock tree  n/r      n/r       n/r         not run   n/a    n/r         Top clock tree with clock gates
top-cts-7       skeq       clock tree  n/r      n/r       n/r         not run   n/a    n/r         Top clock tree with clock gates
top-cts-8       skeq       clock tree  n/r      n/r       n/r         not run   n/a    n/r         Top clock tree with clock gates
top-route-3     skeq       route       n/r      n/r       -100.6      0         166    n/r         Top route on the order-2 lane
top-cts-9       skeq       clock tree  +9.9     0         -3.6        not run   n/a    n/r         Top route on the order-2 lane
top-route-4     skeq       global rt.  -143.4   n/r       -12.2       0         n/a    n/r         Top route on the order-2 lane
top-route-4     skeq       route, ECO  -186.7   n/r       +1.1        0         0      n/r         Top route on the order-2 lane
top-signoff-3   skeq       sign-off    +19.6    0         -2.9 (FF)   0         1,187  2,779       Top sign-off runs
lane-rebuild-1  skeq_lane  route       +31.1    0         +8.7        0         0      n/r         Top closure on the frozen RTL
top-cts-10      skeq       clock tree  +22.3    0         -4.9        not run   n/a    n/r         Top closure on the frozen RTL
top-route-5     skeq       global rt.  n/r      n/r       -229.4      0         n/a    n/r         Top closure on the frozen RTL
top-route-5     skeq       ECO before  -29.5    n/r       -157.8      0         0      n/r         Top closure on the frozen RTL
top-cts-11      skeq       clock tree  +25.8    0         -1.1        not run   n/a    n/r         Top closure on the frozen RTL
top-route-6     skeq       global rt.  n/r      n/r       -183.7      0         n/a    n/r         Top closure on the frozen RTL
top-cts-12      skeq       clock tree  +29.5    0         -1.1        not run   n/a    n/r         Top closure on the frozen RTL
top-route-7     skeq       global rt.  n/r      n/r       -80.0       0         n/a    n/r         Top closure on the frozen RTL
top-route-7     skeq       ECO before  -53.6    n/r       -21.6       0         0      n/r         Top closure on the frozen RTL
switch-2        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Rate switch in the routed netlists
top-route-7     skeq       ECO, after  -80.9    n/r       +6.2        0         0      n/r         Top closure on the frozen RTL
top-signoff-4   skeq       sign-off    -80.9    -159.2    +0.5 (FF)   0         1      2,983       Top closure on the frozen RTL
switch-3        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Rate switch in the routed netlists
top-route-8     skeq       ECO, after  -64.7    n/r       +6.2        0         0      n/r         Top closure on the frozen RTL
top-signoff-5   skeq       sign-off    +23.5    0         +2.4 (FF)   0         1      2,983       Top closure on the frozen RTL
top-eco-9       skeq       ECO, after  -40.0    n/r       +5.4        0         0      n/r         Top closure on the frozen RTL
top-signoff-6   skeq       sign-off    +24.9    0         +5.9 (FF)   0         1      2,984       Top closure on the frozen RTL
top-eco-10      skeq       ECO, after  -44.7    n/r       +1.2        0         0      n/r         Top closure on the frozen RTL
top-signoff-7   skeq       sign-off    +24.8    0         +4.0 (FF)   n/a       not    n/r         Top closure on the frozen RTL
top-eco-11      skeq       ECO, after  -39.1    n/r       +6.5        0         0      n/r         Top closure on the frozen RTL
top-signoff-8   skeq       sign-off    +27.8    0         +4.1 (FF)   0         0      2,980       Top closure on the frozen RTL
top-signoff-9   skeq       sign-off    +27.8    0         +4.1 (FF)   0         0      2,980       Top closure on the frozen RTL
switch-4        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Rate switch in the routed netlists
rebuild-1       skeq_lane  sign-off    +31.1    0         +9.4 (FF)   0         0      2,149       Top closure on the frozen RTL
rebuild-1       skeq       sign-off    +28.1    0         -0.8 (FF)   0         0      2,980       Top closure on the frozen RTL
rebuild-2       skeq       detailed    +5.1     n/r       n/r         0         n/r    n/r         Top closure on the frozen RTL
rebuild-3       skeq_lane  sign-off    +31.1    0         +9.4 (FF)   0         0      2,149       Top closure on the frozen RTL
rebuild-3       skeq       global rt.  +0.2     n/r       +10.0       0         n/a    n/r         Top closure on the frozen RTL
rebuild-3       skeq       ECO before  -10.4    n/r       +0.1        0         0      n/r         Top closure on the frozen RTL
rebuild-3       skeq       ECO, after  -3.9     n/r       +7.9        0         0      n/r         Top closure on the frozen RTL
rebuild-3       skeq       sign-off    -3.9     -3.9      +8.7 (FF)   0         0      2,898       Top closure on the frozen RTL
top-eco-12      skeq       ECO, after  +12.7    n/r       +3.4        0         0      n/r         Top closure on the frozen RTL
top-signoff-10  skeq       sign-off    +12.7    0         +9.3 (FF)   0         0      2,898       Top closure on the frozen RTL
switch-5        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Rate switch in the routed netlists
rebuild-4       skeq_lane  sign-off    +31.1    0         +9.4 (FF)   0         0      2,149       Top closure on the frozen RTL
rebuild-4       skeq       ECO, after  +12.2    n/r       +7.9        0         0      n/r         Top closure on the frozen RTL
rebuild-4       skeq       sign-off    +12.2    0         +8.8 (FF)   0         0      2,898       Top closure on the frozen RTL
switch-6        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Rate switch in the routed netlists
eco1-1          skeq       ECO, after  +11.8    n/r       +0.9        0         0      n/r         LIMIT ECO on the routed top
eco1-3          skeq       ECO route   n/r      n/r       n/r         0         593    n/r         LIMIT ECO on the routed top
eco1-4          skeq       ECO route   n/r      n/r       n/r         0         593    n/r         LIMIT ECO on the routed top
eco1-5          skeq       ECO, after  +15.7    n/r       +0.3        0         0      n/r         LIMIT ECO on the routed top
rebuild-5       skeq       ECO, after  +6.3     n/r       +0.1        0         0      n/r         LIMIT ECO on the routed top
rebuild-5       skeq       sign-off    +6.3     0         +7.8 (FF)   0         0      2,930       LIMIT ECO on the routed top
eco1-6          skeq       ECO, after  +6.2     n/r       -0.5        0         0      n/r         LIMIT ECO on the routed top
rebuild-6       skeq_lane  sign-off    +31.1    0         +9.4 (FF)   0         0      2,149       LIMIT ECO on the routed top
rebuild-6       skeq       ECO, after  +6.4     n/r       -0.4        0         0      n/r         LIMIT ECO on the routed top
rebuild-6       skeq       sign-off    +6.4     0         +7.8 (FF)   0         0      2,930       LIMIT ECO on the routed top
switch-7        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         LIMIT ECO on the routed top
r12-lane-a      skeq_lane  sign-off    +24.1    0         +8.9 (FF)   0         0      2,125       Layout runs of release 1.2
r12-lane-b      skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       Layout runs of release 1.2
r12-top-a       skeq       ECO, rnd 1  -70.3    n/r       +7.7        0         n/r    n/r         Layout runs of release 1.2
r12-top-b       skeq       global rt.  n/r      n/r       n/r         0         n/a    n/r         Layout runs of release 1.2
r12-top-c       skeq       ECO, rnd 1  n/r      n/r       n/r         0         n/r    n/r         Layout runs of release 1.2
r12-top-d       skeq       ECO, rnd 1  -191.7   n/r       +7.7        0         n/r    n/r         Layout runs of release 1.2
r12-top-e       skeq       ECO, rnd 1  -28.9    n/r       +1.9        0         n/r    n/r         Layout runs of release 1.2
r12-top-f       skeq       ECO, after  -39.2    n/r       +6.5        0         n/r    n/r         Layout runs of release 1.2
r12-top-f       skeq       sign-off    +19.9    0         +6.5 (FF)   0         0      2,736       Layout runs of release 1.2
switch-8        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Layout runs of release 1.2
skew-1          skeq       clock tree  +6.4     n/r       -1.4        not run   n/a    n/r         Layout runs of release 1.2
r12-make-a      skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       Layout runs of release 1.2
r12-make-a      skeq       sign-off    +19.9    0         +6.5 (FF)   0         0      2,736       Layout runs of release 1.2
r12-make-b      skeq       ECO, after  -26.4    n/r       -6.5        0         n/r    n/r         Layout runs of release 1.2
r12-make-b      skeq       sign-off    +25.9    0         +4.1 (FF)   0         0      2,745       Layout runs of release 1.2
r12-make-c      skeq       ECO, after  -15.8    n/r       +8.7        0         n/r    n/r         Layout runs of release 1.2
r12-make-c      skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       Layout runs of release 1.2
r12-make-c      skeq       sign-off    +20.8    0         +8.7 (FF)   0         0      2,759       Layout runs of release 1.2
r13-base        skeq       ECO, after  -15.8    n/r       +8.7        0         n/r    n/r         Function fixes of release 1.3
switch-9        both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Function fixes of release 1.3
r13-b           skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       Function fixes of release 1.3
r13-b           skeq       ECO, rnd 3  +21.3    n/r       +4.1        0         n/r    n/r         Function fixes of release 1.3
r13-b           skeq       sign-off    +38.9    0         -0.6 (FF)   0         0      2,703       Function fixes of release 1.3
r13-b           skeq       ECO, rnd 4  +9.7     n/r       +12.0       0         n/r    n/r         Function fixes of release 1.3
r13-b           skeq       sign-off    +40.0    0         +12.0 (FF)  0         0      2,707       Function fixes of release 1.3
switch-10       both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Function fixes of release 1.3
r13-c-copy      skeq       ECO, rnd 1  -228.6   n/r       -89.8       0         n/r    n/r         Function fixes of release 1.3
r13-c-slvt      skeq       ECO, rnd 1  +23.3    n/r       +8.9        0         n/r    n/r         Function fixes of release 1.3
r13-c           skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       Function fixes of release 1.3
r13-c           skeq       ECO, rnd 3  +21.1    n/r       +11.2       0         n/r    n/r         Function fixes of release 1.3
r13-c           skeq       ECO, rnd 1  n/r      n/r       n/r         0         158    n/r         Function fixes of release 1.3
r13-d           skeq       ECO, rnd 4  +21.1    n/r       +12.0       0         n/r    n/r         Function fixes of release 1.3
r13-d           skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       Function fixes of release 1.3
r13-d           skeq       sign-off    +37.6    0         +4.9 (FF)   0         0      2,704       Function fixes of release 1.3
switch-11       both       netlist     n/a      n/a       n/a         n/a       n/a    n/a         Function fixes of release 1.3
pdn-east-1      skeq       grid        n/a      n/a       n/a         n/a       6      n/a         V7 enclosure at the top's east edge
pdn-east-2      skeq       grid        n/a      n/a       n/a         n/a       0      n/a         V7 enclosure at the top's east edge
deck-corner-1   none       deck        n/a      n/a       n/a         n/a       n/a    n/a         V7 enclosure at the top's east edge
route-east-1    skeq       route       n/a      n/a       n/a         n/a       0      n/a         V7 enclosure at the top's east edge
r13-e           skeq       ECO, rnd 1  +14.4    n/r       +10.7       0         n/r    n/r         V7 enclosure at the top's east edge
deck-corner-2   none       deck        n/a      n/a       n/a         n/a       n/a    n/a         V7 enclosure at the top's east edge
cells-via-1     none       cells       n/a      n/a       n/a         n/a       0      n/a         V7 enclosure at the top's east edge
lane-via-1      skeq_lane  final       n/a      n/a       n/a         n/a       0      n/a         V7 enclosure at the top's east edge
route-east-2    skeq       route       n/a      n/a       n/a         n/a       0      n/a         V7 enclosure at the top's east edge
v1-reading-1    skeq_lane  final       n/a      n/a       n/a         n/a       5,049  n/a         V7 enclosure at the top's east edge
r13-f           skeq       ECO, rnd 1  +14.4    n/r       +10.7       0         n/r    n/r         V7 enclosure at the top's east edge
deck-corner-3   none       deck        n/a      n/a       n/a         n/a       n/a    n/a         V7 enclosure at the top's east edge
r13-g           skeq       ECO, rnd 4  +14.4    n/r       +12.0       0         n/r    n/r         V7 enclosure at the top's east edge
r13-g           skeq_lane  sign-off    +25.2    0         +7.7 (FF)   0         0      2,120       V7 enclosure at the top's east edge
r13-g           skeq       sign-off    +46.9    0         +3.3 (FF)   0         0      2,701       V7 enclosure at the top's east edge
==============  =========  ==========  =======  ========  ==========  ========  =====  ==========  ========================

n/r marks a figure that the run did not report. The flow's WNS of
``top-route-4`` is the flow-only path from a ``scan_in`` port to a lane's
``scan_in`` pin on ``scan_clk``'s port budget, which the sign-off modes bound
by ``set_max_delay`` instead. The clock tree runs of the
top are read in the flow's mode, which leaves ``test_mode`` and ``scan_en``
free, before repair; ``top-cts-1`` and ``top-cts-2`` stopped in hold repair
(RSZ-3009), and ``top-cts-3`` is after repair. The sign-off runs' area is
the top's own cells, and their DRC column counts judged markers of the
kit's deck on the windows that sign-off draws. The top's runs are of its
own logic with the lanes as placed-lane views and ideal clocks. ``top-trial-2`` used a scratch copy of the constraints with the
port driver changed; ``top-trial-3`` used the committed constraints after the
reset and held-data bounds were corrected, which also time the scan ports in
the flow, and is the figure of record. ``lane-route-1`` was stopped in the
flow's report after global route, and ``lane-route-2`` routed with no router
violation; DRC there is the router's count, not the kit deck's.

The global-route hold of ``top-route-5`` to ``top-route-7`` is the flow's
own reading before its hold repair; ``ECO before`` is the ECO stage's
reading of its extraction before any repair, and its setup figure is the
flow-only ``scan_in`` path described above. ``lane-rebuild-1`` is the lane
rebuilt from a clean clone, identical to the database of
``lane-signoff-4``; its figures are its ECO stage's readings.
``top-route-8`` is the route stage of ``top-route-7`` run again from its
global route with the ECO stage that keeps unchanged wires;
``top-eco-9`` to ``top-eco-11`` are that stage run again on the saved
detailed route of ``top-route-8`` as the stage changed, each through
fill and the final report. ``top-signoff-7`` ran only the slack, clocks
and electrical checks. ``rebuild-1`` is ``make signoff`` from a clean
clone of commit a88d406, both levels from RTL with detailed routing and
the ECO stage in one session. ``rebuild-2`` is the same with the fixes of
DR29 and DR30; it was stopped in the ECO stage's reroute, and its figures
are a sign-off-like reading of its detailed route before that stage.
``rebuild-3`` is ``make signoff`` from a clean clone of commit ce03ea7
with commits a6ad4d0, 626bbb9 and 4215403 pulled in before the stages
that read them (record, section 16); its global-route figures are the
flow's after repair. ``top-eco-12`` is the ECO stage's third round run on
``rebuild-3``'s route by ``make top-eco-final``, and ``top-signoff-10`` the
sign-off of its final database (``--record``, then ``--release``).
``rebuild-4`` is ``make signoff`` from a clean clone of commit 5f82400,
whose route stage runs the ECO stage's third round in line, followed by
``signoff run --release`` on both levels and ``--record`` on the top
(record, section 17); its databases are those of release 1.0.
``switch-6`` is the switch simulation of its netlists, run by ``make
signoff``.

``eco1-1`` to ``eco1-4`` are the LIMIT ECO stage of release 1.1 run on
``rebuild-4``'s top in a scratch folder; their ``ECO, after`` figures are
the stage's own, on its extraction, with ``shift`` and functional paths
timed together. ``rebuild-5`` is ``make signoff`` from a clean clone: 1.0's
lane and top on commit bd97bd1, then, on commit 29295d9, the ECO stage
(``eco1-5`` was its start on commit 26fa73f) and sign-off, followed by
``signoff run signoff/skeq-eco1.toml --record`` (record *LIMIT ECO on the
routed top*, section 6). ``eco1-6`` is the stage that keeps the start cells' sizes, run on
``rebuild-5``'s top in a scratch folder; its -0.5 ps of hold is the
``scan_clk`` path from ``adc_data`` to a ``D`` pin that the session times
with ``scan_en`` free and sign-off's ``shift`` mode does not (record, section
7). ``rebuild-6`` is ``make signoff-build`` from a clean clone of
f83d7a5, moved forward before the ECO stage, then ``signoff run
--record`` and ``make signoff SIGNOFF_FLAGS=--release`` on the ECO'd top
(record, section 8); ``switch-7`` is the switch simulation of its
netlists.

The ``r12-*`` runs are release 1.2's layouts (record *Layout runs of
release 1.2*). Their ``ECO`` figures are the stage's own, in the flow's
session with ``shift`` and functional paths timed together; the -39.2 ps
of ``r12-top-f`` is the path into ``u_lane[4]/scan_in[0]``, while
sign-off, which times each mode with its own case analysis, passed all 66
slack items (worst setup +19.9 ps). ``r12-top-f`` was signed off
with ``--record`` and then ``--release`` in a clone of commit e3b719b,
after the lane's run had finished. ``switch-8`` is the rate-switch
simulation of release 1.2's netlists (35.19 ns at SS, shortest pulse
470 ps). ``skew-1`` is the tree stage alone with delay cells at early
clock branches (estimates after placement). The ``r12-make`` runs are
``make signoff SIGNOFF_FLAGS=--release`` from clean clones (record,
section 4): ``r12-make-a`` repeated ``r12-top-f`` to the last digit,
``r12-make-b`` failed sign-off on one port (``electrical``) and the own
skew check in ``shift``, and ``r12-make-c``, the mainline's flow, passed
sign-off on both levels and failed the own skew check in ``shift``
(116.0 ps at SS).

``r13-base`` rebuilt release 1.2's mainline (commit 350e429) for the reset
sweeps, and ``switch-9`` is the rate-switch simulation with those sweeps
on its netlists, where the ``rst_n`` sweeps fail. ``r13-b`` is release
1.3's build (commit c2a1986). Its first sign-off run failed on one hold
endpoint at FF, the ECO stage's hold round then ran alone on its routed
top (``make top-eco-hold``, commit ed07376), and the second run is the
``--release`` run after ``--record``. ``switch-10`` is the rate-switch
simulation of ``r13-b``'s netlists (record *Function fixes of release
1.3*). ``r13-c-copy`` and ``r13-c-slvt`` ran the ECO stage's skew
changes alone on ``r13-b``'s detailed route, and ``r13-c`` is the clean
build of the mainline with them, whose top was not finished: its second
row is the ECO stage started again on its saved detailed route (``make
top-eco``), which held 158 routing violations after a full reroute and
was stopped (same record, section 5). ``r13-d`` is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 5ad91f0, the same
flow as a7e156e, from start to end, and ``switch-11`` is the rate-switch
simulation that it ran on its netlists.

``pdn-east-1`` and ``pdn-east-2`` are the top's grid alone, streamed from
its floorplan before and after the removal of pdngen's M7 repair straps;
their DRC column counts V7 cuts that ``scripts/via_enclosure.py`` finds
short of the enclosure rule. ``deck-corner-1`` is the flow's deck on seven
hand-drawn V7 cuts. ``route-east-1`` is the same measure on ``r13-e``'s
detailed route before its ECO stage, streamed with the cells' LEF
geometry. ``r13-e`` is ``make signoff SIGNOFF_FLAGS=--release``
from commit 0d33c6a, moved to 518c187 during the top's clock tree; its
top was stopped in the ECO stage's round 3 when the
working session ended (record *V7 enclosure at the top's east edge*).
``deck-corner-2`` is the flow's deck on six hand-drawn cuts of V1, V3, V7
and V8 at corners of their metal. ``cells-via-1``, ``lane-via-1`` and
``route-east-2`` are ``scripts/via_enclosure.py`` with its ten rules on
the kit's cell layouts, on ``r13-e``'s lane GDS and on ``r13-e``'s detailed
route streamed with the cells' GDS; their DRC column counts cuts short of
a rule. ``v1-reading-1`` counts the lane's V1 cuts that a stricter reading
of V1.M1.EN.1 than the deck's would fail (same record, section 6).
``r13-f`` is ``make signoff SIGNOFF_FLAGS=--release`` with the ten rules,
from commit 89dcee0, moved to 1c344b9 during the top's detailed route,
with the lane's build folder copied from ``r13-e``; it was stopped in the
routing of the ECO stage's round 3 (same record, section 7).
``deck-corner-3`` is the flow's deck again, with sign-off version 1.6d
installed, on five hand-drawn cuts (same record, section 6). ``r13-g``
is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
9415185, both levels built in the run on 14 threads each; its sign-off
rows' DRC column counts judged markers, and the own via check found no
cut short of any of the ten rules on either GDS (same record, section 8).
