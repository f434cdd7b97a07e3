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
# Via enclosure
# -----------------------------------------------------------------------------

def via_layout(tmp_path, metal, cuts, cut_layer=75, metal_layer=70, other=()):
    """A GDS of one cell with metal and cut rectangles given in nm; other
    holds (layer, rectangles) pairs of further layers."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("top")
    for layer, boxes in ((metal_layer, metal), (cut_layer, cuts)) + tuple(other):
        index = layout.layer(layer, 0)
        for x1, y1, x2, y2 in boxes:
            cell.shapes(index).insert(db.Box(x1 * 4, y1 * 4, x2 * 4, y2 * 4))
    path = tmp_path / "layout.gds"
    layout.write(str(path))
    return path


def via_enclosure(path, *rules):
    return python("via_enclosure.py", path, *[f"--rule={rule}" for rule in rules])


def test_via_enclosure_passes_inside_a_strap(tmp_path):
    path = via_layout(tmp_path, [(0, 0, 544, 2000)], [(11, 11, 43, 43), (500, 1900, 532, 1932)])
    passed(via_enclosure(path, "V7.M7.EN.1"))


def test_via_enclosure_fails_at_a_narrow_strap_end(tmp_path):
    # A 32 nm strap ended 9 nm below its end cut, the cut as wide as the strap
    path = via_layout(tmp_path, [(0, 0, 32, 2000)], [(0, 9, 32, 41), (0, 87, 32, 119)])
    failed(via_enclosure(path, "V7.M7.EN.1"), "1 of 2 cuts")


def test_via_enclosure_names_the_place(tmp_path):
    path = via_layout(tmp_path, [(0, 0, 32, 2000)], [(0, 9, 32, 41)])
    code, verdicts, output = via_enclosure(path, "V7.M7.EN.1")
    assert "at (0.016, 0.025) um" in output, output


def test_via_enclosure_passes_with_one_pair_of_sides(tmp_path):
    # 11 nm left and right, none below: one pair of opposite sides is enough
    path = via_layout(tmp_path, [(0, 100, 54, 2000)], [(11, 100, 43, 132)])
    passed(via_enclosure(path, "V7.M7.EN.1"))


def test_via_enclosure_merges_abutting_metal(tmp_path):
    path = via_layout(tmp_path, [(0, 0, 27, 100), (27, 0, 60, 100)], [(14, 30, 46, 62)])
    passed(via_enclosure(path, "V7.M7.EN.1"))


def test_via_enclosure_fails_on_a_partly_enclosed_side(tmp_path):
    # 5 nm on the left and 20 nm on the right, the cut flush above and below
    path = via_layout(tmp_path, [(0, 0, 57, 32)], [(5, 0, 37, 32)])
    failed(via_enclosure(path, "V7.M7.EN.1"), "1 of 1 cuts")


def test_via_enclosure_fails_on_a_cut_outside_its_metal(tmp_path):
    path = via_layout(tmp_path, [(0, 0, 544, 2000)], [(600, 100, 632, 132)])
    failed(via_enclosure(path, "V7.M7.EN.1"), "1 of 1 cuts")


def test_via_enclosure_fails_on_a_wider_rule(tmp_path):
    # 11 nm all round passes V7 by M7 and fails V8 by M8, which asks 20 nm
    path = via_layout(tmp_path, [(0, 0, 54, 54)], [(11, 11, 43, 43)], cut_layer=85, metal_layer=80)
    failed(via_enclosure(path, "V8.M8.EN.1"), "1 of 1 cuts")


def test_via_enclosure_fails_at_a_corner_of_m7(tmp_path):
    # M7 ends 5 nm left of and 5 nm below the V7 cut, wide right and above
    path = via_layout(tmp_path, [(95, 95, 400, 400)], [(100, 100, 132, 132)])
    failed(via_enclosure(path, "V7.M7.EN.1"), "1 of 1 cuts")


def test_via_enclosure_fails_at_a_corner_of_the_upper_metal(tmp_path):
    # V8 in M8 with 40 nm all round; M9 ends 5 nm left of and 5 nm below it
    path = via_layout(tmp_path, [(95, 95, 400, 400)], [(100, 100, 140, 140)],
                      cut_layer=85, metal_layer=90, other=[(80, [(60, 60, 180, 180)])])
    failed(via_enclosure(path, "V8.M9.EN.2"), "1 of 1 cuts")
    passed(via_enclosure(path, "V8.M8.EN.1"))


def test_via_enclosure_fails_with_the_upper_metal_flush_on_two_sides(tmp_path):
    # M9 20 nm left of the V8 cut, flush right and below, wide above
    path = via_layout(tmp_path, [(80, 100, 140, 400)], [(100, 100, 140, 140)],
                      cut_layer=85, metal_layer=90, other=[(80, [(60, 60, 180, 180)])])
    failed(via_enclosure(path, "V8.M9.EN.2"), "1 of 1 cuts")


def test_via_enclosure_fails_at_a_corner_of_m4_over_v3(tmp_path):
    # V3 in M3 with 11 nm all round; M4 ends 5 nm left of and 5 nm below it
    path = via_layout(tmp_path, [(95, 95, 400, 400)], [(100, 100, 118, 118)],
                      cut_layer=35, metal_layer=40, other=[(30, [(89, 89, 129, 129)])])
    failed(via_enclosure(path, "V3.M4.EN.2"), "1 of 1 cuts")
    passed(via_enclosure(path, "V3.M3.EN.1"))


def test_via_enclosure_passes_the_routing_via_of_m4_over_v3(tmp_path):
    # The router's V3 landing: an M4 pad 11 nm beyond the cut left and right
    path = via_layout(tmp_path, [(89, 100, 129, 124)], [(100, 100, 118, 124)],
                      cut_layer=35, metal_layer=40)
    passed(via_enclosure(path, "V3.M4.EN.2"))


def test_via_enclosure_fails_at_a_corner_of_m1(tmp_path):
    # V1 in M2 with 10 nm all round; M1 ends 1 nm left of and 1 nm below it
    path = via_layout(tmp_path, [(99, 99, 400, 400)], [(100, 100, 118, 118)],
                      cut_layer=21, metal_layer=19, other=[(20, [(90, 90, 128, 128)])])
    failed(via_enclosure(path, "V1.M1.EN.1"), "1 of 1 cuts")


def test_via_enclosure_passes_v1_on_an_m1_line(tmp_path):
    # An 18 nm M1 line under an 18 nm cut: flush left and right, long above and below
    path = via_layout(tmp_path, [(100, 0, 118, 400)], [(100, 100, 118, 118)],
                      cut_layer=21, metal_layer=19)
    passed(via_enclosure(path, "V1.M1.EN.1"))


def test_via_enclosure_passes_v1_with_its_5_nm_end_on_another_side(tmp_path):
    # The router's M1 pad (2 nm below and above) on a pin offset 7 nm to the
    # right, which runs on 7 nm right of the cut and far below it
    path = via_layout(tmp_path, [(100, 98, 118, 122), (107, 0, 125, 123)], [(100, 100, 118, 118)],
                      cut_layer=21, metal_layer=19)
    passed(via_enclosure(path, "V1.M1.EN.1"))


def test_via_enclosure_fails_v1_without_a_5_nm_end(tmp_path):
    # M1 2 nm beyond the cut on every side and no further
    path = via_layout(tmp_path, [(98, 98, 120, 120)], [(100, 100, 118, 118)],
                      cut_layer=21, metal_layer=19)
    failed(via_enclosure(path, "V1.M1.EN.1"), "1 of 1 cuts")


def test_via_enclosure_fails_v1_short_of_2_nm(tmp_path):
    # M1 runs on far above the cut and ends 1 nm below it, flush left and right
    path = via_layout(tmp_path, [(100, 99, 118, 400)], [(100, 100, 118, 118)],
                      cut_layer=21, metal_layer=19)
    failed(via_enclosure(path, "V1.M1.EN.1"), "1 of 1 cuts")


def test_via_enclosure_in_stripes_equals_the_whole(tmp_path):
    # An 8 um wide cell, which two jobs cut into eight stripes 1 um wide: a
    # cut whose right enclosure is a shape of the next stripe alone, a
    # failing corner cut just past a stripe's edge, and a cut centred on an
    # edge, which is measured once.
    metal = [(0, 0, 10, 10), (7990, 0, 8000, 10),
             (1963, 90, 2006, 142), (2006, 90, 2100, 142),
             (2985, 95, 3400, 400),
             (3900, 0, 4100, 300)]
    cuts = [(1974, 100, 2006, 132), (2990, 100, 3022, 132), (3984, 100, 4016, 132)]
    path = via_layout(tmp_path, metal, cuts)
    whole = via_enclosure(path, "V7.M7.EN.1")
    failed(whole, "1 of 3 cuts")
    striped = python("via_enclosure.py", path, "--rule=V7.M7.EN.1", "--jobs=2")
    assert striped[2] == whole[2], (striped, whole)


def test_via_enclosure_fails_without_its_cut_layer(tmp_path):
    path = via_layout(tmp_path, [(0, 0, 544, 2000)], [(11, 11, 43, 43)])
    failed(via_enclosure(path, "V6.M6.EN.1"), "cannot measure")


def test_via_enclosure_fails_without_its_gds(tmp_path):
    failed(via_enclosure(tmp_path / "missing.gds"), "cannot measure")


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
