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
`lane-signoff-4`, record *Lane sign-off run*), `signoff run
signoff/skeq_lane.toml --release` passes too, and `make signoff` from a
clean clone rebuilt it with the same figures (`rebuild-1`).

The top `skeq` is **not signed off**. Its route of record `top-eco-11`
passed sign-off (`top-signoff-9`, 29 checks, setup +27.8 ps, hold +4.1 ps),
but the project's flat timing of the hierarchy then found two faults that
the lane's Liberty view hid from sign-off (design review DR29 and DR30,
record *Top closure on the frozen RTL*, section 10): feed nets reaching
lane pins with edges up to 1.2 ns, because the view set no slew limit on
its inputs, and 6.6 ps of hold on lane outputs, because the view's
clock-to-output tables are late arrivals only. The flow now limits the
slew at every lane input pin and derates the lane views' early delays by
0.90 (commits f4b211f to 38e2a65). `make signoff` from a clean clone of
commit a88d406, before those fixes (`rebuild-1`), missed hold by 0.8 ps on
the DR30 path. The same run with the fixes (`rebuild-2`) was still in
the ECO stage's reroute when this revision was written, so the fixed flow
has no sign-off verdict yet. Release 1.0 is not made, and the project's
clock-tree skew budget still misses (see the open list).

The RTL is frozen again at this revision (block specification, section
9.5), after the Farrow order 2, the lane gate enables during reset, the
rounded products and the APB reset fix, each with its reason; one change
followed the freeze, the lanes' valid and gate enables during reset
(design review DR28), whose reason is the four-state run.

## Targets and results

