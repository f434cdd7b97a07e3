.. ===========================================================================
.. release.rst : release notes of Nouakchott-SKEQ 1.0
.. ===========================================================================

===============================
Nouakchott-SKEQ release 1.0
===============================

1 Release
=========

Release 1.0 hands ``skeq`` and its eight ``skeq_lane`` partitions to chip
integration. Its databases were built by ``make signoff`` from a clean
clone of commit 5f82400 (run ``rebuild-4``), which rebuilds both levels
from RTL to GDS, ECO stages included, and runs ``signoff`` on each level
and every project check; all passed. ``signoff run --release`` on both
levels and ``signoff run --record`` on the top then ran on the same
databases, and ``make handoff`` built and read back the hand-off views
from them (``PASS handoff: 12 read-back checks``), and ``make
handoff-check-fails`` saw each read-back check fail on its broken view
(``PASS handoff-check-fails: 9 broken views failed their checks``), all in
the same clone. The commits after 5f82400 change only documents, run
records and the sign-off record. The record of the build is *Top closure
on the frozen RTL*, section 17; sections 13 to 16 give the runs that led
to it.

Both levels end in SIGNOFF PASS under ``signoff run --release``
(``skeq_lane``: 28 checks; ``skeq``: 30 checks), in ``rate_a``, ``rate_b``
and ``shift`` at every corner, and every project check passes on the same
databases.

2 Contents
==========

The release holds the items below. The hand-off views are built from the
repository and are not part of it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Where
   * - RTL of both levels, frozen
     - ``rtl/``, block specification section 9.5
   * - Benches, cases and the bit-exact model
     - ``tb/``, ``tests/cases/``, ``model/``
   * - Constraints of ``rate_a``, ``rate_b`` and ``shift`` for each level
     - ``constraints/``, *Nouakchott-SKEQ timing constraints*
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``flow/``
   * - Sign-off configurations, locked limits and pending items
     - ``signoff/``
   * - The project's own checks
     - ``scripts/``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Run records, switch simulation record, layout pictures
     - ``runs/``
   * - GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of each level
     - ``make handoff``, into ``build/handoff``

3 Targets and results
=====================

The figures below come from ``rebuild-4`` and the project's checks on its
databases, and the switch figures from ``switch-6``, unless another run is
named.

==========================================  ==================  ==========================================
Target                                      Limit               Result
==========================================  ==================  ==========================================
samples per cycle                           64                  64
delay update interval                       at most 4,352       4,352 cycles
latency, input register to output port      at most 15 cycles   10 cycles
lane sign-off                               SIGNOFF PASS        PASS, 28 checks, ``--release``
top sign-off                                SIGNOFF PASS        PASS, 30 checks, ``--release``
lane setup / hold, every mode and corner    0 ps                +31.1 ps / +9.4 ps
top setup / hold, every mode and corner     0 ps                +12.2 ps / +8.8 ps
flat timing of the hierarchy                0 ps, 320 ps slew   +12.2 ps / +8.7 ps, no pin over its limit
top skew / across levels / insertion        80 / 100 / 600 ps   78.4 / 69.0 / 532.1 ps (SS)
static IR drop, lane / top                  1% / 2%             0.37% (lane-signoff-4) / 1.46%
power at the workload, typical corner       plan 150 mW         152.3 mW (estimate: typical-only SRAM)
lane cells after synthesis                  plan 24,000         15,855
top's own cells after synthesis             plan 16,000         14,477
SLVT share, lane / top                      at most 25%         0.23% / 0.49%
lane utilization / widest channel           62% / 10 um         63.9% / 9.97 um
rate switch, completion / shortest pulse    85.3 ns / 450 ps    35.21 ns / 469 ps
scan shift                                  every chain         20 top and 2 lane chains
==========================================  ==================  ==========================================


4 Departures from the requirements
==================================

The departures below are deliberate and listed in the design review.

- The lane interpolators are second order, chosen by trial synthesis as the
  requirements allow (record *Farrow order by trial synthesis*). A
  second-order unit centred on the lane's own sample needs three taps, so a
  lane takes its own phase and both neighbours, 192 bits rather than 256
  (design review DR19).
- The estimator has no polyphase Hilbert filter. In the model the Hilbert
  term cancels most of the detector's response to the skew patterns of
  modes 3 and 4, while the loop without it settles at 0.5 and 0.9 of the
  Nyquist frequency (record *Estimator convergence in the model*, section
  3, design review DR12).
- The design is about 141,000 cells against the planned 208,000, because
  the second-order lane is 15,855 cells after synthesis. No logic was added
  to reach the plan.
- Power at the workload is 152.3 mW against the planning figure of 150 mW,
  an estimate, since the SRAMs have a typical view only.

5 Open items and what was not run
=================================

- One control mutant survives at the top (lane 3's reset synchronizer held
  in its ``test_mode`` mux). It changes no top port, and the lane bench
  catches it.
- Figures that rest on the SRAM's typical-only view (its pin timing, the
  top's power and IR drop) are estimates.
- Not simulated or checked: see *Rate switch in the routed netlists*,
  section 3, for what the switch record leaves out, and the integration
  notes for what the chip's own SDC must add.
