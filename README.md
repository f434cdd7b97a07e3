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

![Top after placement: lanes 0-3 above the spine, 7-4 mirrored below, SRAM pairs by column](runs/skeq_place.png)

The design is **not signed off**. The trial netlist of both levels is
placed, and a first route of the lane finished with no router violation;
extraction, GDS and the full `signoff` runs are the next stage. Every
open item is listed in `signoff/pending` and below.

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
| Top setup slack at placement, SS, `rate_a` | at least -50 ps | -6.75 ps on `clk_ra`, ideal clocks | `make top-place`, record *Top trial run* (run top-trial-3) |
| Lane cells | plan 24,000, ceiling 48,000 | 35,912 after synthesis, 36,235 after clock tree | record *Lane trial run* |
| Top's own cells | plan 16,000, ceiling 32,000 | 14,714 after synthesis, 17,463 after placement | record *Top trial run* |
| Lane utilization | 62% | 62.7% after clock tree | `scripts/partition_geometry.py`, record *Lane trial run* |
| Channels between partitions | at most 10 um | 9.98 um | `scripts/partition_geometry.py` |
| SLVT share | at most 25% per level | lane 0.2%, top 6.2% | `scripts/vt_share.py` |
| Lane insertion delay / skew (estimate, placement parasitics) | 600 ps / 80 ps | 335 ps / 11 ps at SS `rate_a` | `scripts/clock_tree.tcl` on the lane's clock tree |
| Top die | plan 360 x 180 um | 466.56 x 233.28 um | record *Top trial run* |
| Setup and hold at every mode and corner, extracted | 0 ps | not run yet | `signoff run`, next stage |
| Static IR drop | 1% lane, 2% top | not run yet | `signoff run`, next stage |
| Rate switch, netlist simulation | 64 `clk_rb` cycles, no pulse under 450 ps | not run yet | next stage |

Figures resting on the SRAM's typical-only Liberty are estimates.

## What is closed and what is open

Closed in this stage: the specification and interface (doc/), the
bit-exact reference model and its cases, the RTL of both levels at full
size, the self-checking benches (12 top runs, 4 lane runs), constraints for
all three modes at both levels, the lane flow through the clock tree and the
top flow through placement, and the project's own checks.

Open:

- Routing, GDS, hand-off views and `signoff run` on both levels.
- The lane is 35,912 cells against the plan's 24,000 with cubic Farrow
  units. A second-order lane would come nearer the plan; the cubic order is
  kept because it meets timing and stays under the locked ceiling.
- The top outline follows the real lane size (466.56 x 233.28 um), not the
  plan's 360 x 180 um.
- The estimator has no Hilbert filter: the model's convergence runs showed
  that the analytic-signal detector settles worse (record *Estimator convergence in the model*).
- At the top, `test_mode` reaches `out_valid` and `pready` through the
  reset synchronizers' test bypass, which misses the shift budget by 366 ps
  at placement, and `scan_out[10]` and `scan_out[12]` miss the `rate_a`
  budget by 7 ps.
- Synthesis merges the top's feed registers (536 flops for 2,048 bits), where
  the plan places one feed register per lane at its port edge, and the lane's
  Farrow units are not yet held in columns above their output pins.
- The flow's timing report at global route does not end on this design
  (the clock is selected ahead of the reference pin), so routing runs need
  `SKIP_REPORT_METRICS = 1`; the first lane route was stopped for this.
- The rate-switch simulation of the routed netlists, the scan shift
  simulation through every chain, and flat timing of the hierarchy wait for
  routed databases.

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
| `make lane-place`, `make lane-cts` | lane flow stages, 8 threads on cores 0-7 |
| `make lane-views`, `make top-place` | lane views for the top, top flow through placement |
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
