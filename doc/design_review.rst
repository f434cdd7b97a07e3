.. ===========================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ===========================================================================

================================
Nouakchott-SKEQ design review
================================

1 Findings
==========

Before design work the plan was worked through concrete cases against the
requirements, and every fault that could be shown with a failing case is
listed below. Rows DR12 to DR14 come from the same kind of review of later
changes to the detector, the hold and the lane enables, rows DR19 to
DR26 from reviews of the Farrow order change and of the top's clock gating,
DR27 from the rate-switch simulation, DR28 from the four-state run, DR29
and DR30 from the flat timing of the routed hierarchy, DR31 and DR32
from the routed top's wires and clock arrivals, DR33 from the top's
mutant run, DR34 to DR39 from the review of release 1.1's ``LIMIT``
ECO, DR40 from that ECO's sign-off, DR41 from a proof on the
survivor of that ECO's mutant run, DR42 to DR53 from the review of
release 1.2's plan (tree targets, hold and repair strategy, power measures
and spare cells), DR54 to DR56 from release 1.2's builds, DR57 to DR60 from a review of
the top's ``pclk`` logic for release 1.3, DR61 from the trace of
release 1.3's skew in ``shift``, DR62 from a layout rule that
sign-off's DRC windows left unread, and DR63 from the own check that
stands in for the deck's via enclosure rules. Each row gives the
failing case, its severity, the fix that the design now takes, and the test
or run that covers it. Sections cited are those of the *Nouakchott-SKEQ
interface specification* (interface) and the *Nouakchott-SKEQ block
specification* (block).

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``presetn`` asserted alone while rate B runs resets the select flop to
       rate A. All nine roots switch without hold-off, corrupt rows leave
       with ``out_valid`` high, and the input register samples rate B data
       on ``clk_ra``.
     - serious
     - The select flop and the switch controller are reset only by
       ``rst_n``, synchronized into ``pclk``. ``presetn`` alone leaves the
       rate, a switch in progress and all rate-domain state untouched, and
       the status reads the rate live from ``rate_ack`` (interface 5.2).
     - Bench run ``presetn``: ``presetn`` alone at rate B, in traffic and in
       a switch, output checked against the model throughout.
   * - DR2
     - ``presetn`` rises just after a ``pclk`` edge and a write follows at
       once. ``pready`` is high and the write completes, but the register
       file is still in synchronous reset and drops it.
     - serious
     - ``pready`` is low while the APB interface's synchronized ``presetn``
       is asserted, so the first access either takes effect or waits
       (interface 6.1).
     - Bench run ``apb``: accesses ending in each of the first three
       ``pclk`` cycles after ``presetn`` rises, each read back.
   * - DR3
     - The switch request flips the select and starts the hold-off through
       unordered synchronizers. One lane takes one more old-clock edge than
       the top, which captures a row mixed from two input rows with
       ``out_valid`` high.
     - serious
     - The switch is sequenced. The hold is set, the top drops ``out_valid``,
       abandons any estimator block and acknowledges, the select flips, and
       all nine ``rate_ack`` show the new side (interface 5.3).
     - Bench run ``switch``, no valid row wrong. The switch simulation on
       routed netlists, where the select reaches the roots at different
       times, measures completion within 64 ``clk_rb`` cycles.
   * - DR4
     - With only the selected rate clock created in a mode, the other side of
       each rate multiplexer is unclocked. Registers are unclocked, endpoints
       unconstrained, and the crossings inside the multiplexer are never
       bounded.
     - serious
     - All four clocks are created in every mode and case analysis on the
       multiplexer pins picks the clock. The crossings are bounded by
       ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
       each with its reason (block 4.2).
     - ``signoff run --early`` on both levels in CI, with the constrained and
       exceptions checks clean in all three modes.
   * - DR5
     - In ``shift`` every clock-gate test enable is held high, and OpenSTA
       passes no edge through such an ASAP7 gate. The flow repairs no shift
       hold, and a chain from a ``pclk`` register to a rate-domain register
       fails hold by hundreds of ps. A root gate with its enable tied high
       hides the top in the rate modes the same way.
     - serious
     - The flow's SDC leaves ``test_mode`` and ``scan_en`` free, and the own
       timing holds the test multiplexer select pins. Chains cross roots only
       through a lockup latch. Every root gate enable is a register bit
       (block 4.2, 8).
     - Flat timing script, which fails on zero timed endpoints in a mode.
       Sign-off hold in ``shift`` at FF. Scan shift simulation of every
       chain.
   * - DR6
     - The insertion budget assumed a 100 ps root chain. The chain is 156 ps
       in LVT at SS, the farthest lane clock pin is about 347 um of wire
       away, and with 5% derate the total reaches 584 to 676 ps against
       600 ps.
     - serious
     - SLVT root cells (130 ps), an M6 trunk with BUFx12f-class repeaters
       about 135 um apart (175 ps), a lane tree capped at 230 ps, and a
       budget that includes derate (562 ps). The chain is measured in the
       lane's first clock tree before the top floorplan is frozen
       (block 4.4).
     - Insertion and skew script on the lane's first clock tree, then on the
       flat hierarchy in all three modes at SS and FF.
   * - DR7
     - In ``shift`` the ``pclk`` registers at the west end see ``scan_clk``
       at about 180 ps and the lane registers at 446 to 478 ps, which breaks
       the 100 ps limit across levels.
     - serious
     - The ``pclk`` test multiplexer takes ``scan_clk`` from the balanced
       tree below the top's root, so every register sees an equal path
       (block 4.3).
     - Insertion and skew script in ``shift``, ``pclk`` registers included.
   * - DR8
     - The single-port SRAMs cannot read row 255 and write row 0 in one
       cycle, so starting capture as the last row is read gives 4,337
       cycles or a conflict. The first rows of the next block carry the old
       delays at places a bit-exact model must know.
     - minor
     - Capture of the next block starts in cycle 4,352, after the update.
       Rows 0 to 9 of a block carry the previous delays (interface 4.4).
     - Bench run ``workload`` prints ``update_interval_cycles`` of 4,352
       and compares every update of the block with the model.
   * - DR9
     - The window (100, 127, 127, 100) with mu = +51/1024 gives 511, which
       rounds to 128 and wraps to -128 in 8 bits. One clipped peak biases
       the neighbours' accumulators by about seven steps' worth.
     - minor
     - Capture rounds and then saturates to -128 to +127 (interface 4.1).
     - Bench run ``clipped``, accumulators against the model.
   * - DR10
     - ``adc_valid`` of 1, 1, 0, 1 loads the idle bus into the history row,
       and the next output row is built from it while marked valid. A
       capture block across the gap is no longer 256 consecutive rows.
     - minor
     - The history row loads only on a valid row, an output row is valid
       only when it and its history row were consecutive valid rows, and a
       gap restarts capture (interface 3.5, 4.1).
     - Bench run ``gaps``, output and estimator against the model.
   * - DR11
     - Phases 2 and 6 feed a whole lane row, not three columns, so their
       64 bits span the spine, about 230 um with the drop to the far band.
     - minor
     - Their input registers sit at the spine centre with repeaters sized
       for 230 um. Timing closes at about 285 ps (block 6.4).
     - Placed timing of the top's feed paths, in the run records.
   * - DR12
     - A long, accurate differentiator in the skew detector gives no
       response on a signal limited to half the Nyquist frequency. The terms
       from the left and right neighbours are t E[x'^2] each and cancel, so
       the accumulators do not see a lane's delay error and the delays
       wander.
     - serious
     - The slope is the short central difference z[i+1] - z[i-1]
       (interface 4.2), which responds to every skew pattern except a
       common delay. The estimator has no Hilbert filter: an
       analytic-signal detector with a polyphase Hilbert term cancelled
       the response to some skew patterns and settled worse in the model's
       convergence runs, so the requirements' Hilbert filter is left out.
     - Model convergence runs at 0.5 and 0.9 of the Nyquist frequency. Bench
       run ``workload`` on the model's estimator case.
   * - DR13
     - After a rate switch, rows were accepted as soon as all roots ran the
       new clock, before the ADC demultiplexer and the equalizer were known
       to have changed rate, so rows crossed between rate clocks with
       ``out_valid`` high.
     - serious
     - The hold stays set after every switch and after ``rst_n`` until
       software, having switched the ADC demultiplexer and the equalizer,
       clears ``RATE.HOLD`` (interface 5.4).
     - Bench run ``switch``, whose ADC model changes rate when software tells
       it to, not on the internal select.
   * - DR14
     - Clearing a ``LANE_EN`` bit under traffic stops that lane's clock, and
       its stale samples went out in rows marked valid.
     - serious
     - ``out_valid`` is forced low while any ``LANE_EN`` bit is 0 and for
       12 cycles after (interface 3.5), and the estimator abandons its block
       (interface 4.4).
     - Bench run ``lane_enable``.
   * - DR15
     - ``LANE_EN`` sits behind the top's root gate, which is closed while
       ``rst_n`` is asserted, so after power-up every lane ran on an unknown
       enable and its ``out_valid`` was unknown for 12.5 ns after reset.
     - minor
     - Each lane's gate enable is its ``LANE_EN`` bit ANDed with the top's
       gate enable, so the lanes stop with the top in reset (interface 5.1).
     - Four-state simulation of the placed top and lane netlists
       (``scripts/four_state.py``).
   * - DR16
     - A ``rate_sel`` pulse shorter than about 5 ns can enable both sides of
       a lane's glitch-free multiplexer at once, so the root clock glitches.
     - minor
     - The top drives ``rate_sel`` from a ``pclk`` register, which holds
       each value for at least 10 ns, and the lane's port table states that
       minimum (interface 2.2).
     - Lane bench runs hold ``rate_sel`` for 10 ns. A 4 ns hold fails 46 of
       60 seeds in a scratch sweep, 6 ns none.
   * - DR17
     - The fix of DR15 was not enough. The top's gate opens two root cycles
       before the rate domain's reset synchronizer releases, and ``LANE_EN``
       takes its reset value only on the first of those edges, so every lane
       root passed one unknown pulse after ``rst_n`` in the delayed netlist
       simulation of the trial netlists.
     - minor
     - The lane gate enables are also ANDed with the rate domain's reset
       synchronizer output, which asserts without a clock (interface 5.1).
     - Rate-switch simulation of the routed netlists with delays
       (``scripts/switch_simulation.py``), which fails on any unknown root
       clock after reset.
   * - DR18
     - The fix of DR17 keeps every lane gate closed until the rate domain
       leaves reset, so a lane is first clocked after ``rst_n`` has released
       and its valid pipeline is never reset. In the four-state run of the
       routed netlists each lane's ``out_valid`` was unknown from 60.0 to
       65.5 ns after power-up. DR17's enable also took ``rate_reset_n``,
       which asserts without a clock, straight to the lane gate enables, so
       a reset could reach a gate's enable close to a clock edge.
     - minor
     - While the rate domain is in reset the lane gates follow the top's
       gate. The reset term is a register on the ungated rate clock
       (``lane_reset_window``), so ``LANE_EN`` is not read before it holds
       its reset value and no reset reaches a gate enable unregistered.
     - Four-state run (``scripts/four_state.py``); the top bench's
       ``lane_enable`` run, which caught a mutant holding
       ``lane_reset_window`` stuck; the rate-switch simulation.

   * - DR19
     - Farrow order 2: the lane takes its own phase and two neighbours'
       (192 bits), where the requirements name three neighbours and 256
       bits, which follow from the cubic unit.
     - major
     - None. A second-order unit centred on the lane's own sample needs
       three taps. A four-tap second-order form (piecewise parabolic,
       alpha 1/2) over the delay range of +-0.5 sample has a worst
       interpolation error of -14.1 dB at 0.25 of Nyquist against -30.7 dB
       for the three-tap quadratic, and a fourth tap used as a linear
       correction of the cubic term was worse than three taps at every
       band tried. Listed as a departure in the README.
     - Model tests of both orders; record *Farrow order by trial synthesis*.
   * - DR20
     - Order 2 at half the output scale with floored products: output bit 0
       is always 0, and every lane with a nonzero delay carries a mean error
       of -0.99 steps (window -1, 0, 1 with mu -1 gives -2 for an exact
       -0.008), an offset that differs between lanes.
     - minor
     - The unit works at the output scale and rounds both products half up,
       bit 9 of each product entering the next add as its carry in
       (interface 3.3). Mean error +0.002, rms 0.30, worst 0.75 steps.
     - Model tests bounding the error against the exact quadratic and
       requiring odd outputs, each seen to fail on the old arithmetic;
       bench and mutants of both levels.
   * - DR21
     - The integration notes and the README still gave the cubic latency of
       11 and 12 cycles, and the block specification the cubic widths and
       pipeline; an equalizer aligned on the notes would be 2 cycles off.
     - major
     - Both documents give 9 and 10 cycles (interface 3.4) and the
       order-2 widths.
     - Bench ``workload``, ``FIGURE latency_cycles`` 10.
   * - DR22
     - At order 2 the largest delay moves a band-limited signal less: mu
       of +511 gives +0.38 sample at 0.5 of Nyquist and +0.20 at 0.9, and a
       skew of 0.3 sample at 0.9 pins lane 4 at -512.
     - minor
     - Interface 4.3 states the correctable skew by band (about +-0.2
       sample at 0.5 of Nyquist, +-0.1 at 0.9) and the settling rule as a
       low-frequency figure.
     - Large-skew runs d1 to d4 of the convergence record.
   * - DR23
     - No bench elaborated the cubic branch kept behind ``FARROW_ORDER``,
       so a changed cubic constant passed every run.
     - minor
     - ``make bench-lane-order3`` runs the lane bench at order 3 in CI.
     - ``bench-lane-order3-fails``, which changes 683 to 682.
   * - DR24
     - Top clock gating: a gate's clock input moved up the tree hung on a
       long unbuffered wire (up to 83 um), with 123 to 153 ps of slew at
       SS and its 216 registers 44 ps after the free registers' mean.
     - major
     - The moved input is driven by a new BUFx8 beside the upper net's
       driver, and the net is chosen nearest the target on either side.
     - ``FLW-0998`` lines of the clock tree stage (each group's offset,
       with a warning beyond 30 ps); sign-off's clock slew check.
   * - DR25
     - The branch balance read the worst arrival at a register, which was
       ``test_mode``'s 5 ns input delay carried through the test mux
       select, not a clock latency.
     - minor
     - Arrivals are read with both test mux selects held at 1, so every
       arrival is ``scan_clk``'s latency through the root.
     - ``FLW-0988`` figures against the clock-tree script.
   * - DR26
     - The branch balance skipped without an error a branch with no
       arrival, and its climb could pass an inverter.
     - minor
     - Both stop the stage with an error, and the climb passes buffers
       only.
     - Clock tree stage log.
   * - DR27
     - A ``RATE`` write whose setup phase falls in the first two ``pclk``
       cycles after ``presetn`` rises switched the rate while the APB
       interface was still in reset, and the same access, taken again after
       the reset, then ended with PSLVERR because a switch was in progress
       (found by the rate-switch simulation's ``presetn_release`` phases).
     - minor
     - A ``RATE`` write acts only when the interface is out of reset
       (interface 6.1).
     - Rate-switch simulation, scenarios ``presetn_release_0`` to ``_2``;
       bench ``presetn``.
   * - DR28
     - The fix of DR18 was not enough. The lane gates still followed the
       top's gate while the rate domain was in reset, so in the four-state
       run of the routed netlists each lane's ``out_valid`` was unknown from
       60.0 to 63.5 ns after power-up. With the lane gates open in reset the
       synthesized netlist still failed (68.6 to 70.5 ns): a lane leaves
       reset two of its own edges after ``rst_n`` releases, while the feed
       valid register takes its reset value only at the first root edge
       after the top's gate opens, two edges later, so each lane shifted in
       two unknown valids.
     - minor
     - Every lane gate is open while the rate domain is in reset
       (``lane_reset_window`` alone, not ANDed with the top's gate), and the
       lanes take the feed valid ANDed with the rate domain's synchronized
       reset, so it is 0 until the feed valid register has been reset.
     - Four-state run (``scripts/four_state.py``) of the RTL and of the
       synthesized and routed netlists; the rate-switch simulation.
   * - DR29
     - A feed flop drives the window pins of up to three lanes. In the
       routed top ``feed_data[115]`` ran 467 um from its driver to lane 2
       (98 um apart) and reached the lane's first cell with a 1.16 ns edge,
       setup -64.2 ps in ``rate_a`` at SS, while sign-off passed. The lane
       view times its inputs with an ideal edge and set no slew limit on
       them, so neither the top's repair nor sign-off saw 262 lane pins over
       320 ps.
     - major
     - Every input pin of a lane view, and of the block's own hand-off
       views, carries the kit's 320 ps limit, so the top's repair and ECO
       stage buffer such nets and sign-off checks them (block 6.4).
     - Flat timing (``scripts/flat_timing.tcl``), which now checks the slew
       at every pin; sign-off ``electrical`` on the release databases.
   * - DR30
     - Hold of lane outputs at the top's output registers: the lane view
       holds late clock-to-output tables only, scaled by the 0.95 early
       derate, while the lane's shortest path is about 3% shorter at FF.
       ``u_datapath.out_data[109]`` read +4.1 ps hold through the view and
       -2.6 ps in the flat netlist (``rate_b``, FF).
     - minor
     - The top's SDC derates the lane views' early delays by 0.90
       (*Nouakchott-SKEQ timing constraints*, section 2), so hold repair
       pads these paths.
     - Flat timing in ``rate_b`` and ``shift`` at FF; sign-off ``slack``.
   * - DR31
     - Global routing of the top detoured nets in the spine: with the
       platform's reserve of a quarter of every layer, the overflow beside
       the estimator was removed by routes of two to 3.6 times their
       half-perimeter (668 nets over twice theirs in ``rebuild-2``). Repair
       after global routing could not hold the slew of the rerouted nets
       (207 pins over 320 ps after detailed routing), and the clock
       branches to the gated groups carried 1.5 to 3.6 times their length.
     - major
     - The top's global route keeps a tenth of each layer in reserve
       (``flow/skeq/route.tcl``).
     - Run ``rebuild-3``: global-route figures, slew misses before the
       ECO stage, sign-off ``electrical``.
   * - DR32
     - The clock stage balances the gated groups against the free registers
       on wires estimated from placement, at the slow corner. On the routed
       top nine of twelve gated groups came 22 to 61 ps before the free
       registers' mean, at both corners, and the top's registers spread
       over the project's 80 ps budget.
     - minor
     - The top's ECO stage reads each corner's arrivals on the extracted
       route and puts buffers after each early gate until its registers
       meet the free mean at both corners.
     - Clock-tree check (``scripts/clock_tree.tcl``) on the release
       databases.
   * - DR33
     - The top's mutant run keeps one control survivor: lane 3's reset
       synchronizer with ``synced_n`` held at 1 in its ``test_mode``
       multiplexer (``rtl/skeq_reset_sync.sv``, line 37), so that the lane
       never clears its valid pipeline in functional mode. No top port can
       show it. Every path from the lane's synchronized reset to a top
       output runs through ``out_valid``, and the changed lane can only keep
       a valid bit at 1 where a reset lane holds 0. The top ANDs the eight
       lanes' valid bits, and the other seven lanes see the same edges and
       valid input and do reset. The top's own synchronizer asserts with the
       same ``rst_n`` without a clock, the lanes then take a valid of 0 with
       every lane gate open, ``out_valid`` stays low for 12 cycles after the
       release against a 7-stage lane pipeline, and the hold that ``rst_n``
       sets keeps the input valid at 0 until software clears it. In test
       mode the multiplexer passes ``rst_n`` in both, and no RTL reads
       ``scan_en``. Outputs before the first ``rst_n`` after power-up are
       not defined, so states reached without it are not covered.
     - minor
     - None. The design and the mutant rules stay as they are, and the
       survivor stays listed. The lane bench catches the same fault at the
       lane's ports (lane mutant 90, run ``test=reset +seed=3``).
     - Probe ``mutant-probe-1`` (record *Top closure on the frozen RTL*,
       section 18): a Yosys cone query with ``out_valid`` as the cut, and
       an ABC proof (signal correspondence, then PDR) that ``out_valid``,
       ``pready``, ``pslverr`` and ``scan_out`` of the design and the
       variant agree in every state reached from a zero start, with all
       four clocks and every input free in every step. The control
       variant, ``synced_n`` held at 0, fails in 32 steps. Port traces of
       the 12 bench runs and 35 more runs were identical for both, as were
       300 seeds of a directed two-top testbench.
   * - DR34
     - The first patch module selected ``LIMIT`` for the read data whenever
       ``request_address[4:2]`` was 3'b001, so for words 4, 5 and 7 as well
       as 6, where the patched RTL returns ``CTRL``, ``STEP`` and
       ``EST_STATUS``. With ``accept`` high, ``request_address`` 4 and
       ``ADAPT`` 1, the RTL loads ``read_data[7:0]`` with 0x04 and the
       patched netlist with ``{LIMIT, 0}``. Equivalence compares next
       states from matching states, so ``read_data[0]`` to ``read_data[7]``
       would fail it.
     - major
     - The register file selects ``LIMIT`` for word 6 alone
       (``request_address`` 5'b00110), and the patch module takes all five
       address bits.
     - A SAT miter of release 1.0's netlist with the patch against the
       patched RTL's next states showed the miss and passes with the fix;
       sign-off ``equiv`` on the ECO'd top.
   * - DR35
     - The register file decoded a ``LIMIT`` write from
       ``request_address[4:2]`` alone, so an accepted write at words 4, 5
       or 7 cleared flags. In test mode the APB and the rate domain share
       ``scan_clk``, and a read of 0x018, ``presetn`` and then a ``RATE``
       write of 0xFE made the register file accept a write at word 4,
       which cleared ``LIMIT`` from 0x7F to 0x00 (and set ``CTRL.ADAPT``
       through the alias that release 1.0 already had). In functional mode
       the rate domain accepts within a few rate cycles, so the case
       cannot occur there.
     - minor
     - As DR34: a ``LIMIT`` write needs word 6 exactly.
     - A directed Icarus run of the patched RTL showed the miss; the bench's
       ``limit`` runs and the patch module's equivalence cover the decode.
   * - DR36
     - The released testbench expects 0x018 to be unmapped, so its ``apb``
       run fails on the patched RTL, and no run checked ``LIMIT``.
     - major
     - The bench patch expects 0x018 to be write-1-to-clear and keeps
       0x01C unmapped, and the ``limit`` runs check every flag against the
       model.
     - ``signoff run signoff/skeq-eco1.toml --only bench,mutants`` in CI.
   * - DR37
     - The first ECO put all seven ``LIMIT`` flops on one chain. The top's
       chains held 781, 782, 782 and 782 flops, so one chain would grow to
       788 or 789, while block 8 allows the chains of a level to differ by
       one flop at most.
     - minor
     - The ECO traces the top's chains in release 1.0's netlist and gives
       each flop to the shortest chain, ahead of a flop whose predecessor
       sits behind the same root gate: 784, 784, 783 and 783 flops, no
       lockup latch.
     - Scan shift simulation on the ECO'd top (``make own-checks-eco1``).
   * - DR38
     - The first ECO repaired hold on placement parasitics only and went on
       to GDS whatever the extracted slack of its new endpoints was. The
       leaf nets that take new flops are rerouted too, which moves the
       clock of the release registers on them.
     - minor
     - The stage times the new endpoints and every register on the changed
       leaves on the extracted route, repairs an endpoint under zero in a
       second round and stops when one remains, and reports those under
       the 12 ps margin (``rebuild-5``: one scan input at +11.1 ps).
     - ECO log (FLW-985, FLW-988) and sign-off timing of the ECO'd top.
   * - DR39
     - The release flow's legalization falls back to moving every cell when
       legalization with the start cells locked fails, so a crowded spine
       would move release cells and only sign-off's ``placement`` keep
       would show it.
     - minor
     - The ECO has its own legalization step, which stops the stage
       instead. Start cells that repair resized were still legalized
       afresh, and in ``rebuild-5`` two of them moved; a start cell that
       repair resizes now gets its release 1.0 master back, and its new
       loads go behind a buffer of their own (run ``eco1-6``: four such
       cells, none moved or resized).
     - ECO log (``FLW-0989``, ``FLW-0990``); ``frozen`` and
       ``cells_moved`` in sign-off.

   * - DR40
     - The bench's check that ``pslverr`` is never high while ``pready``
       is low, added with the ``LIMIT`` tests, also judged the scan shift
       of the ``test_mode`` run, in which a netlist's chains load the APB's
       error register: the ECO'd top's final netlist failed it at 17,890
       to 17,990 ns, inside the shift from 17,820 to 18,130 ns, while the
       RTL, which has no chain, passed.
     - minor
     - The check rests from a rise of ``scan_en`` to the next fall of
       ``presetn``, which the test gives after every shift.
     - ``gatesim`` ``final/test=test_mode,seed=7``; probe
       ``pslverr-probe-1`` (record *LIMIT ECO on the routed top*, section
       7), in which the fixed check still fails an RTL copy whose error
       register is never cleared.
   * - DR41
     - Release 1.1's mutant run kept one survivor, ``acc_selected`` held at
       0 in ``lane_write`` (``rtl/skeq_regfile.sv``, line 113), which was
       put down to the APB interface refusing every ``ACC`` write. The
       interface still loads ``request_address``, ``request_write`` and
       ``request_data`` for every access that it takes, refused or not,
       and it takes an access seen while ``presetn`` is asserted. In test
       mode the register file runs on the same ``scan_clk`` and sees a
       request two edges after it rises, so an access that ``presetn`` cuts
       at the first edge is accepted with the next access's address. With
       ``test_mode`` at 1, a ``CTRL`` write, ``presetn`` low for 30 ns from
       the cycle after its request rises and an ``ACC`` write of 0x5A to
       0x048 held on the bus through the reset, the refused write leaves
       ``LANE_EN`` at 0xFF in the RTL and sets it to 0x5A in the mutant.
       A ``LANE_EN`` read returns the value at ``prdata``, and four lane
       gates close.
     - minor
     - None. The RTL, the locked bench and the mutant rules stay as they
       are, and the survivor stays listed. The failing case followed by a
       ``LANE_EN`` read would catch it in a top test. With ``test_mode`` at
       0 no output changes while both rate clocks run. The same late
       acceptance gives the register write of DR35.
     - ``make mutant-proof`` (run ``mutant-proof-1``): a Yosys miter of the
       RTL and the mutant at ``skeq`` with the estimator, data path and
       lanes cut out, their outputs shared and their inputs compared with
       the top's outputs (122 signals), from an eight-cycle reset with
       every later input free, decided by ABC signal correspondence and
       PDR. It ends ``FAIL``. With every input free the lane enables differ
       in step 38 and ``prdata`` in step 45 (``test_mode`` 1). With
       ``test_mode`` at 0 and both rate clocks rising at least four times
       in every ``pclk`` cycle no signal differs, unbounded. With
       ``test_mode`` at 1 and ``presetn`` seen low by at least two edges
       the lane enables differ in step 37. ``make mutant-proof-fails``
       holds that the proof fails on ``limit_selected`` held at 0 in the
       same decode, which the bench catches (``test=gaps,limit,seed=8``),
       and ``make mutant-proof-passes`` that it passes an equivalent
       rewrite. Probe ``mutant-probe-2``, a directed Icarus run of the top
       with the kit's cell models, read ``LANE_EN`` as 0xFF for the RTL and
       0x5A for the mutant. The mutant passes all 18 items of ``signoff run
       --only bench``.
   * - DR42
     - Release 1.2's plan balanced the lanes against the top's registers at
       FF by their mean early arrivals. On release 1.1's final database the
       means already agree within 5 ps at FF (279.2 and 274.8 ps,
       ``clk_ra``), and read with the lane's fast view without its early
       derate the balance would have put one or two more buffers at the
       top's root, making the output registers later and the lane_output
       class larger.
     - major
     - Dropped before the first build. The balance stays at SS, and the
       top's root is never delayed for a rate clock (FLW-0967).
     - Runs ``r12-top-a`` (no root buffer, 157 hold cells after global
       routing) and ``r12-top-b`` (one root buffer, 788).
   * - DR43
     - The plan's hold target rested on fixes that leave the scan,
       sram_input and adc_input classes untouched (2,256 cells in release
       1.1 without lane_output and the global-route cells).
     - major
     - Scan chains are reordered by clock leaf once the tree is built, and
       each SRAM is clocked from one level higher. adc_input is left, with
       its cause (zero minimum input delay at the port registers' mean
       clock, one delay cell a bit by construction) listed.
     - Hold cells by class on the final top (``make -f scripts/records.mk
       hold-buffers``), release notes section 4.
   * - DR44
     - Deferring all hold repair after global routing to the ECO stage
       would have sent 1,200 to 1,500 endpoints to the ECO's first round,
       with its full reroute, and dropped the stage's 10 ps margin.
     - major
     - Not done. The stage repairs setup with the stock cells and hold with
       the kit's delay cells at the flow's 10 ps margin (FLW-0976).
     - ``5_1_grt.log`` of every top run.
   * - DR45
     - The top's spare check counted the lane macros as registers, so it
       failed every top at 29.3 um. The top's spares are not placed in CI.
     - major
     - Block masters are skipped. The top's spares are checked after
       placement and on the final database in ``make top-final``; CI
       places and checks the lane's only.
     - ``check_spares_3_place.log`` and ``check_spares_6_final.log`` of the
       top; ``lane-check-floorplan-fails`` (a spare moved off its grid).
   * - DR46
     - 150 mW was not shown reachable: the listed measures summed to 2.5
       to 2.9 mW against 2.33 mW to find, before the spares' own power.
     - major
     - The lane's new tree alone took its sign-off power from 9.643 to
       8.985 mW (5.3 mW over eight lanes), measured before the top was
       built. The spares draw 0.008 mW a lane.
     - Lane sign-off of ``r12-lane-b``; top power in the release notes.
   * - DR47
     - The top's tree without dummy loads had 7 ps of skew margin and no
       check at the tree stage.
     - major
     - Skew and insertion are read on the final top by the own clock-tree
       check, at SS and FF in every mode. On ``r12-top-f`` the rate modes
       read 62.5 ps at SS and 70.5 ps at FF, and ``shift`` at SS misses at
       85.5 ps (pending, cause not traced). Setup rose from +6.4 ps to
       +19.9 ps.
     - ``own-clock-tree`` on ``r12-top-f``.
   * - DR48
     - Spare flops on the free root clock at sparse points could set the
       earliest or latest arrival of the top's tree.
     - minor
     - The own clock-tree check counts spare flops apart (they hold a
       constant and drive nothing) and reports how many it left out.
     - ``own-clock-tree`` log, "left out, spare flops".
   * - DR49
     - The spare group was not mapped against LIMIT's wide gates, and a
       change as large as LIMIT in one place would draw spares from up to
       100 um away.
     - minor
     - Open. The specification sizes the groups by LIMIT's totals (section
       6.7); a mapping of LIMIT's patch onto the spare types was not run.
     - None yet.
   * - DR50
     - Four top groups sit in the SRAM pin channels, which hold up to 168
       hold cells each.
     - minor
     - Kept: a group adds about 5 um2 to a 500 um2 channel. The detailed
       route of the top reported no violation left in those channels.
     - Top route log and DRC of the release top.
   * - DR51
     - The planned FF balance loop could end without converging and
       without an error.
     - minor
     - The loop was dropped with DR42. The lane-pin balance now repeats
       until every pin is within half a buffer, at most four passes, and
       FLW-0996 prints the spread.
     - FLW-0996 lines of the release top.
   * - DR52
     - Lane clusters of 20 sinks had no figures.
     - minor
     - Measured: 78 clock buffers against 175, clock power 0.724 mW
       against 1.364 mW, lane hold cells 287 against 451 (with the chain
       reorder), setup +25.2 ps against +31.1 ps.
     - Lane sign-off of ``r12-lane-a`` and ``r12-lane-b``.
   * - DR53
     - Documents cited a record that did not exist, the power figures
       named no run, nothing measured area without spares, and the
       specification's section 4.4 described the old balance.
     - minor
     - Record *Release 1.1 measured* added, section 4.4 updated, the spare
       check prints the spares' area, and the release notes name a run for
       each figure.
     - Release notes 1.2, section 4.
   * - DR54
     - The top's skew in ``shift`` at SS is 85.5 ps against 80 ps: the
       ``pclk`` registers join the top's tree there, the rate switch's
       acknowledge synchronizers on the ``pclk`` tree come at 390.3 ps and
       the estimator's gated accumulators at 475.8 ps, and the ``pclk`` tree
       spans 77.5 ps by itself (record *Layout runs of release 1.2*,
       section 3.5).
     - minor
     - None in this release. Delay cells that brought the ``pclk`` leg to
       the root tree's mean (commit 062e63e) were withdrawn after
       ``r12-make-b`` read 102.6 ps; ``r12-make-c``, without them, read
       116.0 ps, its latest sink the reset switch's synchronizer on the
       ``pclk`` tree in both builds (396.4 ps in ``r12-make-a``), which
       varies between builds untraced. No change aims at the ``pclk``
       tree's own spread; release 1.3's build ``r13-d``, with the ECO stage
       of DR61, reads 71.4 ps in ``shift`` at SS, its latest sink a
       datapath register.
     - Own clock-tree check, ``shift`` at SS (passes on ``r13-d``; fails
       on ``r12-make-a``, ``r12-make-c`` and ``r13-b``).
   * - DR55
     - The ECO stage runs in the detailed-route session, which applies no
       dont-use list, and its repair took ten HB1xp67 delay cells as slew
       repeaters in ``r12-top-f``.
     - minor
     - The stage applies the flow's list first and stops without one
       (commit fdce677).
     - ``r12-make-b``: every delay cell of the top is a hold cell (record
       *Layout runs of release 1.2*, section 3.6).
   * - DR56
     - The top's own scan inputs, unread by the RTL, had no port buffer by
       design: hold cells and a wire buffer stood there by chance, and the
       reorder after the tree joined ``scan_in[3]`` straight to a flop, so
       sign-off's port check failed in ``r12-make-b``. The lanes' scan
       inputs likewise rely on the hold cells that repair puts there.
     - major
     - Each top chain starts at a buffer of its own beside its port, and
       the reorder keeps the buffers ahead of a chain's first flop
       (commits 7ccc7b4 to 44086d0). The lane is unchanged in this release.
     - Sign-off ``electrical`` (``port_buffers``) on ``r12-make-c``.
   * - DR57
     - A ``RATE`` write that changed HOLD within about three ``pclk``
       cycles of the previous change was lost once ``pclk`` stopped after
       it: the hold sent to the rate domain followed the written field only
       when the last change had come back acknowledged, which took later
       ``pclk`` edges.
     - major
     - The write waits (``pready`` low) until the last hold change is
       acknowledged, the switch controller then sets the hold, and the
       write completes one edge later. The bound from the completing edge
       is given in interface section 5.4 (commit 244585e).
     - Top bench, ``hold_sequence`` and ``hold_write_waits`` in the ``apb``
       run (fail on the RTL of 350e429).
   * - DR58
     - ``rst_n`` alone could hang the APB port: the rate reset was a gate
       of the switch reset synchronizer's output, which asserts without a
       clock, and the APB interface's flops, cleared only by ``presetn``,
       took it through different logic, so a fall at the edge that takes a
       forwarded access or raises its request could leave the access open
       for good or the request high.
     - major
     - The rate reset is a ``pclk`` register (commit 244585e).
     - Reset sweeps of the rate-switch simulation on the routed netlists
       (fail on the netlists of 350e429).
   * - DR59
     - ``presetn`` alone could freeze a rate switch: the ``RATE`` write
       reached the switch controller's flops, cleared only by ``rst_n``,
       through a gate of the synchronized ``presetn``, so a fall at the
       edge that takes a switch write could set the hold wait with the hold
       clear.
     - major
     - The switch controller takes the write from a register of the APB
       interface (commit 244585e). A write taken at the edge where
       ``rst_n`` resets the switch controller completes with PSLVERR
       (commit c2a1986).
     - Reset sweeps of the rate-switch simulation; top bench,
       ``rate_write_reset`` in the ``apb`` run.
   * - DR60
     - The reset switch's synchronizer on the ``pclk`` tree comes late in
       some builds: the ECO stage gives registers over the clock slew limit
       a leaf buffer at their centroid, and a later round can split that
       buffer's net again, so the synchronizer ends behind two leaf buffers
       placed between pins about 50 um apart (traced on ``r13-base``, a
       rebuild of ``r12-make-c``'s flow, which read 116.0 ps).
     - minor
     - None in release 1.3, whose change is limited to the function fixes
       above. Whether a leaf is split still depends on its routed slew; on
       ``r13-d`` the latest sink in ``shift`` is a datapath register at
       461.1 ps, so no such chain sets the skew there (not traced apart).
     - Own clock-tree check, ``shift`` at SS (passes on ``r13-d``, fails
       on ``r12-make-c``).
   * - DR61
     - Release 1.3's top (``r13-b``) reads 80.8 ps of skew in ``shift`` at
       SS and 80.0 ps in the rate modes. The latest sink in ``shift`` is
       the lockup latch ``scan_lockup_0_0`` at 466.2 ps: it opens at
       ``scan_clk``'s fall, which comes 30.6 ps after the rise at its pin
       (435.6 ps), since the AO22 clock muxes and the clock gates of the
       ``pclk`` leg fall slower than they rise. Next come two registers
       behind an ECO leaf buffer in series (465.3 ps; 500.8 ps in the rate
       modes, 22 ps after the latest of the rest of the root tree).
     - minor
     - ECO stage (commits 94b7777, a7e156e): the clock leaf buffers that
       the stage puts in series take the SLVT flavor, and where a lockup
       latch's fall comes after the latest rise at the registers of its
       clock, the buffers and clock gate of its own branch take the SLVT
       flavor (four cells on ``r13-b``'s route, the latch then at 446.5 ps
       against 446.4 ps in the stage's reading). A copy of the leaf's
       driver in place of the series buffer was tried and dropped (31 slew
       misses and -228.6 ps of setup after round 1). Laid out in
       ``r13-d`` (``make signoff`` from a clean clone of 5ad91f0): 71.4 ps
       at SS in every mode, the latest sink in ``shift`` a datapath
       register at 461.1 ps.
     - Own clock-tree check, ``shift`` and rate modes at SS (passes on
       ``r13-d``).
   * - DR62
     - The top's GDS breaks V7.M7.EN.1 (11 nm of M7 on two opposite sides
       of a V7 cut) in the 0.273 um strip between the east lanes and the
       core's east edge. The spine's M6 stubs there reach no M7 strap, and
       pdngen joins them to M8 by twelve channel-repair straps on M7, 32 nm
       wide, each ended flush with its via arrays; the M8_M7 via rule
       encloses a cut by M7 with 0 nm, so the end cuts have 0 nm beside
       them and 5 to 9 nm beyond. On the grid streamed from the top's
       floorplan, six cuts fail (run ``pdn-east-1``): at x = 328.656 um,
       y = 21.025, 109.025 and 133.025 um, and at x = 328.592 um, y =
       17.965, 57.095 and 130.281 um. The ECO stage carries an M7 strap
       end that stops inside an M8 strap across it, which mends the last
       three in a full build but not the first three, whose strap ends
       are flush with an M8 strap's edge; those were found on a build of
       d89e04a, whose flow is ``r13-d``'s. Sign-off's DRC reads a sample of
       the top's 10 um windows, and its deck gives no marker for a cut
       short on two connected sides (run ``deck-corner-1``).
     - major
     - ``flow/skeq/pdn_post.tcl`` (POST_PDN_TCL) removes every M7 supply
       wire narrower than the grid's 0.544 um straps and the V6 and V7
       arrays on them (12 straps, 72 arrays). The stubs join the grid
       through the strip's two M5 straps, which run the core's full
       height and meet the spine's M6 straps. No cut of the streamed grid
       fails then (run ``pdn-east-2``), nor any of 2.1 million cuts of
       V2 to V8 on the detailed route of a build with the fix, streamed
       with the cells' LEF geometry (``route-east-1``). The build with
       the fix, ``r13-g`` (commit 9415185), passes ``--release`` on both
       levels, and no cut of its top's or lane's final GDS misses any of
       the ten via enclosure rules (DR63).
     - Own check ``make own-via-enclosure`` (DR63).
   * - DR63
     - The own check that stands in for the deck's via enclosure rules
       measured seven of the kit's ten (V2.M2.EN.1 to V8.M8.EN.1, each
       cut by the metal below it). V1.M1.EN.1, V3.M4.EN.2 and V8.M9.EN.2
       are written in the deck with the same construction and give no
       marker for a cut at a corner of its metal (run
       ``deck-corner-2``), so such a cut of V1 in M1, V3 in M4 or V8 in
       M9 was found by neither.
     - major
     - ``scripts/via_enclosure.py`` measures all ten rules over each
       whole GDS, V1.M1.EN.1 with both of its figures as the deck reads
       them: 2 nm of M1 on two opposite sides, and M1 running on 5 nm
       beyond one side (the deck's end construction). The lane is
       measured by the six rules of V1 to V5, the top by all ten.
     - Own check ``make own-via-enclosure``, in ``make signoff``. Its 21
       tests fail it on a strap end, a corner of M1, M4, M7 and M9, a
       cut flush on two connected sides, a partly enclosed side, a cut
       outside its metal, V1 without a 5 nm end and V1 short of 2 nm,
       and on a missing cut layer or GDS.

2 Budgets that closed
=====================

The budgets below were recomputed in the same review and closed. They are
first estimates, and the runs named in the block specification replace
them.

==================================  =============================================
Budget                              Result
==================================  =============================================
lane area                           4,355 um2 at 62%, 81 x 54 um
top outline                         360 x 180 um
spine demand                        about 8,500 of 23,400 um2, height set by SRAMs
lane pins                           362 on an 81 um edge, vertical layer
top bus crossings on M7             128 to 160 bits per lane column
west pins                           129 on M4 and M6 within the spine
ADC input port path                 about 80 of 520 ps
output port path                    about 130 of 570 ps
SRAM read path                      about 350 ps, typical-only SRAM model
latency                             12 of 15 cycles
rate switch                         about 55 of 85.3 ns once sequenced
==================================  =============================================

Trial synthesis replaced the area figures. A lane is 35,912 cells and
4,339 um2 after synthesis, so its core at 62% is 107.62 x 72.47 um and the
top die 466.56 x 233.28 um (run records of the lane and top trials).

The static IR drop could not be checked against the plan, which gave no
bump pitch or strap sizes. The block specification now gives both
(sections 7.2 and 7.3), and the first sign-off run of each level measures
the drop.
