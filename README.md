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
`lane-signoff-4`, record *Lane sign-off run*). The top `skeq` is routed on
the order-2 lane with no router violation and through its ECO stage (run
`top-route-4`, record *Top route on the order-2 lane*); it is **not signed
off**. Its sign-off run `top-signoff-3` passes 21 checks, IR drop, power,
equivalence, gate-level bench and goals among them, with +19.6 ps of setup
slack. The RTL
match and the clock checks now pass, and failed there only because their
pending rows were stale; the crossings pass in a later crossings-only run
once two synchronizer entries were listed. Routing, DRC and LVS fail
because the ECO stage's extraction dropped the router's patch wires, a
fault of the stage that is fixed but not yet rerun on the top (record *Top
route on the order-2 lane*). Every open item stands in `signoff/pending`
with its figure.

The RTL is frozen again at this revision (block specification, section
9.5), after the Farrow order 2, the lane gate enables during reset, the
rounded products and the APB reset fix, each with its reason.

## Targets and results

The figures below come from the runs named in the last column, on the RTL
of this revision. The lane's runs used the scripts of commit b9d169a, before
the ECO stage joined the lane's flow (that stage has not run on the lane),
and the top's those of commit 9c64515; later commits change the ECO
stage's extraction, two crossing entries and documents only. The run records give
each run's stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | `signoff run signoff/skeq.toml --only bench`, `test=workload` |
| Delay update interval | at most 4,352 cycles | 4,352 | same |
| Latency, ADC input register to output port | at most 15 cycles | 10 (9 for a current-row sample) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20 (lane), 30 of 30 and 19 of 20 (top) | `--only mutants`, both levels |
| Lane cells | plan 24,000, ceiling 48,000 | 15,855 after synthesis (order 2; 35,912 at order 3) | record *Farrow order by trial synthesis* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,512 after synthesis | top synthesis of `top-route-4` |
| Lane sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `lane-signoff-4`, record *Lane sign-off run* |
| Lane setup / hold slack, routed, extracted | 0 ps | +31.1 ps (`rate_a`, SS) / +9.4 ps (FF) | `lane-signoff-4` |
| Lane static IR drop | 1% | 0.37% VDD, 0.33% VSS | `lane-signoff-4` |
| Lane power, typical, `rate_a` workload | none | 9.6 mW | `lane-signoff-4` |
| Lane die | goal 7,800 um2 | 73.887 x 49.500 um, 3,657 um2 | `lane-signoff-4` |
| Top's own cells after placement and repair | ceiling 32,000 | 20,372 standard cells, 2,779 um2 | `top-route-4` (`scripts/vt_share.py`), `top-signoff-3` |
| Top die | goal 108,840 um2 | 331.776 x 165.888 um, 55,038 um2 | `top-signoff-3` |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, drc and lvs fail on patch wires that the ECO stage's extraction dropped; slack and electrical open | `top-signoff-3`, record *Top sign-off runs* |
| Top setup / hold slack, routed, extracted, every mode and corner | 0 ps | +19.6 ps / -2.9 ps (FF, one scan path) | `top-signoff-3` |
| Slew at SS | 320 ps | 16 pins over, worst 487 ps | `top-signoff-3` |
| Clock checks (port-register spread, clock slew) | sign-off's | pass | `top-signoff-3` |
| Clock-domain crossings | every crossing listed | pass (two entries added after the run) | `signoff run --only crossings` on `top-route-4` |
| Netlist against RTL | equal | pass | `top-signoff-3` |
| Router violations, global-route overflow | 0 | 0 and 0 | `top-route-4` |
| Skew within a partition / across levels / insertion, routed, SS | 80 / 100 / 600 ps | `rate_a`: 80.7 / 87.6 / 517 ps; `rate_b`: 80.7 / 93.1 / 521 ps; `shift`: 128.7 / 102.9 / 503 ps; FF passes in the rate modes | `scripts/clock_tree.tcl` on `top-route-4` |
| Flat timing of the hierarchy | 0 ps | `rate_a` SS setup -2.7 ps; hold -2.9 ps at FF; `rate_b` and `shift` SS pass | `scripts/flat_timing.tcl` on `top-route-4` |
| Static IR drop | 1% lane, 2% top | lane 0.37%, top 1.39% VDD / 1.46% VSS | `lane-signoff-4`, `top-signoff-3` |
| Power, typical corner, workload | plan 150 mW | 152.3 mW, 77.1 mW of it in the lanes and 22.5 mW in the SRAMs (estimate) | `top-signoff-3` |
| Clock gating in the top | enabled groups gated | 13 gates, 633 of 3,185 flops (20%); in the workload the top's own cells draw 43.1 mW, and 44.3 mW with every gate held open (estimate, 2.5% saved) | synthesis of `top-route-4`, power session on `top-signoff-3` |
| Scan shift through every chain | every chain | 2 lane and 20 top chains (14,079 top scan flops) | `scripts/scan_shift.py` on `top-route-4` |
| Four-state run after reset | no unknown control output | lane and RTL pass; top netlist: lane `out_valid` unknown 60.0 to 63.5 ns | `scripts/four_state.py` on `top-route-4` |
| SLVT share | at most 25% per level | lane 0.23%, top 0.41% | `scripts/vt_share.py` on `top-route-4` |
| Utilization / channels | 62% / at most 10 um | lane 63.9%, widest channel 9.97 um | `scripts/partition_geometry.py` on `top-route-4` |
| Rate switch, routed netlists | 64 `clk_rb` cycles, no pulse under 450 ps | not run on the order-2 netlists; 35.2 ns and 464 ps on the cubic netlists | record *Rate switch in the routed netlists* |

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
failing input.

Open:

- The top's routed database of record lacks the router's patch wires
  (routing, DRC and LVS in `top-signoff-3`); the ECO stage now extracts a
  written copy, and the top must be routed again with it.
- One hold path misses by 2.9 ps at FF (a scan link from `root_enable` in
  the root row), and 16 pins exceed the slew limit at SS after the ECO
  stage's second route.
- The four-state run of the top's netlist still finds each lane's
  `out_valid` unknown for 3.5 ns after `rst_n` releases; the lane gate
  enable must not wait for the top's own gate during reset.
- The top's registers spread 80.7 ps at SS (80 allowed), and in `shift`
  the lockup latches take the spread to 128.7 ps and 102.9 ps across
  levels.
- The rate-switch simulation, with its new hold and reset phases, has not
  run on the order-2 netlists.
- Release 1.0 (`doc/release.rst`, `signoff run --release`) waits for the
  top's sign-off.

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
synthesized netlist. It took 11 minutes from a clean checkout with an empty
home folder (commit 9c64515).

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
