# Nouakchott-SKEQ

Nouakchott-SKEQ is the sampling-skew equalizer of one eight-way
time-interleaved ADC in a 400G coherent DSP, built in ASAP7 for 1.0 GHz
(`clk_ra`, 64 GS/s) and 750 MHz (`clk_rb`, 48 GS/s). The top `skeq` feeds
64 eight-bit samples per cycle to eight hardened `skeq_lane` partitions,
whose second-order Farrow outputs it reassembles into a 640-bit row, while
a background estimator measures each lane's residual skew from rows
captured in eight `fakeram_256x64` SRAMs and steps its delay. An APB3 port
holds the control, the delays, the `LIMIT` flags and the rate switch.

![Release 1.3's routed top (run r13-g): lanes 0-3 above the spine, 7-4 mirrored below, SRAM pairs by column, the 27 spare groups in magenta](runs/skeq_1_3.png)

## Release 1.3: function fixes

Release 1.3 mends three faults of the top's `pclk` logic (release notes
[*Nouakchott-SKEQ release 1.3*](doc/release_1_3.rst), design review DR57
to DR59). A `RATE` write now waits until the last hold change is
acknowledged, and its hold takes effect with no further `pclk` edge. The
rate reset reaches the APB interface, and a `RATE` write the switch
controller, only from `pclk` registers, so neither reset alone can hang
the port or freeze a switch. The lane's RTL is release 1.2's. Release
1.3 is built by `make signoff SIGNOFF_FLAGS=--release` from a clean
clone of commit 9415185, both levels from RTL to GDS, sign-off and the
own checks, with 14 threads a level on cores 0 to 14 (run `r13-g`). Its
ECO stage gives the clock leaf buffers it puts in series and the lockup
latch's clock branch the SLVT flavor (design review DR61), and its grid
step removes pdngen's M7 channel-repair straps east of the east lanes,
whose end cuts broke V7.M7.EN.1 (DR62, `flow/skeq/pdn_post.tcl`). The
figures below are that run's. Power and IR drop rest on the SRAM's
typical-only view and are estimates.

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Sign-off, lane / top, `--release` | SIGNOFF PASS | PASS, 28 checks / PASS, 30 checks | `r13-g` |
| Via enclosure, ten rules, every cut of both GDS files | no cut short | PASS: top 7,597,061 cuts, lane 569,225 cuts | `make own-via-enclosure` on `r13-g` |
| Setup / hold slack, top | 0 ps | +46.9 ps (`rate_a`, SS) / +3.3 ps (`rate_a`, FF, `adc_valid`) | `r13-g` |
| Setup / hold slack, lane | 0 ps | +25.2 ps / +7.7 ps (FF) | `r13-g` |
| Hold cells in the top | at most 2,200 | 1,575 (tree 1,309, global route 179, ECO 87) | `make -f scripts/records.mk hold-buffers` on `r13-g` |
| Power at the workload (estimate) | at most 150 mW | 145.5 mW | `r13-g` |
| Standard-cell area, top / lane, with spares | 2,930.3 / 2,149.1 um2 | 2,701.1 / 2,119.9 um2 | `r13-g` |
| Skew within a partition / across partitions / insertion, SS | 80 / 100 / 600 ps | 76.8 ps in every mode / 79.4 ps / 500.2 ps | `scripts/clock_tree.tcl` on `r13-g` |
| Flat timing of the hierarchy, every mode and corner | 0 ps | setup +25.2 ps, hold +3.2 ps | `scripts/flat_timing.tcl` on `r13-g` |
| Rate switch and reset sweeps (`rst_n`, `presetn`) at SS and FF | 85.3 ns, 450 ps; every step completes | not finished: `make signoff`'s rate-switch simulation on `r13-g`'s netlists was still running when this table was written | `r13-g` |

Sign-off's DRC reads a sample of the top's windows (116 of 578 in
`r13-g`), and the kit deck's via enclosure rules give no marker for a
cut short on two connected sides; `make own-via-enclosure` stands in
(`tool:` row `via-enclosure` in `signoff/pending`, design review DR63).
It measures every cut of both GDS files by the ten via enclosure rules of
the layers that the levels draw: V1.M1.EN.1, V2.M2.EN.1 to V8.M8.EN.1,
V3.M4.EN.2 and V8.M9.EN.2. The ECO stage's M7 strap-end step, which the
present grid does not need, is kept outside the build as
`flow/unused/m7_strap_ends.tcl`; it runs as part of `flow/skeq/eco.tcl`
at commit b613ecd. Release 1.3's earlier layout `r13-d` (commit 5ad91f0)
broke V7.M7.EN.1 at three cuts of its top and is replaced by `r13-g`.

