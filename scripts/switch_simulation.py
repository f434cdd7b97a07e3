#!/usr/bin/env python3
# =============================================================================
# switch_simulation.py : timed netlist run of the rate switch
# =============================================================================
"""Rate switches of skeq in the routed netlists with SDF delays of one
corner: A to B and back under traffic, then a switch requested in each
phase of the hold, of rst_n and of presetn, then three sweeps of a reset's
fall across a pclk edge.

OpenSTA writes the SDF from the top's and the lane's netlists and SPEF
(switch_simulation_sdf.tcl), and Icarus runs switch_simulation_tb.sv on the
netlists with cell models that take the SDF (switch_simulation_models.py,
switch_simulation_netlist.py). Every scenario of SCENARIOS must report, and
its outcome must be the one the interface specification gives: the switch
completes within the limit from the pclk edge that completes the RATE write
to the first edge of the new clock at the last of the nine roots, or the
write is refused with no root moving, or rst_n returns every root to rate A.
The run also fails on a high or low pulse under the limit at a root gate's
output or input, on a root or control output unknown after reset, on an
unexpected APB error, and when the SDF was not applied.

The sweeps move the fall of rst_n across the pclk edge that takes a STEP
read (sweep_take) and across the edge at which that read raises its request
to the rate domain (sweep_request), and the fall of presetn across the edge
that takes a RATE write that starts a switch (sweep_presetn), in 1 ps steps
over at least 100 ps either side of a reference. The reference is the
middle of the critical points of the pclk flops of u_apb and u_switch whose
D pin follows the reset without a clock. At a flop's critical point the
reset reaches its D pin at the same instant as the edge reaches its clock
pin. The bench measures both in a calibration step and reports every offset
as the reset's fall at its port relative to that reference. After an rst_n
step the swept read must have ended with PSLVERR, with read data 0 if it
ended in the access phase's first cycle, the rate domain must be out of
reset with STATUS as rst_n leaves it, and the next rate-register access, a
LANE_EN write, must complete without error. Each presetn step starts with
the hold cleared. After it the switch must have finished on all nine roots
or no root may have moved, STATUS must show no switch in progress, and the
first access must complete.
Every access has a bound of 20 cycles. A sweep fails on any such step,
naming its offsets, when a step is missing, and when its outcome never
changes, since it then has not crossed the edge.

--part runs some parts alone, and its verdict names them. --processes runs
the parts in that many simulations side by side.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import switch_simulation_models as models    # noqa: E402
import switch_simulation_netlist as netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"

# Limits of the specification's rate switch section
COMPLETION_LIMIT_NS = 64 * 4.0 / 3.0
PULSE_LIMIT_NS = 0.450

# The SDF value of a root gate's rise arc is rounded to 1 ps by the models.
ANNOTATION_TOLERANCE_NS = 0.0015

CORNER_SELECT = {"SS": "max", "TT": "max", "FF": "min"}
PARTS = ("switch", "phases", "sweep_take", "sweep_request", "sweep_presetn")
ROOT_CELLS = {"gate": ("u_gate.u_icg", "CLK", "GCLK"),
              "side_a": ("u_sync_a.u_stage2", None, "QN"),
              "side_b": ("u_sync_b.u_stage2", None, "QN")}
SWITCHES = ("A_TO_B", "B_TO_A")
ROOT_NAMES = [f"u_lane[{p}]" for p in range(8)] + ["u_root_top"]

# STATUS fields
RATE_A, RATE_B, SWITCHING, RATE_RESET, HOLD = (1 << bit for bit in range(5))

# Reset sweeps: the access and edge of each, and the least offset either
# side of the reference. PART_WEIGHTS are the parts' relative run times, by
# which they are shared out between simulations.
SWEEPS = {
    "sweep_take":    "rst_n across the edge that takes a STEP read",
    "sweep_request": "rst_n across the edge at which the STEP read raises its request",
    "sweep_presetn": "presetn across the edge that takes a RATE write starting a switch",
}
SWEEP_SPAN_PS = 100
PART_WEIGHTS = {"switch": 2, "phases": 1.5, "sweep_take": 4, "sweep_request": 4, "sweep_presetn": 1.5}
SWEEP_FLOP = re.compile(r"^(u_apb|u_switch)\.")
FLOP_CELL = re.compile(r"^(DFF[HL]Q|SDF[HL])\w*_ASAP7_75t_\w+$")

# Scenarios in the bench's order: expected outcome, the interface
# specification's section, the expected error of each further RATE write,
# and the checks after a reset. "either" is a refusal or a complete switch,
# and "lost" is no switch or a complete one, whatever the error.
SCENARIOS = [
    ("hold_set_0",           "complete", "6.2", {"set": 0}, ""),
    ("hold_set_1",           "complete", "6.2", {"set": 0}, ""),
    ("hold_set_2",           "complete", "6.2", {"set": 0}, ""),
    ("hold_set_3",           "complete", "6.2", {"set": 0}, ""),
    ("hold_acknowledged",    "complete", "5.3", {}, ""),
    ("switch_in_progress",   "complete", "6.2", {"second": 1}, ""),
    ("hold_clear_0",         "complete", "5.4", {"clear": 0}, ""),
    ("hold_clear_1",         "complete", "5.4", {"clear": 0}, ""),
    ("hold_clear_2",         "complete", "5.4", {"clear": 0}, ""),
    ("hold_clear_3",         "complete", "5.4", {"clear": 0}, ""),
    ("hold_clear_4",         "complete", "5.4", {"clear": 0}, ""),
    ("rst_n_asserted",       "refused",  "6.2", {}, "sides ready"),
    ("rst_n_in_hold_wait",   "return",   "5.2", {"switch": 0}, "sides ready"),
    ("rst_n_in_root_wait",   "return",   "5.2", {"switch": 0}, "sides ready"),
    ("rst_n_release_0",      "either",   "6.1", {}, "sides"),
    ("rst_n_release_1",      "either",   "6.1", {}, "sides"),
    ("rst_n_release_2",      "either",   "6.1", {}, "sides"),
    ("rst_n_release_3",      "either",   "6.1", {}, "sides"),
    ("rst_n_release_4",      "either",   "6.1", {}, "sides"),
    ("rst_n_release_5",      "either",   "6.1", {}, "sides"),
    ("rst_n_first_write",    "complete", "6.1", {}, "sides ready"),
    ("presetn_asserted",     "lost",     "6.1", {}, ""),
    ("presetn_release_0",    "complete", "6.1", {}, ""),
    ("presetn_release_1",    "complete", "6.1", {}, ""),
    ("presetn_release_2",    "complete", "6.1", {}, ""),
    ("presetn_in_hold_wait", "complete", "5.2", {}, ""),
    ("presetn_in_root_wait", "complete", "5.2", {}, ""),
]


class CannotRun(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if not path:
        raise CannotRun(f"{name} is not installed")
    return path


def readable(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    return path.resolve()


# -----------------------------------------------------------------------------
# Preparation
# -----------------------------------------------------------------------------

def lane_copies(instances):
    """Plain names of the eight lane copies, in lane order."""
    copies = sorted((name for name, cell in instances.items() if cell == "skeq_lane"),
                    key=lambda name: int(re.search(r"(\d+)\D*$", name).group(1)))
    if len(copies) != 8:
        raise CannotRun(f"found {len(copies)} skeq_lane copies in the top netlist, not 8")
    return copies


def root_instances(names, top_instances, lane_instances, copies):
    """Plain hierarchical names of each root's cells, lanes first, and the
    raw SDF paths of the root gates."""
    roots = []
    watch = {}
    raw_names = {plain: raw for raw, plain in names.plain.items()}
    for index, prefix in enumerate(["u_root"] * 8 + ["u_root_top"]):
        table = lane_instances if index < 8 else top_instances
        path = [copies[index]] if index < 8 else []
        raw_path = [raw_names.get(copies[index], copies[index])] if index < 8 else []
        cells = {}
        for role, (suffix, _, _) in ROOT_CELLS.items():
            raw = f"{prefix}.{suffix}"
            plain = names.plain.get(raw, raw)
            if plain not in table:
                raise CannotRun(f"no {raw} in the {'lane' if index < 8 else 'top'} netlist")
            cells[role] = ".".join(path + [plain])
        roots.append(cells)
        watch[(tuple(raw_path + [f"{prefix}.u_gate.u_icg"]), "CLK", "GCLK")] = index
    return roots, watch


def sweep_flops(names, top_instances):
    """Netlist and plain names of the pclk flops of the APB interface and
    the switch controller, whose D pins the reset sweeps watch."""
    raw_names = {plain: raw for raw, plain in names.plain.items()}
    flops = []
    for plain, cell in top_instances.items():
        raw = raw_names.get(plain, plain)
        if SWEEP_FLOP.match(raw) and FLOP_CELL.match(cell):
            flops.append((raw, plain))
    return sorted(flops)


def write_probes(work, roots, flops):
    lines = []
    for k, cells in enumerate(roots):
        lines.append(f"assign root_clock[{k}] = dut.{cells['gate']}.GCLK;")
        lines.append(f"assign root_input[{k}] = dut.{cells['gate']}.CLK;")
        lines.append(f"assign side_a[{k}] = dut.{cells['side_a']}.QN;")
        lines.append(f"assign side_b[{k}] = dut.{cells['side_b']}.QN;")

    # Sweep flops, or one constant stand-in where the netlist has none
    lines += [f"localparam int SWEEP_FLOPS = {max(len(flops), 1)};",
              "logic [SWEEP_FLOPS-1:0] sweep_clock;",
              "logic [SWEEP_FLOPS-1:0] sweep_data;",
              "string sweep_name [SWEEP_FLOPS];"]
    for i, (_, plain) in enumerate(flops):
        lines.append(f"assign sweep_clock[{i}] = dut.{plain}.CLK;")
        lines.append(f"assign sweep_data[{i}] = dut.{plain}.D;")
    if not flops:
        lines += ["assign sweep_clock = 1'b0;", "assign sweep_data = 1'b0;"]
    lines.append("initial begin")
    lines += [f'  sweep_name[{i}] = "{raw}";' for i, (raw, _) in enumerate(flops)]
    lines.append("end")
    (work / "switch_simulation_probes.svh").write_text(
        "// Written by scripts/switch_simulation.py\n" + "\n".join(lines) + "\n")


def write_sdf(args, work, timeout):
    """OpenSTA's SDF of the flat design, or the one given."""
    if args.sdf:
        return readable(args.sdf)
    target = work / f"{args.corner}.sta.sdf"
    target.unlink(missing_ok=True)
    environment = {**os.environ,
                   "SWITCH_CORNER": args.corner,
                   "SWITCH_TOP_NETLIST": str(readable(args.top_netlist)),
                   "SWITCH_LANE_NETLIST": str(readable(args.lane_netlist)),
                   "SWITCH_TOP_SPEF": str(readable(args.top_spef)),
                   "SWITCH_LANE_SPEF": str(readable(args.lane_spef)),
                   "SWITCH_SDF": str(target)}
    log = work / f"{args.corner}.sdf.log"
    command = [tool("sta"), "-no_splash", "-exit", str(SCRIPTS / "switch_simulation_sdf.tcl")]
    with log.open("w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"sta ran past {timeout} s, see {log}")
    text = log.read_text()
    failure = re.search(r"^SDF FAIL (.*)$", text, re.M)
    if failure:
        raise CannotRun(f"SDF not written: {failure.group(1)}")
    if result.returncode != 0 or not re.search(r"^SDF WRITTEN", text, re.M) or not target.is_file():
        raise CannotRun(f"sta wrote no SDF, see {log}")
    return target


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(args, work, timeout):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    iverilog, vvp = tool("iverilog"), tool("vvp")

    # Netlists with plain names
    names = netlist.Names()
    sources = [readable(args.top_netlist), readable(args.lane_netlist)]
    targets = [work / "skeq.v", work / "skeq_lane.v"]
    try:
        (top_instances, top_tied), (lane_instances, lane_tied) = netlist.rewrite_netlists(sources, targets, names)
    except (netlist.NetlistError, OSError) as error:
        raise CannotRun(f"netlists: {error}")
    copies = lane_copies(top_instances)
    roots, watch = root_instances(names, top_instances, lane_instances, copies)
    tied = {((name,), pin) for name, pin in top_tied}
    tied |= {((copy, name), pin) for copy in copies for name, pin in lane_tied}
    flops = sweep_flops(names, top_instances)
    if not flops and any(part in SWEEPS for part in args.parts):
        raise CannotRun("no pclk flop of u_apb or u_switch in the top netlist to time the reset sweeps by")
    write_probes(work, roots, flops)

    # Cell models
    kit_cells = {cell for table in (top_instances, lane_instances) for cell in table.values()
                 if "_ASAP7_75t_" in cell}
    try:
        models.write_models(kit_cells, platform / "verilog" / "stdcell", platform / "lib" / "NLDM",
                            work / "cells.v")
    except (models.ModelError, OSError) as error:
        raise CannotRun(f"cell models: {error}")

    # SDF
    sta_sdf = write_sdf(args, work, timeout)
    sdf = work / f"{args.corner}.sdf"
    try:
        counts, watched = netlist.convert_sdf(sta_sdf, sdf, names, CORNER_SELECT[args.corner], watch, tied)
    except (netlist.NetlistError, OSError) as error:
        raise CannotRun(f"SDF: {error}")
    if not args.keep_sdf and not args.sdf:
        sta_sdf.unlink()
    expected = {watch[key]: value for key, value in watched.items()}

    # Compile
    binary = work / f"{args.corner}.vvp"
    compile_log = work / f"{args.corner}.compile.log"
    compile_command = [iverilog, "-g2012", "-gspecify", "-s", "switch_simulation_tb", "-I", str(work),
                       f"-DSWITCH_SDF=\"{sdf}\"", "-o", str(binary),
                       str(SCRIPTS / "switch_simulation_tb.sv"), str(work / "cells.v"),
                       str(SCRIPTS / "switch_simulation_sram.v"), *map(str, targets)]
    with compile_log.open("w") as out:
        out.write(" ".join(compile_command) + "\n")
        out.flush()
        try:
            built = subprocess.run(compile_command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"iverilog ran past {timeout} s, see {compile_log}")
    if built.returncode != 0:
        raise CannotRun(f"iverilog failed, see {compile_log}")

    # One simulation for each group of parts, side by side
    groups = part_groups(args.parts, args.processes)
    start = time.monotonic()
    runs = []
    for index, group in enumerate(groups):
        log = work / (f"{args.corner}.sim.log" if index == 0 else f"{args.corner}.sim.{index}.log")
        command = [vvp, "-n", str(binary), f"+part={','.join(group)}"]
        out = log.open("w")
        out.write(" ".join(command) + "\n")
        out.flush()
        runs.append((group, log, out, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=work)))
    try:
        for _, log, _, process in runs:
            try:
                process.wait(timeout=max(1.0, timeout - (time.monotonic() - start)))
            except subprocess.TimeoutExpired:
                raise CannotRun(f"simulation ran past {timeout} s, see {log}")
    finally:
        for _, _, out, process in runs:
            if process.poll() is None:
                process.kill()
                process.wait()
            out.close()
    results = []
    for group, log, _, process in runs:
        if process.returncode != 0:
            raise CannotRun(f"vvp exited with {process.returncode}, see {log}")
        results.append((group, log.read_text(), log))
    return results, counts, expected


