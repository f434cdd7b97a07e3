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

Both levels are **signed off**. `signoff run --release` ends in SIGNOFF
PASS for `skeq_lane` (28 checks) and for `skeq` (30 checks), in `rate_a`,
`rate_b` and `shift` at every corner, and every project check (flat timing
of the hierarchy, clock skew and insertion, four-state, scan shift, the
rate switch, SLVT share, partition geometry) passes on the same databases.
Release 1.0 is this revision (`doc/release.rst`).

The databases come from `make signoff` run from a clean clone of commit
5f82400 (`rebuild-4`): both levels from RTL to GDS, ECO stages included,
`signoff` on each level and every project check, all passing. `signoff
run --release` (both levels), `signoff run --record` (top), `make handoff`
(`PASS handoff: 12 read-back checks`) and `make handoff-check-fails`
(`PASS handoff-check-fails: 9 broken views failed their checks`) then ran
in the same clone (record *Top closure on the frozen RTL*, section 17).
The commits after 5f82400 change only documents and the sign-off record.

The RTL is frozen again at this revision (block specification, section
9.5), after the Farrow order 2, the lane gate enables during reset, the
rounded products and the APB reset fix, each with its reason; one change
followed the freeze, the lanes' valid and gate enables during reset
(design review DR28), whose reason is the four-state run.

## Targets and results

The figures below come from the runs named in the last column, on the RTL
of this revision. `rebuild-4` is the release build; its lane database
equals that of `rebuild-3` and `lane-signoff-4` (md5 of `6_final.odb`),
and the project's checks ran on its databases. The run records give each
run's stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | `signoff run signoff/skeq.toml --only bench`, `test=workload` |
| Delay update interval | at most 4,352 cycles | 4,352 | same |
| Latency, ADC input register to output port | at most 15 cycles | 10 (9 for a current-row sample) | same |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20 (lane), 30 of 30 and 19 of 20 (top; the survivor, lane 3's reset synchronizer held in its `test_mode` mux, changes no top port and is caught by the lane bench) | `--only mutants`, both levels; `rebuild-4` |
| Lane cells | plan 24,000, ceiling 48,000 | 15,855 after synthesis (order 2; 35,912 at order 3) | record *Farrow order by trial synthesis* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,477 after synthesis | `rebuild-4` |
| Lane sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks, `--release` | `rebuild-4` |
| Lane setup / hold slack, routed, extracted | 0 ps | +31.1 ps (`rate_a`, SS) / +9.4 ps (FF) | `rebuild-4` |
| Lane static IR drop | 1% | 0.37% VDD, 0.33% VSS | `lane-signoff-4` (same database) |
| Lane power, typical, `rate_a` workload | none | 9.6 mW | `rebuild-4` |
| Lane die | goal 7,800 um2 | 73.887 x 49.500 um, 3,657 um2 | `rebuild-4` |
| Top's own cells after placement and repair | ceiling 32,000 | 22,073 standard cells, 2,898 um2 | `rebuild-4` |
| Top die | goal 108,840 um2 | 331.776 x 165.888 um, 55,038 um2 | `rebuild-4` |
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
| Clock gating in the top | enabled groups gated | 13 gates, 633 of 3,185 flops (20%); in the workload the top's own cells draw 43.1 mW, and 44.3 mW with every gate held open (estimate, 2.5% saved) | synthesis of `top-route-4`, power session on `top-signoff-3` |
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
counts).

Open:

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
synthesized netlist. It took 13 minutes from a clean checkout with an empty
home folder (commit 2b2c219).

| Target | Does |
|---|---|
| `make ci` | the continuous integration set above |
| `make lane-place`, `make lane-cts`, `make lane-final` | lane flow stages to GDS, 8 threads on cores 0-7 |
| `make lane-views`, `make lane-handoff` | lane views for the top (`LANE_VIEW_STAGE=6_final` for the routed lane) |
| `make top-place`, `make top-cts`, `make top-final` | top flow stages to GDS, 7 threads on cores 8-14; both levels' route stage ends with the ECO stage (`flow/common/eco.tcl`) |
| `make top-eco`, `make top-eco-final` | the top's ECO stage again on its saved detailed route; its last round (clock leaves and setup) alone on the route stage's database |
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
