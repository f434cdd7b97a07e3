# Nouakchott-SKEQ

Nouakchott-SKEQ is the sampling-skew equalizer of one eight-way
time-interleaved ADC in a 400G coherent DSP, built in ASAP7 for 1.0 GHz
(`clk_ra`, 64 GS/s) and 750 MHz (`clk_rb`, 48 GS/s). The top `skeq` takes 64
eight-bit samples per cycle, feeds each of eight hardened `skeq_lane`
partitions its own sub-ADC's phase with both neighbours, and reassembles
their second-order Farrow outputs into a 640-bit row. A background
estimator captures 256 corrected rows into eight `fakeram_256x64` SRAMs,
measures each lane's residual skew against lane 0 and steps its delay. An
APB3 port holds the control, the delays and the rate switch.

![Release 1.1's routed top: lanes 0-3 above the spine, 7-4 mirrored below, SRAM pairs by column; the ECO's cells in magenta](runs/skeq_eco1.png)

Release 1.1 adds the `LIMIT` register to release 1.0: bit p is set by
every update that clamps lane p's delay at -512 or +511, and cleared by
software (interface specification, sections 4.5 and 6.2). It was made as a
functional ECO on release 1.0's routed top, and the lanes are release
1.0's (`doc/release_1_1.rst`; release 1.0's notes are `doc/release.rst`).

Release 1.1 is signed off by run `rebuild-6`. `make signoff-build` ran
from a clean clone of commit f83d7a5 into an empty build folder and built
release 1.0's lane and top from RTL to GDS (lane `6_final.odb` equal to
`rebuild-4`'s by md5; the top's `6_final.odb` differs by md5, while its
detailed route, DEF, netlist and SDC are equal). While 1.0 built, the clone
moved forward to commits d885236 and 83e54d6, which change only the ECO
stage, the bench patch and the make files' sign-off flags; the ECO stage
then ran on the routed top in 36 minutes. `signoff run
signoff/skeq-eco1.toml --record` wrote the record; the clone then moved
to commit 7a0acea, which empties `signoff/pending`, and `make signoff
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release` in the same clone ran the
lane's and the ECO configuration's release sign-off and the own checks
(record *LIMIT ECO on the routed top*, section 8). `skeq_lane` passes
`signoff run --release` (28 checks) and `skeq-eco1` passes it (SIGNOFF
PASS, 31 checks, among them `frozen`, `goals`, equivalence with the
patched RTL, the gate-level bench, DRC, LVS and the record), in
`rate_a`, `rate_b` and `shift` at every corner. `signoff/pending` is
empty. Release 1.0 itself stays signed off (`doc/release.rst`).

The released `rtl/`, `tb/`, `model/` and `tests/cases/` and the 1.0 flow
scripts are release 1.0's, frozen (block specification, section 9.5), so
that `make` still builds release 1.0's databases. Release 1.1's RTL,
model, bench and case changes are patches in `eco/skeq-eco1/`, which `make
eco1-tree` applies to a copy in `build/eco1/tree`.

## Release 1.1 against release 1.0

The top's figures of both releases are below. Release 1.0's come from
`rebuild-4` (`signoff run signoff/skeq.toml --release`), release 1.1's
from `rebuild-6`'s ECO'd top (`signoff run signoff/skeq-eco1.toml
--record` and `--release`, the own checks of `make signoff`, and
`scripts/clock_gating.tcl`), record *LIMIT ECO on the routed top*, section
8. Power and drop rest on the SRAM's typical-only view and are estimates.