def part_groups(parts, processes):
    """Parts shared out between at most processes simulations, heaviest
    first onto the lightest group, each group in the bench's order."""
    groups = [[] for _ in range(max(1, min(processes, len(parts))))]
    loads = [0] * len(groups)
    for part in sorted(parts, key=lambda name: -PART_WEIGHTS[name]):
        index = loads.index(min(loads))
        groups[index].append(part)
        loads[index] += PART_WEIGHTS[part]
    return [[part for part in PARTS if part in group] for group in groups]


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def nanoseconds(text):
    """A bench figure, or None where the bench saw no such pulse or edge."""
    if text == "none":
        return None
    value = float(text)
    return None if value >= 1.0e8 else value


def judge_scenarios(output):
    """Checks each scenario's outcome and pulses, and prints its table."""
    misses = []
    worst = None
    lines = {match.group(1): match for match in re.finditer(
        r"^SWITCH SCENARIO (\S+) expect=(\S+) target=(\S) request_ns=\S+ error=(\d) moved=(\d+) edges=(\d+) "
        r"completion_ns=(\S+) last_root=(\S+) status=0x([0-9a-fA-FxXzZ]+) side=(-?\d+)$", output, re.M)}
    writes = {(scenario, label): int(error) for scenario, label, error in re.findall(
        r"^SWITCH WRITE (\S+) (\S+) error=(\d)$", output, re.M)}
    resets = {scenario: (side_a, side_b) for scenario, side_a, side_b in re.findall(
        r"^SWITCH RESET (\S+) rst_n released at \S+ ns side_a=(\S+) side_b=(\S+)$", output, re.M)}
    readies = dict(re.findall(r"^SWITCH READY (\S+) status=0x([0-9a-fA-FxXzZ]+) after_ns=\S+$", output, re.M))
    pulses = {}
    for match in re.finditer(r"^SWITCH SCENARIO_ROOT (\S+) root=(\d+) min_high_ns=(\S+) min_low_ns=(\S+) "
                             r"input_min_high_ns=(\S+) input_min_low_ns=(\S+)$", output, re.M):
        pulses.setdefault(match.group(1), {})[int(match.group(2))] = [nanoseconds(value) for value in match.groups()[2:]]

    def status_of(text):
        return None if re.search(r"[xXzZ]", text) else int(text, 16)

    for name, outcome, section, expected_writes, after_reset in SCENARIOS:
        found = []
        line = lines.get(name)
        if outcome != "return" and not line:
            misses.append(f"{name}: no outcome reported")
            continue
        for label, error in expected_writes.items():
            if (name, label) not in writes:
                misses.append(f"{name}: {label} write not reported")
            elif writes[(name, label)] != error:
                found.append(f"{label} write {'refused' if writes[(name, label)] else 'accepted'}")

        # Outcome of the switch request
        result = "returned to A"
        completion = None
        if line:
            if line.group(2) != outcome:
                misses.append(f"{name}: the bench expects {line.group(2)}, the script {outcome}")
            error, moved, edges = int(line.group(4)), int(line.group(5)), int(line.group(6))
            completion = nanoseconds(line.group(7))
            status = status_of(line.group(9))
            target = RATE_B if line.group(3) == "B" else RATE_A
            old = RATE_A if target == RATE_B else RATE_B
            switched = edges == 9 and completion is not None
            unmoved = moved == 0 and edges == 0
            if switched:
                result = f"switched in {completion:.2f} ns" + (", PSLVERR" if error else "")
                worst = completion if worst is None else max(worst, completion)
            elif unmoved:
                result = "no switch" + (", PSLVERR" if error else ", no error")
            else:
                result = f"{moved} roots moved, {edges} ran the new clock"
            if switched:
                if outcome == "refused" or error and outcome != "lost":
                    found.append(f"{result}, expected {'a refusal' if outcome == 'refused' else 'no error'}")
                if completion > COMPLETION_LIMIT_NS:
                    found.append(f"completion {completion:.3f} ns over {COMPLETION_LIMIT_NS:.1f} ns")
                if status is None or status & (target | old | SWITCHING | HOLD) != target | HOLD:
                    found.append(f"STATUS 0x{line.group(9)} after the switch")
            elif unmoved:
                if outcome == "complete" or not error and outcome != "lost":
                    found.append(f"{result}, expected {'a complete switch' if outcome == 'complete' else 'PSLVERR'}")
                if status is None or status & (target | old | SWITCHING) != old:
                    found.append(f"STATUS 0x{line.group(9)} after no switch")
            else:
                found.append(result)

        # Every root on rate A at the release of rst_n, and the rate domain
        # out of reset with the hold set
        if "sides" in after_reset:
            if name not in resets:
                misses.append(f"{name}: no rst_n release reported")
            elif resets[name] != ("1" * 9, "0" * 9):
                off = [ROOT_NAMES[8 - index] for index, (a, b) in enumerate(zip(*resets[name])) if (a, b) != ("1", "0")]
                found.append(f"{', '.join(off)} not on rate A at the release of rst_n")
        if "ready" in after_reset:
            status = status_of(readies.get(name, "x"))
            if name not in readies:
                misses.append(f"{name}: rate domain never reported out of reset")
            elif status is None or status & (RATE_A | RATE_B | SWITCHING | RATE_RESET | HOLD) != RATE_A | HOLD:
                found.append(f"STATUS 0x{readies[name]} after rst_n")

        # Pulses at each root gate's output and input
        table = pulses.get(name, {})
        if sorted(table) != list(range(9)):
            misses.append(f"{name}: {len(table)} of 9 roots reported")
        print(f"  {name} (interface {section}, {outcome}): {result}")
        for k in sorted(table):
            high, low, input_high, input_low = table[k]
            print(f"    root {ROOT_NAMES[k]:11s} shortest high {fmt_ps(high)}  low {fmt_ps(low)}   gate input "
                  f"high {fmt_ps(input_high)}  low {fmt_ps(input_low)}")
            for level, value in (("high", high), ("low", low), ("gate input high", input_high),
                                 ("gate input low", input_low)):
                if value is not None and value < PULSE_LIMIT_NS:
                    found.append(f"root {ROOT_NAMES[k]} {level} pulse {value * 1000:.1f} ps")
        misses += [f"{name}: {text}" for text in found]
    return misses, worst


