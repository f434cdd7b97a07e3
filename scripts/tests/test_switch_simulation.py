# =============================================================================
# test_switch_simulation.py : switch run fails on bad roots and outcomes
# =============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "own_switch_simulation"
sys.path.insert(0, str(ROOT / "scripts"))
import switch_simulation  # noqa: E402


def run(*args):
    result = subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True,
                            timeout=900, env=dict(os.environ))
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, verdicts, result.stdout + result.stderr


def switch_run(work, lane="skeq_lane", *more, top="skeq"):
    return run("scripts/switch_simulation.py", "--corner", "SS", "--work", work,
               "--top-netlist", CASE / f"{top}.v", "--lane-netlist", CASE / f"{lane}.v",
               "--top-spef", CASE / f"{top}.spef", "--lane-spef", CASE / f"{lane}.spef", *more)


def misses(output):
    return [line[len("  miss: "):] for line in output.splitlines() if line.startswith("  miss: ")]


@pytest.fixture(scope="module")
def good_run(tmp_path_factory):
    work = tmp_path_factory.mktemp("good")
    return work, switch_run(work)


def test_case_matches_its_generator():
    code, verdicts, output = run("scripts/switch_simulation_case.py", "--check")
    assert code == 0 and verdicts == [verdicts[0]] and verdicts[0].startswith("PASS"), output


def test_synchronized_roots_pass(good_run):
    _, (code, verdicts, output) = good_run
    assert code == 0, output
    assert verdicts and verdicts[-1].startswith("PASS switch_simulation SS"), output
    assert "0 arcs not applied" in output
    assert "27 phase scenarios" in verdicts[-1], output
    assert "rst_n_asserted (interface 6.2, refused): no switch, PSLVERR" in output, output
    assert "rst_n_in_root_wait (interface 5.2, return): returned to A" in output, output
    assert re.search(r"presetn_in_root_wait \(interface 5\.2, complete\): switched in \d", output), output
    outcomes = re.findall(r"rst_n_release_\d \(interface 6\.1, either\): (no switch|switched)", output)
    assert len(outcomes) == 6 and outcomes[0] == "no switch" and outcomes[-1] == "switched", output


def test_phase_scenarios_alone_pass(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane", "--part", "phases")
    assert code == 0, output
    assert verdicts and verdicts[-1].startswith("PASS switch_simulation SS (phases only)"), output
    assert "traffic rate_a" not in output and "27 phase scenarios" in verdicts[-1], output


def test_missing_scenario_fails(good_run):
    work, _ = good_run
    text = (work / "SS.sim.log").read_text()
    assert switch_simulation.judge_scenarios(text)[0] == []
    cut = "\n".join(line for line in text.splitlines() if "hold_clear_2" not in line)
    assert "hold_clear_2: no outcome reported" in switch_simulation.judge_scenarios(cut)[0]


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


def test_side_opened_by_reset_fails_in_the_reset_scenarios(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane_reset")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert re.search(r"miss: rst_n_asserted: root u_lane\[0\] (high|low) pulse", output), output
    scenarios = {miss.split(":")[0] for miss in misses(output) if not miss.startswith("root ")}
    assert scenarios and all(name.startswith("rst_n_") for name in scenarios), output
    assert "u_root_top" not in output.split("FAIL switch_simulation")[1], output


def test_write_taken_in_rate_reset_fails(tmp_path):
    code, verdicts, output = switch_run(tmp_path, top="skeq_unrefused")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert misses(output) == ["rst_n_asserted: no switch, no error, expected PSLVERR"], output


def test_select_cleared_by_presetn_fails(tmp_path):
    code, verdicts, output = switch_run(tmp_path, top="skeq_presetn")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert re.search(r"miss: rst_n_in_hold_wait: .*u_lane\[0\].* not on rate A at the release of rst_n", output), output
    assert re.search(r"miss: presetn_in_root_wait: STATUS 0x\w+ after the switch", output), output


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
