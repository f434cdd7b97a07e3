.. ===========================================================================
.. constraints.rst : clocks, modes, port budgets and timing exceptions
.. ===========================================================================

======================================
Nouakchott-SKEQ timing constraints
======================================

1 Constraint files
==================

Both levels are timed in three sign-off modes, ``rate_a`` (main), ``rate_b``
and ``shift``, on one layout. Each level has one common SDC and one file per
mode. The common file is also the flow's SDC. A sign-off mode sets the Tcl
variable ``SIGNOFF_MODE`` to its name, reads the common file and then its
own, which adds the case analysis and the port budgets. Without
``SIGNOFF_MODE`` the common file sets no case analysis and constrains every
clock at once, as the flow needs for setup and shift hold repair.

The files are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Common file
     - Mode files
   * - lane
     - ``constraints/skeq_lane.sdc``
     - ``skeq_lane_rate_a.sdc``, ``skeq_lane_rate_b.sdc``, ``skeq_lane_shift.sdc``
   * - top
     - ``constraints/skeq.sdc``
     - ``skeq_rate_a.sdc``, ``skeq_rate_b.sdc``, ``skeq_shift.sdc``

Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
Instances are named as in the flat netlist, with the wrapper hierarchy
joined by dots (``u_root.u_gate_b/B``). Port budgets use
``at_mean_arrival`` from the sign-off tools, so they follow the clock tree
once ``clock_tree_built`` is set.

2 Clocks
========

Every clock is created on its port in every mode, so that the synchronizers
on both sides of each rate multiplexer stay clocked. The clocks are listed
below.

============  =======  ===========  ==================  ==========  =========
Clock         Level    Period (ps)  Setup uncertainty   Hold        Derate
============  =======  ===========  ==================  ==========  =========
``clk_ra``    both     1000         30, 40 in rate_b    8           5%
``clk_rb``    both     1333.34      40                  8           5%
``scan_clk``  both     10000        30, 40 in rate_b    8           5%
``pclk``      top      10000        30, 40 in rate_b    8           5%
============  =======  ===========  ==================  ==========  =========

The derate is 5% early and late on every cell and net, clock and data. The
``fakeram_256x64`` model has a typical view only, so its cell delays carry
10% each way.

No ``set_max_transition -clock_path`` is set. Sign-off already holds the
slew at register clock pins to 60 ps at the typical corner on the routed
layout, and a limit of the SDC's own would have to be measured by the project
at every clock tree pin, corner and mode.

3 Modes
=======

Case analysis picks the clock behind each multiplexer. It holds the side
enables of each rate multiplexer (pin ``B`` of ``u_gate_a`` and
``u_gate_b``) and the select of each test multiplexer at both of its pins
(``u_select_invert/A`` and ``u_combine/B2``). The case analysis of each mode
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mode
     - Lane
     - Top
   * - rate_a
     - ``u_root.u_gate_a/B`` 1, ``u_root.u_gate_b/B`` 0, test mux select 0, ``test_mode`` and ``scan_en`` 0
     - the same on ``u_root_top``, ``u_pclk_mux`` select 0, lane pins ``clk_rb`` and ``scan_clk`` 0, ``test_mode`` and ``scan_en`` 0
   * - rate_b
     - ``u_root.u_gate_a/B`` 0, ``u_root.u_gate_b/B`` 1, test mux select 0, ``test_mode`` and ``scan_en`` 0
     - the same on ``u_root_top``, ``u_pclk_mux`` select 0, lane pins ``clk_ra`` and ``scan_clk`` 0, ``test_mode`` and ``scan_en`` 0
   * - shift
     - test mux select 1
     - test mux and ``u_pclk_mux`` select 1, lane pins ``clk_ra`` and ``clk_rb`` 0, ``rst_n`` and ``presetn`` 1

``test_mode`` and ``scan_en`` are left free in ``shift``. Held at 1 they
would hold the test enable of every clock gate, and OpenSTA passes no edge
through an ASAP7 clock gate whose enable is held at 1, which would leave the
registers behind the gates untimed. In the rate modes they are held at 0,
their functional value, so the reset bypasses and the scan muxes are not
timed at the rate period.