def fmt_ps(value):
    return "      -" if value is None else f"{value * 1000:7.1f}"


ROOT_LINE = re.compile(r"^SWITCH ROOT (\d+) rises=(\d+) min_high_ns=(\S+) at (\S+) min_low_ns=(\S+) at (\S+) "
                       r"gate_rise_ns=(\S+) unknowns=(\d+) input_min_high_ns=(\S+) input_min_low_ns=(\S+)$", re.M)


def root_figures(runs):
    """Each root's figures over every simulation: edges and unknowns added
    up, the shortest pulses with their times, and the gate's rise."""
    figures = {}
    for _, output, log in runs:
        lines = {int(match.group(1)): match for match in ROOT_LINE.finditer(output)}
        if sorted(lines) != list(range(9)):
            raise CannotRun(f"the bench reported {len(lines)} of 9 roots, see {log}")
        for k, match in lines.items():
            new = {"rises": int(match.group(2)), "high": (float(match.group(3)), match.group(4)),
                   "low": (float(match.group(5)), match.group(6)), "gate_rise": float(match.group(7)),
                   "unknowns": int(match.group(8)), "input_high": float(match.group(9)),
                   "input_low": float(match.group(10))}
            old = figures.get(k)
            if old is None:
                figures[k] = new
                continue
            old["rises"] += new["rises"]
            old["unknowns"] += new["unknowns"]
            for key in ("high", "low"):
                old[key] = min(old[key], new[key], key=lambda pair: pair[0])
            for key in ("input_high", "input_low"):
                old[key] = min(old[key], new[key])
            if old["gate_rise"] <= 0:
                old["gate_rise"] = new["gate_rise"]
    return figures


