# =============================================================================
# test_switch_simulation.py : switch run fails on short pulses and late roots
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "own_switch_simulation"


def run(*args):
    result = subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True,
                            timeout=900, env=dict(os.environ))
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, verdicts, result.stdout + result.stderr


def switch_run(work, lane="skeq_lane", *more):
    return run("scripts/switch_simulation.py", "--corner", "SS", "--work", work,
               "--top-netlist", CASE / "skeq.v", "--lane-netlist", CASE / f"{lane}.v",
               "--top-spef", CASE / "skeq.spef", "--lane-spef", CASE / f"{lane}.spef", *more)


def test_case_matches_its_generator():
    code, verdicts, output = run("scripts/switch_simulation_case.py", "--check")
    assert code == 0 and verdicts == [verdicts[0]] and verdicts[0].startswith("PASS"), output


def test_synchronized_roots_pass(tmp_path):
    code, verdicts, output = switch_run(tmp_path)
    assert code == 0, output
    assert verdicts and verdicts[-1].startswith("PASS switch_simulation SS"), output
    assert "0 arcs not applied" in output


def test_overlapping_sides_fail_on_a_short_pulse(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane_overlap")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert "miss: root u_lane[0] low pulse" in output or "miss: root u_lane[0] high pulse" in output, output
    assert "u_root_top high pulse" not in output and "u_root_top low pulse" not in output, output


def test_late_new_side_fails_on_completion(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane_slow")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert "over 85.3 ns" in output, output


def test_sdf_that_names_no_cell_fails(tmp_path):
    sdf = tmp_path / "empty.sdf"
    sdf.write_text('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "skeq")\n (DIVIDER .)\n (TIMESCALE 1ps)\n'
                   ' (CELL\n  (CELLTYPE "skeq")\n  (INSTANCE)\n )\n)\n')
    code, verdicts, output = switch_run(tmp_path / "work", "skeq_lane", "--sdf", sdf)
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert "the SDF applied to no cell" in output, output


def test_missing_parasitics_fail(tmp_path):
    code, verdicts, output = run("scripts/switch_simulation.py", "--corner", "FF", "--work", tmp_path,
                                 "--top-netlist", CASE / "skeq.v", "--lane-netlist", CASE / "skeq_lane.v",
                                 "--top-spef", CASE / "skeq.spef", "--lane-spef", tmp_path / "none.spef")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation FF: cannot run"), output
    assert "none.spef not found" in verdicts[-1], output
