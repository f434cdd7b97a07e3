#!/usr/bin/env python3
# =============================================================================
# bench_order3.py : lane bench with cubic Farrow units
# =============================================================================
"""Runs the lane testbench with FARROW_ORDER = 3 in Icarus.

The lane's default order is 2, and the sign-off bench sets no parameter, so
this run is the one that elaborates the cubic branch. The cases come from
the reference model at order 3 and are written into the work folder.
Exit status 1 means that a run failed, 2 that the bench could not run.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import four_state  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "skeq_lane.json"
ORDER = 3

# The bench sets no parameter of the lane, so a second top module sets it.
OVERRIDE = f"""// Written by scripts/bench_order3.py
module skeq_lane_order3;
  defparam skeq_lane_tb.dut.FARROW_ORDER = {ORDER};
endmodule
"""


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Sources and cases
# -----------------------------------------------------------------------------

def sources(replacements):
    design = json.loads(DESIGN.read_text())
    files = [Path(name) for name in four_state.rtl_files("skeq_lane")]
    for replacement in replacements:
        matches = [i for i, path in enumerate(files) if path.name == replacement.name]
        if len(matches) != 1:
            raise CannotRun(f"{replacement.name} is not one of the lane's RTL files")
        files[matches[0]] = replacement
    bench = [ROOT / name for name in design["bench"]["files"]]
    return files, bench, design


def write_cases(work):
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--order", str(ORDER),
               "--out", str(work / "cases"), "lane_random"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"gen_cases.py failed: {result.stderr.strip()}")
    print(result.stdout.strip())


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------

def build(work, rtl, bench, timeout):
    override = work / "skeq_lane_order3.sv"
    override.write_text(OVERRIDE)
    cells = four_state.cell_models([str(path) for path in rtl], work, four_state.platform())
    command = ["iverilog", "-g2012", f"-DSKEQ_FARROW_ORDER={ORDER}", "-s", "skeq_lane_tb",
               "-s", "skeq_lane_order3", "-o", str(work / "lane.vvp"),
               *[str(path) for path in rtl + bench], str(override), str(cells)]
    log = work / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("iverilog is not installed")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"iverilog failed, see {log}")


def judge(output, returncode):
    """Verdict of one run, by the sign-off bench rule, and the run's order."""
    lines = [line for line in output.splitlines() if line.strip()]
    header = re.search(r"^run \S+, case \S+, order (\d+),", output, re.M)
    if returncode != 0:
        return f"simulator exited with {returncode}"
    if not header or int(header.group(1)) != ORDER:
        return f"the bench did not report order {ORDER}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return next(line for line in lines if line.startswith("BENCH FAIL"))
    if re.search(r"^(ERROR|VVP ERROR)|\$error", output, re.M):
        return "an error line was printed"
    if "BENCH PASS" not in [line.strip() for line in lines[-2:]]:
        return "no BENCH PASS at the end"
    return None


def run_all(work, design, timeout):
    period = design["clocks"][0]["period_ns"]
    failed = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        name = plusargs.replace("+", "").replace(" ", ",")
        command = ["vvp", "-n", str(work / "lane.vvp"), *plusargs.split(),
                   f"+case_root={work / 'cases'}", f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout,
                                    cwd=ROOT)
        except FileNotFoundError:
            raise CannotRun("vvp is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"run {name} ran past {timeout} s")
        output = result.stdout + result.stderr
        (work / f"run{index}.log").write_text(" ".join(command) + "\n" + output)
        problem = judge(output, result.returncode)
        rows = re.search(r"^(\d+) valid rows checked", output, re.M)
        checked = rows.group(1) if rows else "no"
        if problem:
            failed += 1
            print(f"FAIL run {name}: {problem}, {checked} rows checked, see {work}/run{index}.log")
        else:
            print(f"PASS run {name}: {checked} rows checked")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "bench_order3")
    parser.add_argument("--rtl", type=Path, action="append", default=[],
                        help="a file that replaces the lane RTL file of the same name")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    work = args.work.resolve()
    try:
        work.mkdir(parents=True, exist_ok=True)
        rtl, bench, design = sources([path.resolve() for path in args.rtl])
        for path in rtl + bench:
            if not path.is_file():
                raise CannotRun(f"{path} not found")
        write_cases(work)
        build(work, rtl, bench, args.timeout)
        failed = run_all(work, design, args.timeout)
    except (CannotRun, four_state.CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL bench_order3: cannot run: {error}")
        sys.exit(2)
    runs = len(design["bench"]["plusargs"])
    if failed:
        print(f"FAIL bench_order3: {failed} of {runs} runs failed at FARROW_ORDER {ORDER}")
        sys.exit(1)
    print(f"PASS bench_order3: {runs} runs at FARROW_ORDER {ORDER}")


if __name__ == "__main__":
    main()