def judge(corner, parts, runs, counts, expected):
    misses = []
    label = run_label(corner, parts)
    output = "\n".join(text for _, text, _ in runs)

    # Annotation, the same in every simulation
    sdf_errors = re.findall(r"^SDF ERROR.*$", runs[0][1], re.M)
    annotated = counts["iopaths"] - len(sdf_errors)
    print(f"  SDF: {counts['cells']} cells, {counts['iopaths']} arcs ({counts['conditional']} conditional "
          f"arcs merged), {counts['wires_folded']} of {counts['wires']} wire delays folded into arcs, "
          f"{counts['cells_left_out']} macros on their own model, {counts['tied']} arcs from tied inputs left "
          f"out; {len(sdf_errors)} arcs not applied")
    if sdf_errors:
        misses.append(f"{len(sdf_errors)} SDF arcs not applied, first: {sdf_errors[0]}")
    if annotated <= 0:
        misses.append("the SDF applied to no cell")

    for group, text, log in runs:
        if not re.search(r"^SWITCH END", text, re.M):
            raise CannotRun(f"the bench did not finish {', '.join(group)}, see {log}")

    # Roots
    figures = root_figures(runs)
    worst_high = worst_low = None
    for k in range(9):
        root = figures[k]
        rises, (high, high_at), (low, low_at) = root["rises"], root["high"], root["low"]
        gate_rise = root["gate_rise"]
        rise_expected = expected.get(k, (None, None))[0]
        print(f"  root {ROOT_NAMES[k]:11s} rising edges {rises:5d}  shortest high {high * 1000:7.1f} ps "
              f"at {float(high_at):9.3f} ns  shortest low {low * 1000:7.1f} ps at "
              f"{float(low_at):9.3f} ns  gate rise {gate_rise * 1000:6.1f} ps (SDF "
              f"{'none' if rise_expected is None else f'{rise_expected * 1000:.1f}'} ps)")
        if rises < 2:
            misses.append(f"root {ROOT_NAMES[k]} never ran")
            continue
        if high < PULSE_LIMIT_NS:
            misses.append(f"root {ROOT_NAMES[k]} high pulse {high * 1000:.1f} ps at {high_at} ns")
        if low < PULSE_LIMIT_NS:
            misses.append(f"root {ROOT_NAMES[k]} low pulse {low * 1000:.1f} ps at {low_at} ns")
        for level in ("high", "low"):
            value = root[f"input_{level}"]
            if value < PULSE_LIMIT_NS:
                misses.append(f"root {ROOT_NAMES[k]} gate input {level} pulse {value * 1000:.1f} ps")
        if root["unknowns"]:
            misses.append(f"root {ROOT_NAMES[k]} clock unknown {root['unknowns']} times after reset")
        if rise_expected is None:
            misses.append(f"root {ROOT_NAMES[k]} gate has no CLK to GCLK arc in the SDF")
        elif gate_rise <= 0 or abs(gate_rise - rise_expected) > ANNOTATION_TOLERANCE_NS:
            misses.append(f"root {ROOT_NAMES[k]} gate rises {gate_rise * 1000:.1f} ps after its clock, "
                          f"the SDF gives {rise_expected * 1000:.1f} ps")
        worst_high = high if worst_high is None else min(worst_high, high)
        worst_low = low if worst_low is None else min(worst_low, low)

    for line in re.findall(r"^SWITCH UNKNOWN (.*)$", output, re.M):
        misses.append(f"unknown after reset: {line}")
    for line in re.findall(r"^SWITCH APB_ERROR (.*)$", output, re.M):
        misses.append(f"APB error: {line}")
    if re.search(r"^SWITCH TIMEOUT simulation", output, re.M):
        misses.append("the bench ran into its time limit")

    summary = []
    if "switch" in parts:
        summary.append(judge_traffic(output, misses))
    if "phases" in parts:
        scenario_misses, worst_completion = judge_scenarios(output)
        misses += scenario_misses
        summary.append(f"{len(SCENARIOS)} phase scenarios, slowest "
                       f"{'none' if worst_completion is None else f'{worst_completion:.2f} ns'}")
    sweeps = [part for part in parts if part in SWEEPS]
    if sweeps:
        sweep_misses, sweep_summary = judge_sweeps(output, sweeps)
        misses += sweep_misses
        summary.append(sweep_summary)

    summary = ", ".join(summary + [
        f"shortest high {'none' if worst_high is None else f'{worst_high * 1000:.1f} ps'}, shortest low "
        f"{'none' if worst_low is None else f'{worst_low * 1000:.1f} ps'} (limit {PULSE_LIMIT_NS * 1000:.0f} ps), "
        f"{annotated} SDF arcs applied"])
    if misses:
        print(f"FAIL {label}: {summary}")
        for miss in misses:
            print(f"  miss: {miss}")
        return False
    print(f"PASS {label}: {summary}")
    return True


