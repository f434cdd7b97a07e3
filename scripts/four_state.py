#!/usr/bin/env python3
# =============================================================================
# four_state.py : Icarus run for unknown control outputs after reset
# =============================================================================
"""Four-state simulation of skeq or skeq_lane through its resets.

The RTL comes from the level's design description, or netlists are given.
Kit cells are simulated with the ASAP7 platform's Verilog models, which exist
for RVT only. Each run writes copies renamed to the LVT and SLVT masters into
its work folder, and the kit's SRAM model is read in place.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {
    "skeq":      {"design": "design.json",           "bench": "four_state_skeq_tb", "phases": 3},
    "skeq_lane": {"design": "designs/skeq_lane.json", "bench": "four_state_lane_tb", "phases": 2},
}
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")


class CannotRun(Exception):
    pass


def platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7" / "verilog"
    if not (path / "stdcell").is_dir():
        raise CannotRun(f"no ASAP7 cell models in {path}/stdcell")
    return path


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def rtl_files(level, design_file=None):
    design = json.loads((ROOT / (design_file or LEVELS[level]["design"])).read_text())
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise CannotRun(f"no file matches {pattern}")
        files += found
    return files


def cell_models(sources, work, models):
    """Kit models under the names the sources use, in one file."""
    text = "".join(Path(name).read_text() for name in sources)
    flavours = {match.group(2) for match in KIT_CELL.finditer(text)}
    kit = sorted((models / "stdcell").glob("asap7sc7p5t_*.v")) + [models / "stdcell" / "empty.v"]
    target = work / "cells.v"
    with target.open("w") as out:
        out.write("// Written by scripts/four_state.py from the ASAP7 platform's RVT models\n")
        for flavour in sorted(flavours | {"R"}):
            for path in kit:
                out.write(path.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                out.write("\n")
    return target


def sram_model(work, models):
    """The kit's SRAM model without its timing block, which Icarus can't parse."""
    text = (models / "fakeram_256x64.v").read_text()
    text, count = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    if count != 1:
        raise CannotRun("fakeram_256x64.v has no single specify block to leave out")
    target = work / "fakeram_256x64.v"
    target.write_text("// Written by scripts/four_state.py from the ASAP7 platform's model\n" + text)
    return target


def lane_instances(level, netlists):
    """Hierarchical names of the eight lane copies inside the top."""
    if level != "skeq":
        return []
    if not netlists:
        return [f"u_lane[{p}]" for p in range(8)]
    names = []
    for path in netlists:
        names += re.findall(r"^\s*skeq_lane\s+(\\\S+\s|\w+)\s*\(", Path(path).read_text(), re.M)
    names = [name.strip() for name in names]
    if len(names) != 8:
        raise CannotRun(f"found {len(names)} skeq_lane instances in the netlists, not 8")

    def index(name):
        match = re.search(r"(\d+)\D*$", name)
        return int(match.group(1)) if match else -1
    names.sort(key=index)
    return [name + " " if name.startswith("\\") else name for name in names]


def write_probes(work, lanes):
    lines = []
    for p, name in enumerate(lanes):
        lines.append(f"assign lane_out_valid[{p}] = dut.{name}.out_valid;")
        lines.append(f"assign lane_rate_ack[{2 * p + 1}:{2 * p}] = dut.{name}.rate_ack;")
    (work / "four_state_probes.svh").write_text(
        "// Written by scripts/four_state.py\n" + "\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def run(level, netlists, work, timeout, design_file=None):
    models = platform()
    work.mkdir(parents=True, exist_ok=True)
    bench = LEVELS[level]["bench"]
    bench_file = ROOT / "scripts" / f"{bench}.sv"

    for path in netlists:
        if not Path(path).is_file():
            raise CannotRun(f"{path} not found")
    design = [str(Path(p).resolve()) for p in netlists] or rtl_files(level, design_file)
    if level == "skeq":
        design.append(str(sram_model(work, models)))
    cells = cell_models(design, work, models)
    write_probes(work, lane_instances(level, netlists))

    compile_command = ["iverilog", "-g2012", "-s", bench, "-I", str(work),
                       "-o", str(work / "sim.vvp"), str(bench_file), *design, str(cells)]
    log = work / "four_state.log"
    with log.open("w") as out:
        out.write(" ".join(compile_command) + "\n")
        out.flush()
        try:
            built = subprocess.run(compile_command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CannotRun("iverilog is not installed")
        if built.returncode != 0:
            raise CannotRun(f"iverilog failed, see {log}")
        try:
            simulated = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True,
                                       text=True, timeout=timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation ran past {timeout} s")
        out.write(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0:
        raise CannotRun(f"vvp exited with {simulated.returncode}, see {log}")
    return simulated.stdout


def judge(level, output, expected_phases, kind):
    done = re.search(r"^FOURSTATE DONE samples=(\d+) misses=(\d+)", output, re.M)
    phases = re.findall(r"^FOURSTATE PHASE (\S+)", output, re.M)
    missed = re.findall(r"^FOURSTATE MISS (.*)$", output, re.M)
    if not done or len(phases) != expected_phases or int(done.group(1)) == 0:
        raise CannotRun(f"the bench did not finish its {expected_phases} reset phases")
    samples, misses = int(done.group(1)), int(done.group(2))
    if misses:
        print(f"FAIL four_state {level} ({kind}): {misses} misses in {samples} samples, "
              f"{len(missed)} signals and phases: {missed[0]}")
        for line in missed[1:]:
            print(f"  {line}")
        return False
    print(f"PASS four_state {level} ({kind}): no unknown control output after "
          f"{', '.join(phases)} resets, {samples} samples")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist; for skeq give the top's and the lane's")
    parser.add_argument("--design", help="design description of the RTL, default the level's own")
    parser.add_argument("--work", type=Path, help="work folder, default build/own/four_state/LEVEL_KIND")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    kind = "netlist" if args.netlist else "rtl"
    work = (args.work or ROOT / "build" / "own" / "four_state" / f"{args.level}_{kind}").resolve()
    try:
        output = run(args.level, args.netlist, work, args.timeout, args.design)
        passed = judge(args.level, output, LEVELS[args.level]["phases"], kind)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL four_state {args.level} ({kind}): cannot run: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