A lane's view cannot show its own case analysis. At the top, each mode
therefore holds the clock pins of the lanes that the lane's root stops in
that mode, which leaves the lane arcs on the one clock that meets the top's
registers. The lane's sign-off times its synchronizers on the stopped clocks.

The resets are held inactive at the top in ``shift``. In test mode the
bypass of each reset synchronizer takes the pin to the control registers and
on to ``out_valid`` and ``pready``, paths that a shift never uses.

In the flow (no ``SIGNOFF_MODE``) the three rate and scan clocks pass every
root together and are declared logically exclusive. At the top ``pclk`` and
``scan_clk`` are exclusive as well, since they meet only behind the ``pclk``
test multiplexer, and the rate clocks are stopped at that multiplexer's
``scan_clk`` leg, which only ``scan_clk`` ever passes.

4 Port budgets
==============

4.1 Top
-------

Every port budget counts from the mean clock arrival at the registers of its
clock. Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and
every output drives 5 fF. The top's budgets are the specification's and are
listed below. The minimum delay is 0 throughout.

=======================================  ==========  ==========  ==========
Ports                                    rate_a      rate_b      shift
=======================================  ==========  ==========  ==========
``adc_data``, ``adc_valid`` (in)         450         600         5000
``out_data``, ``out_valid`` (out)        400         533         5000
APB inputs and outputs, on ``pclk``      5000        5000        5000
``test_mode``, ``scan_en``, scan ports   500         666.67      5000
``rst_n``, ``presetn``                   bounded     bounded     held
=======================================  ==========  ==========  ==========

In ``shift`` every budget is half the ``scan_clk`` period, the APB ports too,
since the APB registers shift on ``scan_clk``.

4.2 Lane
--------

The lane's data ports face the top's feed and output registers across the
channel at the spine, so the lane edge is a register-to-register path split
between two levels. Each side gets half the period: every timed lane port has
a maximum delay of 500 ps in ``rate_a``, 666.67 ps in ``rate_b`` and 5000 ps
in ``shift``, and a minimum of 0. The split is derived below for ``rate_a``,
the tightest mode.

The cell figures are read from the ASAP7 SS LVT Liberty with OpenSTA on a
trial synthesis of the lane with ideal clocks, and the wire figures are
estimates from the floorplan.

==================================================  ===========  ===========
Part of the path, rate A                            Input (ps)   Output (ps)
==================================================  ===========  ===========
top register clock to output (DFFHQNx1)             50
top wire, feed register to lane pin, one buffer     30
lane port buffer and lane input register setup      20
lane output register clock to output and buffer                  90
top wire, lane pin to output register, up to 65 um               60
top output register setup                                        16
skew between levels                                 100          100
sum with 5% derate                                  210          280
budget on the lane's side of the edge               500          500
budget on the top's side of the edge                500          500
==================================================  ===========  ===========

Both sides keep several times their need, so the split can stay even. The
exception is ``lane_en``, which ends at the root clock gate ahead of the
lane tree (230 ps in the insertion budget). Its check comes that much
earlier than the mean register arrival, which leaves about 200 ps inside the
lane for the path from the pin to the gate, beside which the root is placed.

``rst_n``, ``rate_sel`` and ``rate_ack`` are asynchronous and carry no port
delay. They are bounded as section 5.1 lists.

5 Exceptions
============

Every exception below has its reason written above it in the SDC. None is a
multicycle path, and none cuts a path inside one clock. Each crossing is
bounded for setup by ``set_max_delay -ignore_clock_latency`` and cut for
hold by ``set_false_path -hold``. The synchronizer structure behind each one
is checked by the sign-off crossing check against the configuration's
``[[crossing]]`` entries. The handshakes that hold data stable are
exercised by the testbench runs ``apb``, ``presetn``, ``rst_n``, ``switch``
and ``resets``.

5.1 Lane
--------