def run_label(corner, parts):
    if list(parts) == list(PARTS):
        return f"switch_simulation {corner}"
    return f"switch_simulation {corner} ({', '.join(parts)} only)"


def judge_traffic(output, misses):
    """The switch A to B and back under traffic."""

    # Traffic before each switch
    traffic = re.findall(r"^SWITCH TRAFFIC (\S+) rows=(\d+)", output, re.M)
    for phase, rows in traffic:
        print(f"  traffic {phase}: {rows} valid output rows")
        if int(rows) == 0:
            misses.append(f"no valid output row in {phase}")
    if len(traffic) != 3:
        misses.append(f"{len(traffic)} of 3 traffic phases ran")

    # Switches
    completions = {}
    for name in SWITCHES:
        done = re.search(rf"^SWITCH DONE {name} request_ns=(\S+) completion_ns=(\S+) last_root=(\S+) "
                         rf"status_ns=(\S+)$", output, re.M)
        edges = dict(re.findall(rf"^SWITCH EDGE {name} root=(\d+) first_new_edge_ns=(\S+)$", output, re.M))
        if re.search(rf"^SWITCH TIMEOUT {name}", output, re.M) or not done:
            misses.append(f"{name} never completed")
            continue
        late = [ROOT_NAMES[int(k)] for k, value in edges.items() if value == "none"]
        if len(edges) != 9 or late:
            misses.append(f"{name}: no new clock edge at {', '.join(late) or 'some roots'}")
            continue
        completion = float(done.group(2))
        completions[name] = completion
        print(f"  {name}: request at {float(done.group(1)):.3f} ns, last root "
              f"{ROOT_NAMES[int(done.group(3))]} runs the new clock after {completion:.3f} ns, "
              f"STATUS shows it after {float(done.group(4)):.1f} ns")
        if completion > COMPLETION_LIMIT_NS:
            misses.append(f"{name} took {completion:.3f} ns, over {COMPLETION_LIMIT_NS:.1f} ns")

    return (f"completion {', '.join(f'{name} {value:.2f} ns' for name, value in completions.items()) or 'none'}"
            f" (limit {COMPLETION_LIMIT_NS:.1f} ns)")


