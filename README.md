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

![Routed top: lanes 0-3 above the spine, 7-4 mirrored below, SRAM pairs by column](runs/skeq_final.png)

The lane `skeq_lane` is **signed off**: `signoff run signoff/skeq_lane.toml`
ends in SIGNOFF PASS in all three modes at every corner (run
`lane-signoff-4`, record *Lane sign-off run*), and
`signoff run signoff/skeq_lane.toml --release` passes too; the lane rebuilt
from a clean clone is identical to it. The top `skeq` is **not signed
off**. Its route of record (`top-route-7`, record *Top closure on the
frozen RTL*) has no router violation, and its sign-off run `top-signoff-4`
passes 23 checks, with hold met at every corner; routing and LVS failed
there only on their stale pending rows, which are now removed. It misses
setup by 80.9 ps at SS in `rate_a`, 15 pins exceed the slew limit, the
clocks check finds 77.6 ps of clock slew at TT and a 59.7 ps port-register
spread, and one DRC marker remains. These appeared with a clock tree that
the ECO stage routed again twice (the likely cause, not traced to the
wire); the earlier route `top-route-4` had
+19.6 ps of setup and a tree within 0.7 ps of its budget. Every open item
stands in `signoff/pending` with its figure. Release 1.0 is not made.

The RTL is frozen again at this revision (block specification, section
9.5), after the Farrow order 2, the lane gate enables during reset, the
rounded products and the APB reset fix, each with its reason; one change
followed the freeze, the lanes' valid and gate enables during reset
(design review DR28), whose reason is the four-state run.

## Targets and results