| Figure | Release 1.0 (`rebuild-4`) | Release 1.1 (`rebuild-6`) |
|---|---|---|
| Sign-off of the top | SIGNOFF PASS, `--release`, 30 checks | SIGNOFF PASS, `--release`, 31 checks |
| Cells added / resized / moved / removed by the ECO | n/a | 313 added (262 patch cells, 7 flops, 24 repair buffers, 4 buffers for the new loads of start cells, 16 delay cells), 0 resized, 0 moved, 0 removed (sign-off's `frozen` figures) |
| Nets rerouted | n/a | 15,320 of the top's nets differ in their wires (sign-off's `nets_rerouted`); the stage removed all 23,309 wires and routed the top again |
| Setup slack, every mode and corner | +12.2 ps (`rate_a`, SS) | +6.4 ps (`rate_a`, SS) |
| Hold slack, every mode and corner | +8.8 ps (`rate_b`, FF) | +7.8 ps (`rate_b`, FF) |
| Flat timing of the hierarchy | +12.2 / +8.7 ps | +6.4 / +7.8 ps, no pin over its slew limit |
| Skew within a partition / across levels / insertion | SS 78.4 / 69.0 / 532.1 ps | SS 73.0 / 69.9 / 537.8 ps; FF 64.5 / 60.3 / 355.8 ps |
| Standard-cell area / wire length | 2,898.4 um2 / 459,410 um | 2,930.3 um2 / 464,387 um |
| Cells after synthesis | 14,477 | 14,327 (patched RTL) |
| Timed endpoints | 30,949 | 30,998 |
| Power, typical corner, workload (estimate) | 152.3 mW, the lanes at 9.64 mW each | 152.3 mW, the lanes at 9.64 mW each |
| Clock gating (estimate) | 13 group gates, 633 of 3,185 flops; 43.15 mW, 44.27 mW with the gates open (2.5%) | 13 group gates, 633 of 3,192 flops; 43.19 mW, 44.32 mW with the gates open (2.5%) |
| Scan | 20 top and 2 lane chains, 14,079 top scan flops | 20 top and 2 lane chains, 14,086 top scan flops, every chain shifts through the new flops |
| SLVT share of the top | 0.49% | 0.48% |
| DRC, LVS, IR drop, equivalence, crossings | pass | pass |
| Rate switch | 35.21 ns, shortest pulse 469 ps (`switch-6`) | 35.22 ns (SS) and 35.08 ns (FF), shortest pulse 469 ps, 27 phase scenarios (`switch-7`) |

## Targets and results of release 1.0