# -----------------------------------------------------------------------------
# Reset sweeps
# -----------------------------------------------------------------------------

def fields_of(text):
    return dict(re.findall(r"(\w+)=(\S+)", text))


def status_value(text):
    digits = text[2:] if text.startswith("0x") else text
    return None if re.search(r"[xXzZ]", digits) else int(digits, 16)


def offset_ranges(offsets):
    """Offsets in ps as runs, such as -43 to -38 ps, 12 ps."""
    offsets = sorted(offsets)
    runs = []
    for offset in offsets:
        if runs and offset == runs[-1][1] + 1:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join(f"{first:+d} ps" if first == last else f"{first:+d} to {last:+d} ps" for first, last in runs)


def rst_n_step(fields):
    """Outcome and faults of one rst_n step."""
    faults = []
    if fields["access"] == "hang":
        faults.append("swept STEP read hung (pready low for 20 cycles)")
        outcome = "hung"
    else:
        outcome = f"PSLVERR in cycle {fields['cycles']}" if fields["error"] == "1" else "no error"
        if fields["error"] != "1":
            faults.append("swept STEP read completed without PSLVERR")
        elif fields["cycles"] == "1" and int(fields["data"], 16) != 0:
            faults.append("swept STEP read refused at once with read data other than 0")
    status = status_value(fields["status"])
    if fields["ready"] != "1":
        faults.append("rate domain not out of reset 400 ns after rst_n")
    elif status is None or status & (RATE_A | RATE_B | SWITCHING | RATE_RESET | HOLD) != RATE_A | HOLD:
        faults.append(f"STATUS {fields['status']} after rst_n")
    if fields["next"] == "hang":
        faults.append("next access, a LANE_EN write, hung")
    elif fields["next_error"] != "0":
        faults.append("next access, a LANE_EN write, ended with PSLVERR")
    return outcome, faults


