# =============================================================================
# test_scan_shift.py : the scan shift check on good and faulty chains
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "own_scan_shift"


def run(*arguments, env=None):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True,
                            text=True, timeout=600, env={**os.environ, **(env or {})})
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, verdicts, result.stdout + result.stderr


def scan_shift(work, *netlists, env=None):
    return run("scripts/scan_shift.py", *netlists, "--work", work, env=env)


def failed(result, *phrases):
    code, verdicts, output = result
    assert code != 0, output
    assert len(verdicts) == 1 and verdicts[0].startswith("FAIL"), output
    for phrase in phrases:
        assert phrase in verdicts[0], verdicts


def passed(result):
    code, verdicts, output = result
    assert code == 0, output
    assert len(verdicts) == 1 and verdicts[0].startswith("PASS"), output
    return output


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def test_cases_match_their_generator():
    passed(run("scripts/scan_shift_cases.py", "--check"))


# -----------------------------------------------------------------------------
# Good chains
# -----------------------------------------------------------------------------

def test_lane_chains_pass(tmp_path):
    output = passed(scan_shift(tmp_path, CASE / "skeq_lane.v"))
    assert "chain  0      3 flops  true" in output
    assert "chain  1      5 flops  inverted" in output


def test_top_chains_pass_through_the_lanes(tmp_path):
    output = passed(scan_shift(tmp_path, CASE / "skeq.v", CASE / "skeq_lane.v"))
    assert "chain  0      2 flops  true      1 lockup latches  own flops   ok" in output
    assert "chain  4      5 flops  inverted  0 lockup latches  u_lane[1]   ok" in output
    assert "5 chains, 18 scan flops" in output


# -----------------------------------------------------------------------------
# Faulty chains
# -----------------------------------------------------------------------------

def test_fails_when_a_flop_ignores_scan_enable(tmp_path):
    failed(scan_shift(tmp_path, CASE / "lane_scan_enable_low.v"),
           "chain 0: 0 wrong and 284 unknown", "first in cycle 3", "no shift register")


def test_fails_when_the_root_passes_no_scan_clock(tmp_path):
    failed(scan_shift(tmp_path, CASE / "lane_root_blocked.v"), "2 misses", "chain 0: 0 wrong and 284 unknown")


def test_fails_on_a_tied_scan_input(tmp_path):
    failed(scan_shift(tmp_path, CASE / "lane_scan_input_tied.v"),
           "chain 1: stops after result_reg_1, whose output reaches no scan input")


def test_fails_on_swapped_scan_inputs(tmp_path):
    failed(scan_shift(tmp_path, CASE / "lane_scan_inputs_swapped.v"), "chain 0: ends at scan_out[1]")


def test_fails_on_a_flop_outside_every_chain(tmp_path):
    failed(scan_shift(tmp_path, CASE / "lane_loose_flop.v"), "1 of 9 scan flops lie on no complete chain")


def test_fails_on_a_lane_without_its_top_chains(tmp_path):
    failed(scan_shift(tmp_path, CASE / "skeq.v"), "cannot run", "no netlist and no kit model for skeq_lane")


# -----------------------------------------------------------------------------
# Checks that can't run
# -----------------------------------------------------------------------------

def test_fails_without_its_netlist(tmp_path):
    failed(scan_shift(tmp_path, tmp_path / "missing.v"), "cannot run", "not found")


def test_fails_without_scan_ports(tmp_path):
    netlist = tmp_path / "plain.v"
    netlist.write_text("module plain (a, y);\n input a;\n output y;\n"
                       " BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(y));\nendmodule\n")
    failed(scan_shift(tmp_path, netlist), "cannot run", "no scan_in port")


def test_fails_without_its_simulator(tmp_path):
    failed(scan_shift(tmp_path, CASE / "skeq_lane.v", env={"PATH": str(tmp_path)}),
           "cannot run", "iverilog is not installed")


def test_fails_without_the_kit(tmp_path):
    failed(scan_shift(tmp_path, CASE / "skeq_lane.v", env={"FLOW_HOME": str(tmp_path)}),
           "cannot run", "no ASAP7 Liberty")
