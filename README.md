# Nouakchott-SKEQ

Nouakchott-SKEQ is the sampling-skew equalizer of one eight-way
time-interleaved ADC in a 400G coherent DSP, built in ASAP7 for 1.0 GHz
(`clk_ra`, 64 GS/s) and 750 MHz (`clk_rb`, 48 GS/s). The top `skeq` takes 64
eight-bit samples per cycle, feeds each of eight hardened `skeq_lane`
partitions its own sub-ADC's phase with three neighbours, and reassembles
their cubic Farrow outputs into a 640-bit row. A background estimator
captures 256 corrected rows into eight `fakeram_256x64` SRAMs, measures each
lane's residual skew against lane 0 and steps its delay. An APB3 port holds
the control, the delays and the rate switch.

![Routed top: lanes 0-3 above the spine, 7-4 mirrored below, SRAM pairs by column](runs/skeq_final.png)

The lane `skeq_lane` is **signed off**: `signoff run signoff/skeq_lane.toml`
ends in SIGNOFF PASS in all three modes at every corner (record *Lane
sign-off run*). The top `skeq` is routed, with GDS, and has been through
`signoff run` in every mode at every corner; it is **not signed off**. Four
checks stay open (slew, slack, clocks, RTL match) and are listed with
their figures in `signoff/pending` and in the record *Top sign-off runs*.

The RTL is frozen at this revision (block specification, section 9.5).
After the freeze an RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and results

The figures below come from the runs named in the last column, all on the
commit that carries this README unless the run record says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 64 samples per cycle | 64 | `signoff run signoff/skeq.toml --only bench`, run `test=workload` |
| Delay update interval | at most 4,352 cycles | 4,352 | same |
| Latency, ADC input register to output port | at most 15 cycles | 12 | same |
| Mutants caught | 85% of 30, 70% of 20 control | pass at both levels | `--only mutants`, both levels |
| Lane setup slack at placement, SS, `rate_a` | at least -50 ps | +31.4 ps | `make lane-place`, record *Lane trial run* |
| Lane setup / hold slack after clock tree | 0 ps | +13.7 / +9.8 ps (placement parasitics) | `make lane-cts`, record *Lane trial run* |
| Lane setup / hold slack, routed, extracted, every mode and corner | 0 ps | +27.0 ps (`rate_a`, SS) / +7.3 ps (FF) | `signoff run signoff/skeq_lane.toml`, record *Lane sign-off run* |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | same |
| Top setup / hold slack after clock tree, flow's mode | 0 ps | -55.5 ps (`scan_in[11]` to lane 3) / -4.6 ps, placement parasitics | `make top-cts`, record *Top clock tree* |
| Top setup / hold slack, routed, extracted, every mode and corner | 0 ps | -26.2 ps (`rate_a`, SS, one path) / -2.8 ps (FF, one SRAM pin) | `signoff run signoff/skeq.toml`, record *Top sign-off runs* (top-signoff-2) |
| Top setup slack at placement, SS, `rate_a` | at least -50 ps | -6.75 ps on `clk_ra`, ideal clocks | `make top-place`, record *Top trial run* (run top-trial-3) |
| Lane cells | plan 24,000, ceiling 48,000 | 35,912 after synthesis, 36,235 after clock tree | record *Lane trial run* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,714 after synthesis, 17,463 after placement | record *Top trial run* |
| Lane utilization | 62% | 62.70% routed | `scripts/partition_geometry.py`, record *Lane sign-off run* |
| Channels between partitions | at most 10 um | 9.98 um, routed | `scripts/partition_geometry.py`, record *Top sign-off runs* |
| SLVT share | at most 25% per level | lane 0.15%, top 0.47%, routed | `scripts/vt_share.py`, record *Top sign-off runs* |
| Skew within a partition / across levels / insertion, routed, SS | 80 ps / 100 ps / 600 ps | lanes 13.5 ps; top 97.5 ps, across 119.6 ps, insertion 615 ps in `rate_a` (shift: 192 / 248 / 679 ps); FF passes in the rate modes | `scripts/clock_tree.tcl`, record *Top sign-off runs* |
| Flat timing of the hierarchy, every mode and corner | 0 ps | rate modes as sign-off (-26.2 ps setup, -2.8 ps hold); shift hold -34.1 ps at the APB registers | `scripts/flat_timing.tcl`, record *Top sign-off runs* |
| Four-state run after reset | no unknown control output | lane: pass; top: lane `out_valid` unknown 60.0 to 65.5 ns | `scripts/four_state.py`, record *Top sign-off runs* |
| Lane die / top die | die-area goals, block specification 6.1 and 6.2 | 107.62 x 72.47 um / 466.56 x 233.28 um | lane: sign-off goal met; top: record *Top trial run* |
| Static IR drop | 1% lane, 2% top | lane 0.27%, top 1.74% | records *Lane sign-off run*, *Top sign-off runs* |
| Power, typical corner | plan 150 mW | 239.7 mW, 214.8 mW of it in the lanes | record *Top sign-off runs* |
| Scan shift through every chain | every chain | 2 lane chains and all 20 top chains (23,318 flops) pass on the routed netlists | `scripts/scan_shift.py`, record *Top sign-off runs* |
| Rate switch, routed netlists with delays | 64 `clk_rb` cycles (85.3 ns), no pulse under 450 ps | 35.2 ns, shortest pulse 464 ps (SS); 35.1 ns, 480 ps (FF) | `scripts/switch_simulation.py`, record *Rate switch in the routed netlists* |

