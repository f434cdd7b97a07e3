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


def bench_output(work):
    return "\n".join(path.read_text() for path in sorted(work.glob("SS.sim*.log")))


# The lane faults and the annotation check need neither the sweeps nor a
# long run.
BEFORE_SWEEPS = ("--part", "switch,phases")


@pytest.fixture(scope="module")
def good_run(tmp_path_factory):
    work = tmp_path_factory.mktemp("good")
    return work, switch_run(work, "skeq_lane", "--processes", "3")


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


def test_reset_sweeps_pass_and_cross_their_edge(good_run):
    _, (code, verdicts, output) = good_run
    assert code == 0, output
    assert re.search(r"reset sweeps sweep_take 201 steps, 0 failed; sweep_request 201 steps, 0 failed; "
                     r"sweep_presetn 2\d\d steps, 0 failed", verdicts[-1]), output
    for name, outcomes in (("sweep_take", ("PSLVERR in cycle 2", "PSLVERR in cycle 3")),
                           ("sweep_request", ("PSLVERR in cycle 3", "PSLVERR in cycle 4")),
                           ("sweep_presetn", ("no switch", "switched"))):
        section = re.search(rf"^  {name}: .*?(?=^  \S|^PASS)", output, re.M | re.S).group(0)
        assert all(f"    {outcome}: " in section for outcome in outcomes), section