## Release 1.1: targets and results

Release 1.1 adds the `LIMIT` register to release 1.0 as a functional ECO on
release 1.0's routed top, with release 1.0's lanes. It is signed off by run
`rebuild-6`, whose headline figures are listed below. Power and IR drop
rest on the SRAM's typical-only view and are estimates. Release 1.0's
targets and the comparison of both releases are given in [*Nouakchott-SKEQ
release 1.0*](doc/release.rst), section 3, and [*Nouakchott-SKEQ release
1.1*](doc/release_1_1.rst), section 4.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of lane / top, every mode and corner | SIGNOFF PASS | PASS, 28 checks / PASS, 31 checks (`skeq-eco1`), both `--release` | `rebuild-6` |
| Top setup / hold slack, routed, extracted | 0 ps | +6.4 ps (`rate_a`, SS) / +7.8 ps (`rate_b`, FF) | `rebuild-6` |
| Lane setup / hold slack | 0 ps | +31.1 ps (`rate_a`, SS) / +9.4 ps (FF) | `rebuild-6` |
| Flat timing of the hierarchy | 0 ps, 320 ps slew | +6.4 / +7.8 ps, no pin over its slew limit | `scripts/flat_timing.tcl` on `rebuild-6` |
| Power, typical corner, workload (estimate) | plan 150 mW | 152.3 mW, the lanes at 9.64 mW each | `rebuild-6` |
| Die, lane / top | at most 3,660 / 55,040 um2 | 3,657 / 55,038 um2 | `rebuild-6` |
| Standard-cell area, lane / top | none | 2,149.1 / 2,930.3 um2 | `rebuild-6` |
| Cells after synthesis, lane / top's own | plan 15,900 / 16,000, ceiling 32,000 | 15,855 / 14,327 | `rebuild-6` |
| Top's own standard cells, placed and repaired | ceiling 32,000 | 22,386 | `scripts/vt_share.py` on `rebuild-6` |
| Cells added and moved by the ECO | goals of at most 400 added, 0 moved | 313 added, 0 resized, 0 moved, 0 removed (`frozen`) | `rebuild-6` |
| Skew within a partition / across levels / insertion | 80 / 100 / 600 ps | SS 73.0 / 69.9 / 537.8 ps, FF 64.5 / 60.3 / 355.8 ps | `scripts/clock_tree.tcl` on `rebuild-6` |
| Static IR drop, lane / top (estimate) | 1% / 2% | 0.37% / 1.46% | `rebuild-6` |

Release 1.2 is a new layout of both levels with release 1.1's function;
the details are in [*Nouakchott-SKEQ release 1.2*](doc/release_1_2.rst).
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit a5c7324
(run `r12-make-a`) gave the figures below, equal to the first build
`r12-top-f`'s to the last digit. Release 1.2's flow then took three
fixes found in later full builds (release notes, section 4). Its clean
build at commit 44086d0, `r12-make-c`, passes `--release` on both levels
as well (28 and 30 checks) with 2,195 hold cells and 145.7 mW, but its
top's skew in `shift` reads 116.0 ps at SS, so its `make signoff` ends
with the own checks failing.

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| Sign-off, lane / top, `--release` | SIGNOFF PASS | PASS, 28 checks / PASS, 30 checks | `r12-make-a` |
| Hold cells in the top | at most 2,200 | 1,981 (release 1.1: 4,392) | `r12-make-a` |
| Power at the workload (estimate) | at most 150 mW | 145.6 mW (152.3) | `r12-make-a` |
| Setup / hold slack, top | 0 ps | +19.9 / +6.5 ps | `r12-make-a` |
| Standard-cell area without spares, top / lane | 2,930.3 / 2,149.1 um2 | 2,669.4 / 2,100.1 um2 | `r12-make-a` |
| Spare groups, top / lane | on a grid | 27 (66.9 um2) / 8 (19.8 um2) | `check_spares.tcl` |
| Skew within a partition, SS | 80 ps | 85.5 ps in `shift` (miss), 62.5 ps in the rate modes | `scripts/clock_tree.tcl` on `r12-make-a` |
| Flow of 44086d0: sign-off, lane / top, `--release` | SIGNOFF PASS | PASS, 28 / PASS, 30 | `r12-make-c` |
| Flow of 44086d0: hold cells / power / setup / hold | 2,200 / 150 mW / 0 / 0 ps | 2,195 / 145.7 mW / +20.8 ps / +8.7 ps | `r12-make-c` |
| Flow of 44086d0: top area without spares | 2,930.3 um2 | 2,692.3 um2 | `r12-make-c` |
| Flow of 44086d0: skew within a partition, SS | 80 ps | 116.0 ps in `shift` (miss), 72.5 ps in the rate modes | `scripts/clock_tree.tcl` on `r12-make-c` |