The figures below come from the runs named in the last column, on the RTL
of this revision. The lane's runs used the scripts of commit b9d169a (its
rebuild from a clean clone at commit 053749b gave the same databases); the
top's runs `top-route-8`, `top-eco-11`, `top-signoff-9` and their own
checks used the scripts of commit 22d1bb0, and `rebuild-1` those of commit
a88d406 (the same flow at fixed thread counts). The flat timing figures
come from the check of this revision. The run records give each run's
stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | `signoff run signoff/skeq.toml --only bench`, `test=workload` |
| Delay update interval | at most 4,352 cycles | 4,352 | same |
| Latency, ADC input register to output port | at most 15 cycles | 10 (9 for a current-row sample) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20 (lane), 30 of 30 and 19 of 20 (top; the survivor, lane 3's reset synchronizer held in its `test_mode` mux, changes no top port and is caught by the lane bench) | `--only mutants`, both levels; `top-signoff-9` |
| Lane cells | plan 24,000, ceiling 48,000 | 15,855 after synthesis (order 2; 35,912 at order 3) | record *Farrow order by trial synthesis* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,477 after synthesis | `top-signoff-9` |
| Lane sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `lane-signoff-4`, record *Lane sign-off run* |
| Lane setup / hold slack, routed, extracted | 0 ps | +31.1 ps (`rate_a`, SS) / +9.4 ps (FF) | `lane-signoff-4` |
| Lane static IR drop | 1% | 0.37% VDD, 0.33% VSS | `lane-signoff-4` |
| Lane power, typical, `rate_a` workload | none | 9.6 mW | `lane-signoff-4` |
| Lane die | goal 7,800 um2 | 73.887 x 49.500 um, 3,657 um2 | `lane-signoff-4` |
| Top's own cells after placement and repair | ceiling 32,000 | 22,867 standard cells, 2,980 um2 | `top-eco-11` (`scripts/vt_share.py`), `top-signoff-9` |
| Top die | goal 108,840 um2 | 331.776 x 165.888 um, 55,038 um2 | `top-signoff-9` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the route of record; SIGNOFF FAIL in `rebuild-1` (hold -0.8 ps, DR30) | `top-signoff-9`, `rebuild-1`, record *Top closure on the frozen RTL* |
| Top setup / hold slack, routed, extracted, every mode and corner | 0 ps | +27.8 ps / +4.1 ps (FF) | `top-signoff-9` |
| Slew at SS | 320 ps | no pin over | `top-signoff-9` |
| Clock checks (port-register spread, clock slew) | 50 ps, 60 ps at TT | pass | `top-signoff-9` (`top-signoff-5`: 60.2 ps, 97.8 ps) |
| Clock-domain crossings | every crossing listed | pass | `top-signoff-9` |
| Netlist against RTL | equal | pass | `top-signoff-9` |
| Router violations, global-route overflow, DRC | 0 | 0, 0, 0 | `top-eco-11`, `top-signoff-9` |
| Skew within a partition / across levels / insertion, routed | 80 / 100 / 600 ps | SS: 85.4 / 80.4 (shift) / 591.9 ps; FF: 104.9 / 107.5 (shift) / 419.7 ps (cause in section 11 of the record) | `scripts/clock_tree.tcl` on `top-eco-11` |
| Flat timing of the hierarchy, slew at every pin | 0 ps, 320 ps | `rate_a` SS setup -64.2 ps and 262 lane pins over 320 ps (worst 1,194.6 ps, DR29); `rate_b` FF hold -2.6 ps on lane outputs (DR30); the earlier hold misses at ADC input registers were the check's own reference, now fixed | `scripts/flat_timing.tcl` on `top-eco-11` |
| Static IR drop | 1% lane, 2% top | lane 0.37%, top 1.46% | `lane-signoff-4`, `top-signoff-9` |
| Power, typical corner, workload | plan 150 mW | 153.3 mW, the lanes counted at 9.64 mW each (estimate: the SRAMs have a typical view only) | `top-signoff-9` |
| Clock gating in the top | enabled groups gated | 13 gates, 633 of 3,185 flops (20%); in the workload the top's own cells draw 43.1 mW, and 44.3 mW with every gate held open (estimate, 2.5% saved) | synthesis of `top-route-4`, power session on `top-signoff-3` |
| Scan shift through every chain | every chain | 2 lane and 20 top chains (14,079 top scan flops) | `scripts/scan_shift.py` on `top-eco-11` |
| Four-state run after reset | no unknown control output | pass: RTL, lane netlist and top netlists | `scripts/four_state.py` on `top-eco-11` |
| SLVT share | at most 25% per level | lane 0.23%, top 0.61% | `scripts/vt_share.py` on `top-eco-11` |
| Utilization / channels | 62% / at most 10 um | lane 63.9%, widest channel 9.97 um | `scripts/partition_geometry.py` on `top-eco-11` |
| Rate switch, routed netlists | 64 `clk_rb` cycles, no pulse under 450 ps | 35.24 ns (SS) and 35.10 ns (FF); shortest pulse 467 ps; 27 hold and reset phase scenarios pass | `switch-4`, record *Rate switch in the routed netlists* |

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
failing input. On the top's route of record: every sign-off check
(`top-signoff-9`), the four-state run, scan shift, SLVT share, geometry
and the rate switch at SS and FF with its hold and reset phase scenarios.

Open:

- Top sign-off on a one-session build: `rebuild-1` (commit a88d406)
  missed hold by 0.8 ps on a lane-output path (DR30). `rebuild-2`, the
  fixed flow, found 207 slew misses after detailed routing (nets detoured
  at the lane edges, cause not traced) and did not reach a final database;
  its ECO reroute of 950 nets ran past 58 router iterations.
- Release 1.0 (`doc/release.rst`, `signoff run --release` on both levels,
  `make signoff` and `make handoff` from a clean checkout on the release
  commit). `make handoff` built and read back the views of `top-eco-11`
  and `lane-signoff-4` (`PASS handoff: 12 read-back checks`), in the
  working build, not from a clean checkout.
- Flat timing of the hierarchy on `top-eco-11`: 262 lane pins over the
  320 ps slew limit and -64.2 ps of setup in `rate_a` at SS on the slowest
  of them (DR29), and -2.6 ps of hold at FF on lane outputs (DR30). From
  commit 38e2a65 on, the top's repair and sign-off see both, but
  `rebuild-2` shows detailed routing still leaving slow edges for the ECO
  stage, and no database with the fixes has reached the end of the flow.
- The top's registers spread 85.4 ps at SS and 104.9 ps at FF against the
  project's 80 ps budget, and 107.5 ps across levels in `shift` at FF
  against 100 ps. The cause is traced (gated branches tapped before the
  root net's 291 um of wire, wire balanced with cell delay that shrinks at
  FF); the fixes listed in section 11 of the record were not tried.
- One control mutant survives at the top (lane 3's reset synchronizer held
  in its `test_mode` mux); it changes no top port in any run or probe, and
  the lane bench catches it.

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
synthesized netlist. It took 12 minutes from a clean checkout with an empty
home folder (commit 533fdaf).

| Target | Does |
|---|---|
| `make ci` | the continuous integration set above |
| `make lane-place`, `make lane-cts`, `make lane-final` | lane flow stages to GDS, 8 threads on cores 0-7 |
| `make lane-views`, `make lane-handoff` | lane views for the top (`LANE_VIEW_STAGE=6_final` for the routed lane) |
| `make top-place`, `make top-cts`, `make top-final` | top flow stages to GDS, 7 threads on cores 8-14; both levels' route stage ends with the ECO stage (`flow/common/eco.tcl`) |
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
