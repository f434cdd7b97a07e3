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

Every pin that case analysis, ``set_sense`` or an exception names is looked
up by the procedure ``matching``, which stops the read with an error on a
pattern that matches nothing. OpenROAD crashes on an empty list in
``set_sense``, and an exception with an empty list would cover every path.
Exceptions name only clocks, ports and pins of instantiated cells (clock
roots, reset synchronizers, lane pins). The flow replaces every synthesized
flop by its scan flop after it has read the SDC, which drops any pin named on
such a flop from the constraints that the later stages read.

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
10% each way and its setup and hold requirements are raised by 10% at every
corner. Figures at the SRAM pins remain estimates.

The top reads each lane as a Liberty view, whose clock-to-output tables hold
the lane's late arrival only, so a hold check at the top scales a late value
by the early derate. The lane's shortest paths to its outputs run about 3%
under the late ones at FF, because its clock nets are lighter at minimum
load, and the flat netlist read 6.6 ps less hold on a lane-to-top path than
the view did. The lane cells of the top therefore take an early derate of
0.90. A flat netlist has no lane view, and the SDC then leaves the lanes at
the common 5%.

Neither level's SDC sets a clock-path maximum transition
(``set_max_transition -clock_path``). The slew check at every pin of the
clock tree (buffers, gates, multiplexers and clock pins) in each corner and
mode therefore does not apply. The clock slew is held by sign-off's
``clocks`` check instead, which limits the slew at register clock pins to
its 60 ps for ASAP7 at the typical corner on the routed layout. The
signed-off lane reads 16 ps there (run ``lane-signoff-3``, record *Lane
sign-off run*).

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
``scan_clk`` leg, which only ``scan_clk`` ever passes. The flow also leaves
``test_mode`` free, so a rate register that reaches a port through a reset
synchronizer's test-mode bypass is timed against ``scan_clk``'s port budget.
The top's flow SDC cuts the paths between the rate clocks and ``scan_clk``,
and those from ``test_mode`` to the outputs, to keep them out of repair
(section 5.2).

4 Port budgets
==============

4.1 Top
-------

Every port budget counts from the mean clock arrival at the registers of its
clock. Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and
every output drives 5 fF. The flows read the RVT buffer Liberty at both
corners for this driver only, and place no RVT cell. The top's budgets are the specification's and are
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
multicycle path. Two cut paths inside one clock: the false paths from
``test_mode`` to the outputs in the flow and in ``shift``, where both ends
carry ``scan_clk`` budgets. Their proof is the definition of the modes.
``test_mode`` is 1 throughout shift and 0 in both rate modes, so no
transition ever starts at it while a mode is timed. It stays free in the
flow and in ``shift`` only because OpenSTA passes no edge through an ASAP7
clock gate whose test enable is held (section 3). Each crossing is bounded for setup by ``set_max_delay
-ignore_clock_latency`` and cut for hold by ``set_false_path -hold``. The synchronizer structure behind each one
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
   * - ``rst_n`` to every register and reset synchronizer pin that a clock checks
     - 500
     - asynchronous reset, synchronized at the root for release
   * - flow only: ``clk_ra``, ``clk_rb``, ``scan_clk`` logically exclusive
     - group
     - all three pass the root without case analysis, and only one ever runs there

5.2 Top
-------

The top's exceptions are listed below. The bounds of 1000 ps keep every
synchronizer input and all held data within one ``clk_ra`` period.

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
   * - ``pclk`` to and from ``clk_ra`` and ``clk_rb``
     - 1000
     - every such path enters a two-stage synchronizer (hold and register
       requests, their acknowledges, the end of the rate domain's reset, the
       nine running sides) or leaves a register held stable by its handshake
       (request address, write flag and data, read data and error)
   * - ``pclk`` to and from ``clk_ra`` and ``clk_rb``
     - hold only
     - every such path is one of the crossings above
   * - ``rst_n`` and ``presetn`` to every register and reset synchronizer pin that a clock checks, and to ``u_lane*/rst_n``
     - 1000
     - asynchronous, synchronized at each root. No reset reaches a root
       gate's enable without a register on that gate's clock
       (``root_enable``, ``lane_reset_window``), so a reset that starts
       near a clock edge cannot cut a root pulse short
   * - ``scan_in*`` to ``pclk``, and ``pclk`` to ``scan_out*``, set only
       where the netlist holds scan flops
     - false
     - the scan ports carry rate-clock budgets while a top chain may start or
       end on a ``pclk`` flop. Outside ``shift``, ``scan_en`` is 0 by case
       analysis, so no scan input is selected and ``scan_out`` is read by
       nothing. In ``shift`` every flop is on ``scan_clk`` and these paths
       keep their checks. The chains exist only once the flow has stitched
       them, so the synthesized netlist gets neither exception
   * - flow only: ``rst_n`` and ``presetn`` to ``out_valid`` and ``pready``
     - false
     - a reset drives both outputs low at once, without a clock, so the edge
       is asynchronous at the receiver. Only the flow, which leaves
       ``test_mode`` free, times it, through the test-mode bypass
   * - flow only: ``rst_n`` input delay 0 on ``clk_ra``
     - arrival
     - the lane view turns the recovery checks behind its ``rst_n`` into
       setup checks, which ``check_setup`` counts only with a clocked arrival
   * - flow only: ``clk_ra``, ``clk_rb``, ``scan_clk`` logically exclusive
     - group
     - all pass the root without case analysis
   * - flow only: ``pclk`` and ``scan_clk`` logically exclusive
     - group
     - they meet only behind the ``pclk`` test mux
   * - flow only: ``clk_ra`` and ``clk_rb`` stopped at ``u_pclk_mux.u_combine/B1``
     - sense
     - only ``scan_clk`` passes that leg
   * - flow only: ``clk_ra`` and ``clk_rb`` to and from ``scan_clk``
     - false
     - with ``test_mode`` free, a rate register that reaches a port through a
       reset bypass is also timed against ``scan_clk``'s port budget under
       the 1000 ps reset bound. The rate clocks never run with ``scan_clk``,
       and the false paths let the clock groups' exclusion win over that
       bound
   * - flow only: ``test_mode`` to every output
     - false
     - ``test_mode`` is static during every test, so its paths through the
       reset synchronizers' test-mode bypass to ``out_valid`` and ``pready``
       never carry a transition while a chain shifts
   * - ``shift``: ``test_mode`` to ``out_valid`` and ``pready``
     - false
     - the same paths in sign-off's ``shift`` mode, where ``test_mode`` is 1
       by the mode's definition and left free only for the clock gates