def presetn_step(fields):
    """Outcome and faults of one presetn step."""
    faults = []
    target = RATE_B if fields["target"] == "B" else RATE_A
    old = RATE_A if target == RATE_B else RATE_B
    status = status_value(fields["status"])
    moved, left, side = int(fields["moved"]), int(fields["left"]), int(fields["side"])
    if fields["clear"] == "hang":
        faults.append("RATE write clearing the hold before the step hung")
    elif fields["clear_error"] != "0":
        faults.append("RATE write clearing the hold before the step ended with PSLVERR")
    if fields["next"] == "hang":
        faults.append("first access after presetn, a STATUS read, hung")
    elif fields["next_error"] != "0":
        faults.append("a STATUS read after presetn ended with PSLVERR")
    if status is None:
        return "unknown", faults + [f"STATUS {fields['status']} after presetn"]
    if status & SWITCHING:
        return "stuck", faults + [f"STATUS.SWITCHING still 1 400 ns after presetn, {moved} of 9 roots moved"]
    if side == (target == RATE_B) and moved == 9:
        outcome = "switched"
        if status & (target | old) != target:
            faults.append(f"STATUS {fields['status']} after the switch")
    elif side == (old == RATE_B) and left == 0:
        outcome = "no switch"
        if status & (target | old) != old:
            faults.append(f"STATUS {fields['status']} with no switch")
    else:
        outcome = "partial"
        faults.append(f"{moved} of 9 roots moved to the new side, {left} left their side")
    return outcome, faults


