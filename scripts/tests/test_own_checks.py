# =============================================================================
# test_own_checks.py : each own check fails on its bad input
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lef"


def run(command, env=None, timeout=900):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, **(env or {})})
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, verdicts, result.stdout + result.stderr


def python(script, *args):
    return run([sys.executable, f"scripts/{script}", *map(str, args)])


def openroad_python(script, *args):
    return run(["openroad", "-no_splash", "-threads", "2", "-python", f"scripts/{script}", *map(str, args)])


def sta(script, **env):
    return run(["sta", "-no_splash", "-exit", f"scripts/{script}"], env=env)


def failed(result, phrase):
    code, verdicts, output = result
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL"), output
    assert phrase in verdicts[-1], verdicts


def passed(result):
    code, verdicts, output = result
    assert code == 0, output
    assert verdicts and all(line.startswith("PASS") for line in verdicts), output


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def test_cases_match_their_generator():
    passed(python("tests/own_cases.py", "--check"))


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

def test_vt_share_fails_over_a_quarter():
    failed(python("vt_share.py", CASES / "own_vt_share" / "slvt_30pct.v"), "(30.00%)")


def test_vt_share_passes_under_a_quarter():
    passed(python("vt_share.py", CASES / "own_vt_share" / "slvt_20pct.v"))


def test_vt_share_fails_without_its_netlist(tmp_path):
    failed(python("vt_share.py", tmp_path / "missing.v"), "cannot measure")


def test_vt_share_fails_on_an_unparsed_statement(tmp_path):
    netlist = tmp_path / "odd.v"
    netlist.write_text("module skeq_lane (a);\n  input a;\n  always @(a) begin end;\nendmodule\n")
    failed(python("vt_share.py", netlist), "unparsed statement")


# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------

def test_four_state_fails_on_an_unknown_out_valid(tmp_path):
    failed(python("four_state.py", "skeq_lane", "--netlist", CASES / "own_lane_stand_in" / "skeq_lane.v",
                  "--work", tmp_path), "out_valid unknown")


def test_four_state_fails_without_its_netlist(tmp_path):
    failed(python("four_state.py", "skeq_lane", "--netlist", tmp_path / "missing.v", "--work", tmp_path),
           "cannot run")


# -----------------------------------------------------------------------------
# Partition geometry
# -----------------------------------------------------------------------------

def geometry(case):
    lefs = [LEF / "asap7_tech_1x_201209.lef", LEF / "asap7sc7p5t_28_L_1x_220121a.lef",
            LEF / "fakeram_256x64.lef", CASES / "own_geometry" / "skeq_lane.lef"]
    arguments = [CASES / "own_geometry" / case]
    for lef in lefs:
        arguments += ["--lef", lef]
    return openroad_python("partition_geometry.py", *arguments)


def test_geometry_passes_on_the_floorplan():
    passed(geometry("top_floorplan.def"))


def test_geometry_fails_on_a_wide_channel():
    failed(geometry("top_wide_channel.def"), "widest 12.00 um (u_lane[1] to u_lane[2])")


def test_geometry_fails_on_a_sparse_lane():
    failed(geometry("lane_sparse.def"), "core utilization 10.00%")


def test_geometry_fails_without_its_database(tmp_path):
    failed(openroad_python("partition_geometry.py", tmp_path / "missing.odb"), "cannot measure")


# -----------------------------------------------------------------------------
# Clock tree and flat timing
# -----------------------------------------------------------------------------

def lane_case(case, mode):
    return {"TIMING_MODE": mode, "TIMING_CORNER": "SS", "TIMING_TOP": "skeq_lane",
            "TIMING_NETLISTS": str(CASES / case / "skeq_lane.v"),
            "TIMING_SPEF": str(CASES / case / "skeq_lane.spef")}


def test_clock_tree_fails_on_a_late_register():
    failed(sta("clock_tree.tcl", **lane_case("own_lane_stand_in", "rate_a")), "1 of 2 items missed, worst skew within a partition")


def test_clock_tree_fails_without_parasitics():
    failed(sta("clock_tree.tcl", **{**lane_case("own_lane_stand_in", "rate_a"), "TIMING_SPEF": ""}),
           "cannot run")


def test_clock_tree_fails_on_parasitics_of_another_netlist():
    failed(sta("clock_tree.tcl", **{**lane_case("own_lane_stand_in", "rate_a"),
                                    "TIMING_SPEF": str(CASES / "own_untimed_lane" / "skeq_lane.spef")}),
           "drivers have no parasitics")


def test_flat_timing_fails_with_no_timed_endpoint():
    failed(sta("flat_timing.tcl", **lane_case("own_untimed_lane", "shift")), "no timed endpoint")


def test_flat_timing_fails_on_a_slow_edge():
    failed(sta("flat_timing.tcl", **lane_case("own_slow_edge", "rate_a")), "6 pins over their slew limit (worst 22810.7 ps against 320.0 ps")


def test_flat_timing_fails_without_a_mode():
    failed(sta("flat_timing.tcl", **{**lane_case("own_untimed_lane", "shift"), "TIMING_MODE": ""}),
           "cannot run")