The figures below come from the runs named in the last column, on the RTL
of release 1.0. `rebuild-4` is the release build; its lane database
equals that of `rebuild-3` and `lane-signoff-4` (md5 of `6_final.odb`),
and the project's checks ran on its databases. The run records give each
run's stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | `signoff run signoff/skeq.toml --only bench`, `test=workload` |
| Delay update interval | at most 4,352 cycles | 4,352 | same |
| Latency, ADC input register to output port | at most 15 cycles | 10 (9 for a current-row sample) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20 (lane), 30 of 30 and 19 of 20 (top; the survivor, lane 3's reset synchronizer held in its `test_mode` mux, changes no top port and is caught by the lane bench) | `--only mutants`, both levels; `rebuild-4` |
| Lane cells | plan 15,900, ceiling 32,000 | 15,855 after synthesis (order 2; 35,912 at order 3) | record *Farrow order by trial synthesis* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,477 after synthesis | `rebuild-4` |
| Lane sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks, `--release` | `rebuild-4` |
| Lane setup / hold slack, routed, extracted | 0 ps | +31.1 ps (`rate_a`, SS) / +9.4 ps (FF) | `rebuild-4` |
| Lane static IR drop | 1% | 0.37% VDD, 0.33% VSS | `lane-signoff-4` (same database) |
| Lane power, typical, `rate_a` workload | none | 9.6 mW | `rebuild-4` |
| Lane die | ceiling 3,660 um2 (as released) | 73.887 x 49.500 um, 3,657 um2 | `rebuild-4` |
| Top's own cells after placement and repair | ceiling 32,000 | 22,073 standard cells, 2,898 um2 | `rebuild-4` |
| Top die | ceiling 55,040 um2 (as released) | 331.776 x 165.888 um, 55,038 um2 | `rebuild-4` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release` | `rebuild-4` |
| Top setup / hold slack, routed, extracted, every mode and corner | 0 ps | +12.2 ps (`rate_a`, SS) / +8.8 ps (`rate_b`, FF) | `rebuild-4` |
| Slew at SS | 320 ps | no pin over | `rebuild-4` |
| Clock checks (port-register spread, clock slew) | 50 ps, 60 ps at TT | pass, clock slew at most 42.5 ps | `rebuild-4` |
| Clock-domain crossings | every crossing listed | pass | `rebuild-4` |
| Netlist against RTL | equal | pass | `rebuild-4` |
| Router violations, global-route overflow, DRC | 0 | 0, 0, 0 | `rebuild-4` |
| Skew within a partition / across levels / insertion, routed | 80 / 100 / 600 ps | SS: 78.4 (`shift`) / 69.0 / 532.1 ps; FF: 67.3 (`shift`) / 57.4 / 350.2 ps | `scripts/clock_tree.tcl` on `rebuild-4` |
| Flat timing of the hierarchy, slew at every pin | 0 ps, 320 ps | setup +12.2 ps (`rate_a`, SS), hold +8.7 ps (`rate_b`, FF), no pin over its slew limit in any mode or corner | `scripts/flat_timing.tcl` on `rebuild-4` |
| Static IR drop | 1% lane, 2% top | lane 0.37%, top 1.46% | `lane-signoff-4`, `rebuild-4` |
| Power, typical corner, workload | plan 150 mW | 152.3 mW, the lanes counted at 9.64 mW each (estimate: the SRAMs have a typical view only) | `rebuild-4` |
| Clock gating in the top | enabled groups gated | 13 group gates over 633 of 3,185 flops (20%), and the root gate; in the workload the top draws 43.15 mW with its lanes' and SRAMs' views, and 44.27 mW with every group gate held open (estimate, 1.12 mW or 2.5% saved; 5.2% of the top's standard cells' 20.62 mW) | `scripts/clock_gating.tcl` on `rebuild-4` |
| Scan shift through every chain | every chain | 2 lane and 20 top chains (14,079 top scan flops) | `scripts/scan_shift.py` on `rebuild-4` |
| Four-state run after reset | no unknown control output | pass: RTL, lane netlist and top netlists | `scripts/four_state.py` on `rebuild-4` |
| SLVT share | at most 25% per level | lane 0.23%, top 0.49% | `scripts/vt_share.py` on `rebuild-4` |
| Utilization / channels | 62% / at most 10 um | lane 63.9%, widest channel 9.97 um | `scripts/partition_geometry.py` on `rebuild-4` |
| Rate switch, routed netlists | 64 `clk_rb` cycles, no pulse under 450 ps | 35.21 ns (SS) and 35.08 ns (FF); shortest pulse 469 ps; 27 hold and reset phase scenarios pass | `switch-6`, record *Rate switch in the routed netlists* |

Figures resting on the SRAM's typical-only Liberty (its pin timing, the
top's power and drop) are estimates.

## Departures from the requirements

- The lane interpolators are second order, chosen by trial synthesis as the
  requirements allow (record *Farrow order by trial synthesis*). A
  second-order unit centred on the lane's own sample needs three taps, so a
  lane takes its own phase and both neighbours (192 bits), not three
  neighbours and 256 bits (design review DR19).
- The estimator has no polyphase Hilbert filter. In the model, adding the
  Hilbert term cancels most of the detector's response to the skew patterns
  of modes 3 and 4 (record *Estimator convergence in the model*, section 3),
  while the loop without it settles at 0.5 and 0.9 of the Nyquist frequency
  (design review DR12).
- The design is about 141,000 cells, not the planned 208,000, because the
  second-order lane is 15,855 cells; no logic is added to reach the plan.

- Release 1.1's ECO reroutes every net of the top, not only the changed
  nets: routing only the changed nets held 593 violations against kept
  wires through three passes (record *LIMIT ECO on the routed top*,
  section 4). Placement, the clock tree's cells and sinks, and every start
  cell stay as release 1.0 left them (sign-off's `frozen` check).
- The ECO brings in the changed part of each changed register's next
  state as a synthesized patch module over release 1.0's signals, not the
  full fan-in cones of the patched netlist, which would add 1,135 cells
  against the goal of 400; `equiv` proves the result against the patched
  RTL's synthesis.

## What is closed and what is open

Closed: the specification and interface (doc/), the bit-exact reference
model at both Farrow orders and its cases, the RTL of both levels (frozen
again), the self-checking benches, constraints for all three modes at both
levels, both levels from RTL to GDS and their sign-off (SIGNOFF PASS with
`--release`), the top's gated clock tree with balanced branches, lane pins
and SRAM leaves and its balance again after routing, the ECO stage on the
routed database of both levels, `make handoff` with its read-back checks
(`PASS handoff: 12 read-back checks` and `PASS handoff-check-fails: 9
broken views failed their checks` on the release databases), the rate
switch record of the release netlists, and the project's own checks, each
with a failing input, all passing on the release databases. The faults of
design review DR29 to DR32 are fixed and checked there. `make signoff`
from a clean checkout of 5f82400 built the release databases and passed
in every step (`rebuild-4`, 4 h 17 min at the committed thread
counts). Release 1.1: the `LIMIT` register as a functional ECO on release 1.0's
routed top, its own sign-off configuration with the frozen start (SIGNOFF
PASS with `--release`, `rebuild-6`), every own check on the ECO'd top
(flat timing, clock tree, four-state, scan shift through the new flops,
SLVT share, geometry, rate switch `switch-7`), `make handoff` of the 1.1
views (`PASS handoff: 12 read-back checks`), and the clock-gating figures
of both releases' databases.

Open:

- Release 1.1's ECO reroutes every net of the top, not only the changed
  nets (departures above).
- `make signoff` in `rebuild-6` ran its build step on a clone moved
  forward twice while release 1.0 built; no clone of the release commit
  has run it from start to end (about five hours here). Its release pass
  ended with status 0, every own check passing.
- One control mutant survives at the top of release 1.0 (lane 3's reset
  synchronizer held in its `test_mode` mux). No top port can show it
  (design review DR33, probe `mutant-probe-1`), and the lane bench catches
  it. One mutant of release 1.1's changed modules survives
  (`acc_selected` held at 0 in the `LANE_EN` write decode, which the APB's
  refusal of `ACC` writes hides).

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the
`signoff` command, which is the project's sign-off and which the project
needs. Only SIGNOFF PASS counts as signed off.

The test command, run by continuous integration, is:

    bash .ci/run

It runs the model's tests, the tests of the project's own checks and the
clock-gating script's failing cases, the lock, design, bench and mutant
checks of both levels of release 1.0, the patched model's tests and the
lock, design, bench, coverage and mutant checks of release 1.1's
configuration (`skeq-eco1`) on the patched copy, the lane bench at Farrow
order 3, the lane flow through placement with its checks and their failing
inputs, `signoff run --early` on the placed lane and on the top's
synthesized netlist. On commit dc7851a it passed from a clean checkout with an
empty home folder in 14 minutes on eight cores (0 to 7), beside a sign-off run.

| Target | Does |
|---|---|
| `make ci` | the continuous integration set above |
| `make lane-place`, `make lane-cts`, `make lane-final` | lane flow stages to GDS, 8 threads on cores 0-7 |
| `make lane-views`, `make lane-handoff` | lane views for the top (`LANE_VIEW_STAGE=6_final` for the routed lane) |
| `make top-place`, `make top-cts`, `make top-final` | top flow stages to GDS, 7 threads on cores 8-14; both levels' route stage ends with the ECO stage (`flow/common/eco.tcl`) |
| `make top-eco`, `make top-eco-final` | the top's ECO stage again on its saved detailed route; its last round (clock leaves and setup) alone on the route stage's database |
| `make signoff` | release 1.0's lane and top from a clean checkout to GDS, then release 1.1's ECO on the routed top; `signoff run` on the lane and on the ECO's configuration, and the own checks on the ECO'd top; `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs, whose record check reads `runs/signoff.csv` |
| `make eco1-tree` | the patched copy of `rtl/`, `tb/`, `model/` and `tests/cases/` in `build/eco1/tree`, made again when a patch or a released file changes content |
| `make eco1-synth`, `make eco1-patch`, `make eco1-final` | the patched RTL's synthesis (the reference of equivalence), the patch module's netlist, and the ECO on release 1.0's routed top through fill, final report and GDS (14 threads on cores 0-13) |
| `make signoff-eco1`, `make own-checks-eco1`, `make eco1-picture` | release 1.1's sign-off, the own checks on the ECO'd top, its layout picture with the new cells marked |
| `make signoff-top`, `make own-checks` | release 1.0's top sign-off and own checks, on `build/flow/skeq/results/asap7/skeq/base` |
| `make handoff`, `make handoff-check-fails` | hand-off views of the lane and of release 1.1's top in `build/handoff`, each read back (`HANDOFF_TOP_RESULTS=build/flow/skeq/results/asap7/skeq/base` gives release 1.0's); the read-back checks on broken views |
| `make -f scripts/records.mk clock-gating`, `hold-buffers` | clock gates, gated flops and the gating saving, and hold buffers by endpoint class, of a top database (`RECORD_TOP_RESULTS`) |
| `make bench-lane-order3` | the lane bench with the cubic interpolator |
| `make cases` | regenerates tests/cases from the model |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 |
| `eco/` | release 1.1's ECO: RTL, model, bench and case patches, the patch module, its design description and make file |
| `tb/` | the benches of the top and the lane |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/cases/` | generated cases and the own checks' failing inputs |
| `constraints/` | SDC of each level, common file and one per mode |
| `flow/` | synthesis, floorplan, power grid, scan and clock scripts by block; `flow/eco1/` the ECO stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