The figures below come from the runs named in the last column, on the RTL
of this revision. The lane's runs used the scripts of commit b9d169a (its
rebuild from a clean clone at commit 053749b gave the same databases); the
top's runs `top-route-7`, `top-signoff-4` and their own checks used those
of commit 652a8ee. The run records give each run's stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | `signoff run signoff/skeq.toml --only bench`, `test=workload` |
| Delay update interval | at most 4,352 cycles | 4,352 | same |
| Latency, ADC input register to output port | at most 15 cycles | 10 (9 for a current-row sample) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20 (lane), 30 of 30 and 19 of 20 (top; the survivor is lane 3's reset synchronizer held in its `test_mode` mux) | `--only mutants`, both levels; `top-signoff-4` |
| Lane cells | plan 24,000, ceiling 48,000 | 15,855 after synthesis (order 2; 35,912 at order 3) | record *Farrow order by trial synthesis* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,477 after synthesis | `top-signoff-4` |
| Lane sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `lane-signoff-4`, record *Lane sign-off run* |
| Lane setup / hold slack, routed, extracted | 0 ps | +31.1 ps (`rate_a`, SS) / +9.4 ps (FF) | `lane-signoff-4` |
| Lane static IR drop | 1% | 0.37% VDD, 0.33% VSS | `lane-signoff-4` |
| Lane power, typical, `rate_a` workload | none | 9.6 mW | `lane-signoff-4` |
| Lane die | goal 7,800 um2 | 73.887 x 49.500 um, 3,657 um2 | `lane-signoff-4` |
| Top's own cells after placement and repair | ceiling 32,000 | 22,919 standard cells, 2,983 um2 | `top-route-7` (`scripts/vt_share.py`), `top-signoff-4` |
| Top die | goal 108,840 um2 | 331.776 x 165.888 um, 55,038 um2 | `top-signoff-4` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing and LVS fail only on their stale pending rows (now removed); clocks fail; slack, electrical and drc open | `top-signoff-4`, record *Top closure on the frozen RTL* |
| Top setup / hold slack, routed, extracted, every mode and corner | 0 ps | -80.9 ps (`rate_a`, SS, 2 endpoints) / +0.5 ps (FF) | `top-signoff-4` (`top-signoff-3`: +19.6 / -2.9 ps) |
| Slew at SS | 320 ps | 15 pins over, worst 585 ps | `top-signoff-4` |
| Clock checks (port-register spread, clock slew) | 50 ps, 60 ps at TT | 59.7 ps (`rate_a`, SS), 77.6 ps (45 pins) | `top-signoff-4` (`top-signoff-3`: pass) |
| Clock-domain crossings | every crossing listed | pass | `top-signoff-4` |
| Netlist against RTL | equal | pass | `top-signoff-4` |
| Router violations, global-route overflow, DRC | 0 | 0, 0, one V7.M7.EN.1 marker | `top-route-7`, `top-signoff-4` |
| Skew within a partition / across levels / insertion, routed, SS | 80 / 100 / 600 ps | `top-route-7`: 115.6 / 113.4 (shift) / 627 ps; best routed, `top-route-4`: `rate_a` 80.7 / 87.6 / 517 ps | `scripts/clock_tree.tcl` |
| Flat timing of the hierarchy | 0 ps | `rate_a` SS setup -80.9 ps; hold at FF -1.9 ps (`rate_a`), -12.9 ps (`rate_b`); `rate_b` and `shift` SS pass | `scripts/flat_timing.tcl` on `top-route-7` |
| Static IR drop | 1% lane, 2% top | lane 0.37%, top 1.46% | `lane-signoff-4`, `top-signoff-4` |
| Power, typical corner, workload | plan 150 mW | 153.2 mW, the lanes counted at 9.64 mW each (estimate: the SRAMs have a typical view only) | `top-signoff-4` |
| Clock gating in the top | enabled groups gated | 13 gates, 633 of 3,185 flops (20%); in the workload the top's own cells draw 43.1 mW, and 44.3 mW with every gate held open (estimate, 2.5% saved) | synthesis of `top-route-4`, power session on `top-signoff-3` |
| Scan shift through every chain | every chain | 2 lane and 20 top chains (14,079 top scan flops) | `scripts/scan_shift.py` on `top-route-7` |
| Four-state run after reset | no unknown control output | pass: RTL, lane netlist and top netlists | `scripts/four_state.py` on `top-route-7` |
| SLVT share | at most 25% per level | lane 0.23%, top 0.47% | `scripts/vt_share.py` on `top-route-7` |
| Utilization / channels | 62% / at most 10 um | lane 63.9%, widest channel 9.97 um | `scripts/partition_geometry.py` on `top-route-7` |
| Rate switch, routed netlists | 64 `clk_rb` cycles, no pulse under 450 ps | 35.25 ns (SS) and 35.11 ns (FF); shortest pulse 466 ps; 27 hold and reset phase scenarios pass | `switch-3`, record *Rate switch in the routed netlists* |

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

## What is closed and what is open

Closed: the specification and interface (doc/), the bit-exact reference
model at both Farrow orders and its cases, the RTL of both levels (frozen
again), the self-checking benches, constraints for all three modes at both
levels, the order-2 lane from RTL to GDS and its sign-off (SIGNOFF PASS),
the top's gated clock tree with balanced branches, lane pins and SRAM
leaves, the ECO stage on the routed database of both levels, `make handoff`
with its read-back checks, and the project's own checks, each with a
failing input. On the top's route of record: routing, LVS, hold at every
corner, the four-state run, scan shift, SLVT share, geometry and the rate
switch at SS and FF with its hold and reset phase scenarios.

Open:

- The top misses setup by 80.9 ps at SS in `rate_a` (two estimator row
  buffer bits), has 15 pins over the slew limit, 77.6 ps of clock pin slew
  at TT and a 59.7 ps port-register spread, and one DRC marker
  (`top-signoff-4`). They came with the ECO stage's two full reroutes,
  which also route the clock nets again; the stage should keep the clock
  wires and reroute only the changed signal nets, and its slew repair
  should see a new repeater's own wire.
- The top's registers spread 115.6 ps at SS in the route of record; the
  best routed tree, `top-route-4`, spread 80.7 ps against 80. Two trees
  with branches settled by measured arrivals met the budget at the clock
  tree stage but routed with detoured clock nets at the root (record *Top
  closure on the frozen RTL*).
- Flat timing of the hierarchy reads the setup miss above and hold at FF
  down to -12.9 ps in `rate_b`.
- One control mutant survives at the top (lane 3's reset synchronizer held
  in its `test_mode` mux).
- Release 1.0 (`doc/release.rst`, `signoff run --release` on both levels,
  `make signoff` from a clean checkout) waits for the top's sign-off; the
  lane alone passes `--release`.

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the
`signoff` command, which is the project's sign-off and which the project
needs. Only SIGNOFF PASS counts as signed off.

The test command, run by continuous integration, is:

    bash .ci/run

It runs the model's tests, the tests of the project's own checks, the lock,
design, bench and mutant checks of both levels, the lane bench at Farrow
order 3, the lane flow through placement with its checks and their failing
inputs, `signoff run --early` on the placed lane and on the top's
synthesized netlist. It took 10 minutes from a clean checkout with an empty
home folder (commit a5fedee).

| Target | Does |
|---|---|
| `make ci` | the continuous integration set above |
| `make lane-place`, `make lane-cts`, `make lane-final` | lane flow stages to GDS, 8 threads on cores 0-7 |
| `make lane-views`, `make lane-handoff` | lane views for the top (`LANE_VIEW_STAGE=6_final` for the routed lane) |
| `make top-place`, `make top-cts`, `make top-final` | top flow stages to GDS; both levels' route stage ends with the ECO stage (`flow/common/eco.tcl`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each and the own checks |
| `make own-checks` | the project's own sign-off scripts |
| `make handoff`, `make handoff-check-fails` | hand-off views of both levels in `build/handoff`, each read back; the read-back checks on broken views |
| `make bench-lane-order3` | the lane bench with the cubic interpolator |
| `make cases` | regenerates tests/cases from the model |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the benches of the top and the lane |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/cases/` | generated cases and the own checks' failing inputs |
| `constraints/` | SDC of each level, common file and one per mode |
| `flow/` | synthesis, floorplan, power grid, scan and clock scripts by block |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, constraints, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