The lane's exceptions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Paths
     - Bound (ps)
     - Reason
   * - ``rate_sel`` to the first stages of ``u_sync_a`` and ``u_sync_b``
     - 500
     - select from the top's ``pclk`` flop, resolved on each side of the rate mux
   * - second stages of ``u_sync_a`` and ``u_sync_b`` to the other side's first stage
     - 500
     - each side's enable holds off the other side's request
   * - second stages of ``u_sync_a`` and ``u_sync_b`` to ``rate_ack``
     - 500
     - running side reported to the top's ``pclk`` synchronizers
   * - ``rst_n`` to everything
     - 500
     - asynchronous reset, synchronized at the root for release
   * - flow only: ``clk_ra``, ``clk_rb``, ``scan_clk`` logically exclusive
     - group
     - all three pass the root without case analysis, and only one ever runs there

5.2 Top
-------

The top's exceptions are listed below. The bounds of 1000 ps keep every
synchronizer input within one ``clk_ra`` period. The held data has two.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Paths
     - Bound (ps)
     - Reason
   * - second stages of ``u_root_top.u_sync_a`` and ``u_sync_b`` to the other side's first stage
     - 500
     - as in the lane
   * - everything to the first stages of ``u_root_top`` and to ``u_lane*/rate_sel``
     - 1000
     - select flop to the nine rate muxes, bounded alike for equal switch times
   * - everything to the first stages of ``u_switch.u_ack_sync``
     - 1000
     - running sides of the nine roots into ``pclk``
   * - ``u_apb`` and ``u_switch`` to the hold and request synchronizers
     - 1000
     - requests into two-stage synchronizers in the rate domain
   * - ``u_regfile``, ``u_datapath`` and ``u_reset_rate`` to the acknowledge, hold and running synchronizers
     - 1000
     - acknowledges and the end of the rate domain's reset into two-stage synchronizers on ``pclk``
   * - ``u_apb.request_address``, ``request_write`` and ``request_data`` to everything
     - 2000
     - held from before the request until the acknowledge falls
   * - ``u_regfile.read_data`` and ``read_error`` to everything
     - 2000
     - held from the acknowledge until the next request
   * - ``pclk`` to and from ``clk_ra`` and ``clk_rb``
     - hold only
     - every such path is one of the crossings above
   * - ``rst_n`` and ``presetn`` to everything
     - 1000
     - asynchronous, synchronized at each root
   * - flow only: ``clk_ra``, ``clk_rb``, ``scan_clk`` logically exclusive
     - group
     - all pass the root without case analysis
   * - flow only: ``pclk`` and ``scan_clk`` logically exclusive
     - group
     - they meet only behind the ``pclk`` test mux
   * - flow only: ``clk_ra`` and ``clk_rb`` stopped at ``u_pclk_mux.u_combine/B1``
     - sense
     - only ``scan_clk`` passes that leg

The synchronizers of the register and hold handshakes take their own
domain's synchronous reset, so their bounds start at the other domain's
registers and leave the reset paths timed normally.

6 Checks
========

Each level's files were read for every mode with OpenSTA on a Yosys
synthesis of the RTL, the top with a timing view of the lane written by
OpenSTA from the lane's netlist and its flow SDC. They were also run through
``signoff run --early`` on those netlists and on the lane's placed flow
database, and through sign-off's crossing check. ``check_setup -verbose``
reports no unclocked register and no unmatched name, and every mode times
over 2,200 endpoints in the lane and over 6,600 in the top. Its remaining
lines are listed below, with the reason each one stands.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Reason
   * - inputs ``rst_n``, ``rate_sel`` and ``presetn`` without input delay, outputs ``rate_ack`` without output delay
     - asynchronous, bounded by ``set_max_delay``
   * - registers with several clocks
     - OpenSTA lists every clock that reaches a register before case analysis
   * - lane ``rst_n`` pins at the top unconstrained
     - the lane view's checks on ``rst_n`` have no clocked arrival, though the bound covers them
   * - ``u_switch.u_ack_sync`` first stages of a stopped side unconstrained
     - the lane pin of the stopped clock launches them, and the mode of that side times them
   * - lane ``scan_out`` at the top unconstrained
     - the lanes' chains are not stitched yet

Sign-off's own check of the constraints passes with every one of them. The
slack of these trial runs says nothing about the design and is not recorded.