The departures from the requirements are listed below, each with the
section of the release notes that gives its reason.

- Second-order lane interpolators, three phases (192 bits) a lane rather than four (release 1.0, section 4, design review DR19)
- No polyphase Hilbert filter in the estimator (release 1.0, section 4, design review DR12)
- About 141,000 cells rather than 208,000, since the second-order lane is 15,855 cells (release 1.0, section 4)
- Power of 152.3 mW against the planned 150 mW, an estimate (release 1.0, section 4)
- Every net of the top rerouted by release 1.1's ECO, not only the changed nets (release 1.1, section 3)
- A synthesized patch module over release 1.0's signals in place of the full fan-in cones (release 1.1, section 3)

## What is closed and what is open

Closed: the specification, the interface, the bit-exact model and its
cases, the RTL, benches and constraints of both levels, and the project's
own checks, each seen to fail on a bad input. Release 1.0 (`rebuild-4`) and
release 1.1 (`rebuild-6`) pass `signoff run --release` and every own check,
including the rate switch (`switch-6`, `switch-7`), and `make handoff`
reads back both releases' views (`PASS handoff: 12 read-back checks`).
Release 1.2's flow as of commit a5c7324 passes `--release` on both levels
from a clean clone and repeats its first build's figures to the last digit
(`r12-make-a`, record *Repeatability of the flow*); `make handoff` read
back its views on `r12-top-f`. Release 1.3 (`r13-g`, commit 9415185)
passes `--release` on both levels, built from a clean clone by `make
signoff SIGNOFF_FLAGS=--release`, and its own checks pass, the ten via
enclosure rules on both final GDS files and the skew in `shift` included,
but for the rate-switch simulation, which had not finished when this was
written; `make handoff` reads back its views.

Open:

- The `tool:` row `via-enclosure` (above): sign-off's DRC does not judge
  the via enclosure rules on every cut, and the own check stands in.
- V1.M1.EN.1 states two figures, 5 nm and 2 nm. The own check reads them
  as the deck does (2 nm on two opposite sides, and M1 running on 5 nm
  beyond one side). Read more strictly, as 5 nm and 2 nm on the same pair
  of opposite sides, 5,049 of the 426,694 V1 cuts of `r13-e`'s lane GDS
  would miss, routing vias on cell pins that lie beside them
  (`v1-reading-1`); that reading is not measured.
- The top's skew within its partition depends on the build: 76.8 ps in
  `r13-g` and 71.4 ps in `r13-d`, but 80.8 ps in `shift` at SS on `r13-b`
  and 116.0 ps on `r12-make-c`, against 80 ps (design review DR54, DR60,
  DR61). No change aims at the `pclk` tree's own spread in `shift` (77.5
  ps in `r12-make-a`). `r13-g`'s hold slack at sign-off is +3.3 ps on
  `adc_valid`, where the ECO stage read at least +12.0 ps, its worst
  hold.
- `make top-eco`, the ECO stage again on a saved detailed route, did not
  repeat the routing session on `r13-c`: round 1 held 158 routing
  violations after a full reroute, most of them spacing to the supply
  rails. The cause was not traced (record *Function fixes of release 1.3*,
  section 5). `make signoff` does not use it.
- One control mutant survives at release 1.0's top (design review DR33),
  which the lane bench catches. A second, `acc_selected` held at 0 in the
  `LANE_EN` write decode, changes `prdata` in test mode when `presetn` cuts
  a forwarded access (DR41, `make mutant-proof` fails on it); the bench
  has no such run, so it stands in `signoff/pending`.
- The lanes' scan inputs are buffered only by the hold cells that repair
  puts there (DR56).
- `make signoff` in `rebuild-6` (release 1.1) ran its build step on a clone
  moved forward twice while release 1.0 built; no clone of release 1.1's
  commit has run it from start to end.