The crossings between ``pclk`` and the rate clocks are bounded by clock, not
by register, so the bounds hold in the flow after the scan flops go in. A
synchronizer's own synchronous reset comes from its own domain and is timed
normally.

The two scan port exceptions are set only when the netlist has pins named
``SI``. Sign-off's exceptions check wants every exception to match paths in
some mode, and on the synthesized netlist, before the flow adds the chains,
these two matched nothing. Before they were set, repair after the top's
clock tree stopped at -419 ps on the scan port paths that reach ``pclk``
flops (run ``top-cts-2``, record *Top clock tree*).

The rate modes hold ``test_mode`` at 0 by case analysis. ``shift`` leaves
it free (section 3), so its own SDC cuts the paths to ``out_valid`` and
``pready`` as the flow's does.

6 Checks
========

The lane's files pass sign-off's sdc, constrained, exceptions and clocks
checks on the routed lane in all three modes at SS, TT and FF, within a run
that ended in SIGNOFF PASS (run ``lane-signoff-3``, record *Lane sign-off
run*). The top's files have not yet been read by sign-off on a routed top.

Both levels' files are also read on the databases of their own flows,
without ``SIGNOFF_MODE``. The stage check after placement, which counts
every warning of ``read_sdc`` and every line of ``check_setup``, is clean at
both levels, and the top's exceptions reach the placed stage intact in the
SDC that the flow writes back. ``signoff run --early`` (``make early-lane``
and ``make early-top``) reads the placed lane and the top's synthesized
netlist, the top with the lane's slow, typical and fast views written from
the placed lane, and passes the sdc, constrained and exceptions checks in all
three modes. ``make signoff`` reads views written from the final lane
instead. A ``set_sense`` on a pin that does not exist stops the stage check
with the name of the pattern, where it crashed OpenROAD before.

In the sign-off modes ``check_setup`` still lists the lines below, with which
sign-off's own check passes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Reason
   * - inputs ``rst_n``, ``rate_sel`` and ``presetn`` without input delay, outputs ``rate_ack`` without output delay
     - asynchronous, bounded by ``set_max_delay``
   * - lane ``rst_n`` pins at the top unconstrained in ``rate_a`` and ``rate_b``
     - the lane view's checks on ``rst_n`` have no clocked arrival, though the bound covers them
   * - ``u_switch.u_ack_sync`` first stages of a stopped side unconstrained
     - the lane pin of the stopped clock launches them, and the mode of that side times them

The slack of the placed top with the committed constraints, ideal clocks and
placement parasitics at the slow corner, is listed below (run
``top-trial-3``, record *Top trial run*). It is an estimate that rests on the
typical-only SRAM model, and says little before the clock tree is built.

=========  ========  ====================  ==============
Mode       Clock     Setup WNS / TNS (ps)  Hold WNS (ps)
=========  ========  ====================  ==============
rate_a     clk_ra    -6.75 / -10.90        +0.78
rate_b     clk_rb    +105.42 / 0           +0.78
flow       pclk      +167.46 / 0           +15.61
shift      scan_clk  -365.93 / -621        +0.78
=========  ========  ====================  ==============

With the clock tree built and repaired, the worst setup slack in the flow's
mode is -55.5 ps, from ``scan_in[11]`` straight to the lane 3 pin
``scan_in[1]``, and hold is -4.6 ps against the flow's 10 ps margin (run
``top-cts-3``, record *Top clock tree*). These figures also rest on
placement parasitics.

Two findings are open. First, the top's scan ports miss their rate-clock
budgets. At placement ``scan_out[10]`` and ``scan_out[12]`` missed their
500 ps in ``rate_a`` by up to 6.75 ps, and after the clock tree the worst
path is the one from ``scan_in[11]`` above. Second, ``test_mode`` reaches
``out_valid`` and ``pready`` through the reset synchronizers' test-mode
bypass, a combinational path from an input to an output that both hold half
of the ``scan_clk`` period (-365.93 ps in ``shift`` at placement). The flow
and ``shift`` now cut it, on the proof given in section 5. Sign-off of the
routed top decides both.
