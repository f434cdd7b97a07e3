.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

==============
Run table
==============

Every run that decided something is listed below, failed ones too. Times
are in ps at the slow corner unless stated, and area is standard-cell area.

=============  =========  ==========  =======  ========  ==========  ========  =====  ==========  ========================
Run            Level      Stage       WNS      TNS       Hold        Overflow  DRC    Area um2    Record
=============  =========  ==========  =======  ========  ==========  ========  =====  ==========  ========================
model          model      loop        n/a      n/a       n/a         n/a       n/a    n/a         Estimator convergence
lane-trial-1   skeq_lane  placement   +31.4    0         -8.5 (FF)   not run   n/a    4,485       Lane trial run
lane-trial-1   skeq_lane  clock tree  +13.7    0         +9.8 (FF)   not run   n/a    4,577       Lane trial run
top-trial-1    skeq       placement   -4,296   -169,404  -0.8        not run   n/a    2,462       Top trial run
top-trial-2    skeq       placement   +43.8    0         -0.8        0         n/a    2,462       Top trial run
top-trial-3    skeq       placement   -6.75    -10.9     +0.8        not run   n/a    n/r         Top trial run
lane-route-1   skeq_lane  global rt.  n/r      n/r       n/r         0         n/a    4,577       Lane trial run
lane-route-2   skeq_lane  route       n/r      n/r       n/r         0         0      4,577       Lane trial run
=============  =========  ==========  =======  ========  ==========  ========  =====  ==========  ========================

n/r marks a figure that the run did not report. The top's runs are of its
own logic with the lanes as placed-lane views and ideal clocks. ``top-trial-2`` used a scratch copy of the constraints with the
port driver changed; ``top-trial-3`` used the committed constraints after the
reset and held-data bounds were corrected, which also time the scan ports in
the flow, and is the figure of record. ``lane-route-1`` was stopped in the
flow's report after global route, and ``lane-route-2`` routed with no router
violation; DRC there is the router's count, not the kit deck's.