## Building

The tools are the installed ones: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's
sign-off and which the project needs. Only SIGNOFF PASS counts as signed
off. Continuous integration runs `bash .ci/run`, which checks the tools and
calls `make ci`. On commit c73dd14 it passed from a clean checkout with
an empty home folder in 31 minutes on cores 9 to 14, beside the own checks
of `r13-g`. Where `signoff` cannot serve, a `tool:` row in
`signoff/pending` says why and names the own check that stands in. The main targets are
listed below.

| Target | Does |
|---|---|
| `make ci` | model tests, own-check tests and their failing cases, lock, design, bench, coverage and mutants of both levels, the order-3 lane bench, the lane through placement with its checks, `signoff run --early` on both levels |
| `make lane-final`, `make top-final` | one level to GDS, each stage with its own target (lane 8 threads on cores 0-7, top 7 on cores 8-14). The route stage ends with the repair stage of `flow/common/eco.tcl` |
| `make top-eco`, `make top-eco-final`, `make top-eco-hold` | that repair stage of the top again on its saved route, its last round alone, or its hold round alone |
| `make signoff` | lane and top from the mainline RTL to GDS, then `signoff run` on `skeq_lane` and `skeq` and the own checks (`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs) |
| `make handoff`, `make handoff-check-fails` | hand-off views in `build/handoff`, each read back, and the read-back checks on broken views |
| `make -f scripts/records.mk clock-gating`, `hold-buffers` | clock-gating and hold-buffer figures of a top database |
| `make bench-lane-order3`, `make cases` | the lane bench with the cubic interpolator, and the cases regenerated from the model |

Each release is rebuilt from its own commit as listed below. Release 1.0's
`make signoff` takes no `SIGNOFF_FLAGS`, so its `--release` runs were
`signoff run signoff/<level>.toml --release` on the databases it built.

| Release | Commit | Sign-off output (`runs/signoff/`) | Rebuild |
|---|---|---|---|
| 1.0 | bd97bd1 | `skeq_lane-rebuild-4-release-bd97bd1.txt`, `skeq-rebuild-4-release-bd97bd1.txt` | `git checkout bd97bd1 && make signoff` |
| 1.1 | adae74b | `skeq_lane-rebuild-6-release.txt`, `skeq-eco1-rebuild-6-release.txt` | `git checkout adae74b && make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | a5c7324 (`r12-make-a`), 44086d0 (`r12-make-c`) | `skeq_lane-r12-make-a-release.txt`, `skeq-r12-make-a-release.txt` (own skew check in `shift` open); `skeq_lane-r12-make-c-release.txt`, `skeq-r12-make-c-release.txt` | `git checkout a5c7324 && make signoff SIGNOFF_FLAGS=--release` |
| 1.3 | 9415185 (`r13-g`) | `skeq_lane-r13-g-release.txt`, `skeq-r13-g-release.txt` | `git checkout 9415185 && make signoff SIGNOFF_FLAGS=--release FLOW_CORES=14 FLOW_CPUS=0-14 TOP_CORES=14 TOP_CPUS=0-14` |
| 1.3, replaced (top GDS breaks V7.M7.EN.1 at three cuts) | 5ad91f0 (`r13-d`) | `skeq_lane-r13-d-release.txt`, `skeq-r13-d-release.txt` | `git checkout 5ad91f0 && make signoff SIGNOFF_FLAGS=--release` |
| 1.3, first layout | c2a1986, then ed07376 for the hold round (`r13-b`) | `skeq_lane-r13-b-release.txt`, `skeq-r13-b-release.txt` (own skew check in `shift` open) | `git checkout c2a1986 && make signoff-build`, then on commit ed07376 `make top-eco-hold top-final LANE_VIEW_STAGE=6_final` and `make signoff-lane signoff-top own-checks SIGNOFF_FLAGS=--release LANE_VIEW_STAGE=6_final` |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/cases/` | RTL, benches, the bit-exact Python model, generated cases and the own checks' failing inputs |
| `constraints/`, `flow/` | SDC of each level and mode, and the synthesis, floorplan, power grid, scan, clock and repair scripts by block |
| `scripts/`, `signoff/` | the project's own checks, and the sign-off configurations with their locked limits and pending items |
| `doc/`, `runs/` | specification, interface, constraints, integration notes, design review and release notes, and the run records, sign-off output and layout pictures |