def test_phase_scenarios_alone_pass(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane", "--part", "phases")
    assert code == 0, output
    assert verdicts and verdicts[-1].startswith("PASS switch_simulation SS (phases only)"), output
    assert "traffic rate_a" not in output and "27 phase scenarios" in verdicts[-1], output


def test_missing_scenario_fails(good_run):
    work, _ = good_run
    text = bench_output(work)
    assert switch_simulation.judge_scenarios(text)[0] == []
    cut = "\n".join(line for line in text.splitlines() if "hold_clear_2" not in line)
    assert "hold_clear_2: no outcome reported" in switch_simulation.judge_scenarios(cut)[0]


def sweep_misses(text):
    return switch_simulation.judge_sweeps(text, list(switch_simulation.SWEEPS))[0]


def test_sweep_short_of_steps_fails(good_run):
    work, _ = good_run
    text = bench_output(work)
    assert sweep_misses(text) == []
    cut = "\n".join(line for line in text.splitlines() if not line.startswith("SWITCH SWEEP_STEP sweep_take offset_ps=7 "))
    assert "sweep_take: 200 of 201 steps ran" in sweep_misses(cut)
    unended = "\n".join(line for line in text.splitlines() if not line.startswith("SWITCH SWEEP_END sweep_request"))
    assert "sweep_request: 201 of 201 steps ran" in sweep_misses(unended)


def test_sweep_that_never_ran_fails(good_run):
    work, _ = good_run
    text = bench_output(work)
    cut = "\n".join(line for line in text.splitlines() if "sweep_presetn" not in line)
    assert sweep_misses(cut) == ["sweep_presetn: no reference measured, no step swept"]
    stopped = text + "\nSWITCH SWEEP_ABORT sweep_take the interface did not recover after offset 3 ps\n"
    assert "sweep_take: stopped: the interface did not recover after offset 3 ps" in sweep_misses(stopped)


def test_hung_or_wrong_step_fails(good_run):
    work, _ = good_run
    text = bench_output(work)
    hung = re.sub(r"(SWEEP_STEP sweep_request offset_ps=-4 )access=complete", r"\1access=hang", text)
    assert "sweep_request: swept STEP read hung (pready low for 20 cycles) at -4 ps" in sweep_misses(hung)
    refused = re.sub(r"(SWEEP_STEP sweep_take offset_ps=(1[0-2]) .*)next_error=0", r"\1next_error=1", text)
    assert "sweep_take: next access, a LANE_EN write, ended with PSLVERR at +10 to +12 ps" in sweep_misses(refused)
    stale = re.sub(r"(SWEEP_STEP sweep_take offset_ps=-50 .*)data=0x0+ cycles=\d+", r"\1data=0x0000001f cycles=1",
                   text)
    assert "sweep_take: swept STEP read refused at once with read data other than 0 at -50 ps" \
        in sweep_misses(stale)
    unclear = re.sub(r"(SWEEP_STEP sweep_presetn offset_ps=60 )clear=complete", r"\1clear=hang", text)
    assert "sweep_presetn: RATE write clearing the hold before the step hung at +60 ps" in sweep_misses(unclear)
    stuck = re.sub(r"(SWEEP_STEP sweep_presetn offset_ps=-3 .*)status=0x\w+", r"\1status=0x14", text)
    assert any(miss.startswith("sweep_presetn: STATUS.SWITCHING still 1") and miss.endswith("at -3 ps")
               for miss in sweep_misses(stuck)), sweep_misses(stuck)


def test_sweep_that_does_not_cross_its_edge_fails(good_run):
    work, _ = good_run
    text = bench_output(work)
    alike = re.sub(r"(SWEEP_STEP sweep_take offset_ps=\S+ access=complete error=1 data=0x0+ )cycles=\d+",
                   r"\1cycles=2", text)
    assert "sweep_take: every step ended alike (PSLVERR in cycle 2), so the sweep did not cross the edge" \
        in sweep_misses(alike)


def test_split_capture_fails_in_the_sweeps(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane", "--part", "sweep_take,sweep_request,sweep_presetn",
                                        "--processes", "3", top="skeq_split")
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS (sweep_take, sweep_request, "
                                                "sweep_presetn only)"), output
    found = misses(output)
    assert any(re.fullmatch(r"sweep_take: swept STEP read hung \(pready low for 20 cycles\) at -\d+ to \+\d+ ps",
                            miss) for miss in found), output
    assert any(miss.startswith("sweep_request: swept STEP read hung") for miss in found), output
    assert any(re.match(r"sweep_presetn: STATUS.SWITCHING still 1 400 ns after presetn, 0 of 9 roots moved at -\d+",
                        miss) for miss in found), output


def test_overlapping_sides_fail_on_a_short_pulse(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane_overlap", *BEFORE_SWEEPS)
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert "miss: root u_lane[0] low pulse" in output or "miss: root u_lane[0] high pulse" in output, output
    assert "u_root_top high pulse" not in output and "u_root_top low pulse" not in output, output


def test_late_new_side_fails_on_completion(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane_slow", *BEFORE_SWEEPS)
    assert code != 0, output
    assert verdicts and verdicts[-1].startswith("FAIL switch_simulation SS"), output
    assert "over 85.3 ns" in output, output


def test_side_opened_by_reset_fails_in_the_reset_scenarios(tmp_path):
    code, verdicts, output = switch_run(tmp_path, "skeq_lane_reset", *BEFORE_SWEEPS)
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
    code, verdicts, output = switch_run(tmp_path / "work", "skeq_lane", "--sdf", sdf, *BEFORE_SWEEPS)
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


def test_top_without_sweep_flops_cannot_run(tmp_path):
    netlist = tmp_path / "skeq.v"
    netlist.write_text((CASE / "skeq.v").read_text().replace("\\u_apb.", "\\u_bus.").replace("\\u_switch.", "\\u_control."))
    code, verdicts, output = run("scripts/switch_simulation.py", "--corner", "SS", "--work", tmp_path / "work",
                                 "--top-netlist", netlist, "--lane-netlist", CASE / "skeq_lane.v",
                                 "--top-spef", CASE / "skeq.spef", "--lane-spef", CASE / "skeq_lane.spef",
                                 "--part", "sweep_presetn")
    assert code != 0, output
    assert verdicts == ["FAIL switch_simulation SS (sweep_presetn only): cannot run: no pclk flop of u_apb or "
                        "u_switch in the top netlist to time the reset sweeps by"], output