Figures resting on the SRAM's typical-only Liberty are estimates.

## What is closed and what is open

Closed: the specification and interface (doc/), the bit-exact reference
model and its cases, the RTL of both levels (frozen), the self-checking
benches, constraints for all three modes at both levels, the lane from RTL
to GDS and its sign-off (SIGNOFF PASS), the lane's hand-off views (LEF,
Liberty a corner a session without the port driving cell, GDS, netlist,
SPEF, SDC), the top's clock tree with the SRAM clock pins on the register
tree, and the project's own checks, each with a failing input: scan shift,
rate-switch simulation, flat timing, clock tree, four-state, SLVT share and
partition geometry.

Open:

- The top's route, GDS and `signoff run` in every mode, with flat timing,
  the clock-tree figures (skew within a lane 80 ps, across levels 100 ps,
  insertion 600 ps), the scan shift and the four-state run on its routed
  netlist.
- At the top, scan ports that feed a lane directly miss the `rate_a` budget
  by up to 55 ps after the clock tree (`scan_in[11]` to lane 3), since both
  levels take half the period at the lane edge.
- The top's setup at the top (`top-cts-3`) and hold rest on placement
  parasitics; 2,617 hold buffers were added, most on shift paths.
- The lane is 35,912 cells against the plan's 24,000 with cubic Farrow
  units. A second-order lane would come nearer the plan; the cubic order is
  kept because it meets timing and stays under the locked ceiling.
- The top outline follows the real lane size (466.56 x 233.28 um), not the
  plan's 360 x 180 um; the specification now derives it.
- The estimator has no Hilbert filter: the model's convergence runs showed
  that the analytic-signal detector settles worse (record *Estimator
  convergence in the model*).
- Synthesis merges the top's feed registers (536 flops for 2,048 bits), where
  the plan places one feed register per lane at its port edge, and the lane's
  Farrow units are not yet held in columns above their output pins.
- The flow's timing report at global route does not end on this design
  (the clock is selected ahead of the reference pin), so both levels set
  `SKIP_REPORT_METRICS = 1`, and the flow's own slack comes from the stage
  logs.

## Using it

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the
`signoff` command, which is the project's sign-off and which the project
needs. Only SIGNOFF PASS counts as signed off.

The test command, run by continuous integration, is:

    bash .ci/run

It runs the model's tests, the tests of the project's own checks, the lock,
design, bench and mutant checks of both levels, the lane flow through
placement with its checks and their failing inputs, `signoff run --early` on
the placed lane and on the top's synthesized netlist. It took 20 minutes from
a clean checkout with an empty home folder.

| Target | Does |
|---|---|
| `make ci` | the continuous integration set above |
| `make lane-place`, `make lane-cts`, `make lane-final` | lane flow stages to GDS, 8 threads on cores 0-7 |
| `make lane-views`, `make lane-handoff` | lane views for the top (`LANE_VIEW_STAGE=6_final` for the routed lane) |
| `make top-place`, `make top-cts`, `make top-final` | top flow stages to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each and the own checks |
| `make own-checks` | the project's own sign-off scripts |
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