def judge_sweeps(output, sweeps):
    """Checks every step of each sweep, that each ran whole, and that its
    outcome changed somewhere across the edge."""
    misses = []
    summaries = []
    steps = {}
    for match in re.finditer(r"^SWITCH SWEEP_STEP (\S+) offset_ps=(\S+) (.*)$", output, re.M):
        steps.setdefault(match.group(1), []).append((match.group(2), fields_of(match.group(3))))
    references = {match.group(1): fields_of(match.group(2))
                  for match in re.finditer(r"^SWITCH SWEEP_REFERENCE (\S+) (.*)$", output, re.M)}
    flops = {}
    for match in re.finditer(r"^SWITCH SWEEP_FLOP (\S+) (.*)$", output, re.M):
        flops.setdefault(match.group(1), []).append(fields_of(match.group(2)))
    ends = {name: int(count) for name, count in re.findall(r"^SWITCH SWEEP_END (\S+) steps=(\d+)", output, re.M)}
    aborts = dict(re.findall(r"^SWITCH SWEEP_ABORT (\S+) (.*)$", output, re.M))

    for name in sweeps:
        found = []
        records = steps.get(name, [])
        reference = references.get(name)
        if name in aborts:
            found.append(f"stopped: {aborts[name]}")
        if not reference:
            misses.append(f"{name}: no reference measured, no step swept")
            continue
        first, last = int(reference["first_ps"]), int(reference["last_ps"])
        expected = list(range(first, last + 1))
        offsets = [int(label) for label, _ in records if re.fullmatch(r"-?\d+", label)]
        print(f"  {name}: {SWEEPS[name]}, reference {float(reference['reference_ps']):.1f} ps from "
              f"{reference['flops']} flops with critical points from {float(reference['earliest_ps']):.1f} to "
              f"{float(reference['latest_ps']):.1f} ps, offsets {first:+d} to {last:+d} ps")
        for flop in flops.get(name, []):
            print(f"    flop {flop['name']:48s} reset to D {float(flop['reset_to_data_ps']):7.1f} ps  clock "
                  f"{float(flop['clock_ps']):7.1f} ps  critical point {float(flop['critical_ps']):7.1f} ps")
        if first > -SWEEP_SPAN_PS or last < SWEEP_SPAN_PS:
            found.append(f"offsets {first:+d} to {last:+d} ps, less than {SWEEP_SPAN_PS} ps either side")
        if sorted(offsets) != expected or ends.get(name) != len(expected):
            found.append(f"{len(set(offsets) & set(expected))} of {len(expected)} steps ran")
        if not any(label == "calibration" for label, _ in records):
            found.append("no calibration step reported")

        # Each step, faults grouped by their text
        judge_step = presetn_step if name == "sweep_presetn" else rst_n_step
        outcomes = {}
        faults = {}
        for label, fields in records:
            try:
                outcome, step_faults = judge_step(fields)
            except (KeyError, ValueError):
                found.append(f"unread step line at offset {label}")
                continue
            if label == "calibration":
                found += [f"calibration step: {fault}" for fault in step_faults]
                continue
            if not re.fullmatch(r"-?\d+", label):
                found.append(f"step at offset {label} reported")
                continue
            outcomes.setdefault(outcome, []).append(int(label))
            for fault in step_faults:
                faults.setdefault(fault, []).append(int(label))
        for outcome, where in sorted(outcomes.items(), key=lambda item: min(item[1])):
            print(f"    {outcome}: {len(where)} steps, {offset_ranges(where)}")
        found += [f"{fault} at {offset_ranges(where)}" for fault, where in faults.items()]
        if offsets and len(outcomes) < 2:
            found.append(f"every step ended alike ({next(iter(outcomes))}), so the sweep did not cross the edge")

        failed = {offset for where in faults.values() for offset in where}
        summaries.append(f"{name} {len(set(offsets))} steps, {len(failed)} failed")
        misses += [f"{name}: {text}" for text in found]
    return misses, f"reset sweeps {'; '.join(summaries)}"


def parts_list(text):
    parts = list(PARTS) if text == "all" else [part for part in text.split(",") if part]
    unknown = [part for part in parts if part not in PARTS]
    if unknown or not parts:
        raise argparse.ArgumentTypeError(f"parts are all or a list of {', '.join(PARTS)}")
    return [part for part in PARTS if part in parts]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", required=True, help="final netlist of skeq")
    parser.add_argument("--lane-netlist", required=True, help="final netlist of skeq_lane")
    parser.add_argument("--top-spef", help="parasitics of skeq at the corner")
    parser.add_argument("--lane-spef", help="parasitics of skeq_lane at the corner")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_SELECT))
    parser.add_argument("--sdf", help="an SDF of OpenSTA's to use instead of writing one")
    parser.add_argument("--work", type=Path, help="work folder, default build/own/switch_simulation/CORNER")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool")
    parser.add_argument("--keep-sdf", action="store_true", help="keep OpenSTA's SDF beside the rewritten one")
    parser.add_argument("--part", dest="parts", type=parts_list, default=list(PARTS),
                        help=f"all (default) or a comma-separated list of {', '.join(PARTS)}")
    parser.add_argument("--processes", type=int, default=1, help="simulations side by side, default 1")
    args = parser.parse_args()

    label = run_label(args.corner, args.parts)
    work = (args.work or ROOT / "build" / "own" / "switch_simulation" / args.corner).resolve()
    try:
        if not args.sdf and not (args.top_spef and args.lane_spef):
            raise CannotRun("give --top-spef and --lane-spef, or --sdf")
        work.mkdir(parents=True, exist_ok=True)
        runs, counts, expected = simulate(args, work, args.timeout)
        passed = judge(args.corner, args.parts, runs, counts, expected)
    except (CannotRun, OSError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
