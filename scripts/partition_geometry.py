#!/usr/bin/env python3
# =============================================================================
# partition_geometry.py : lane utilization and channels between partitions
# =============================================================================
"""Lane utilization, or the channels around the lanes at the top.

Runs under ``openroad -python`` on a placed database, or on a DEF with the
LEF files that it needs. A ``skeq_lane`` block is judged on its core
utilization: the area of its cells, taps and macros over the core area, with
fill and decap cells left out. A ``skeq`` block is judged on its channels:
between neighbouring lanes of a row, and between each lane's port edge and
the nearest cell or SRAM of the spine in front of it.
"""

import argparse
import os
import sys

UTILIZATION_MIN_PCT = 62.0
CHANNEL_MAX_UM = 10.0
LANES = 8
LEFT_OUT = ("FILLER", "DECAP")


class CannotRun(Exception):
    pass


def finish(passed):
    # Under openroad -python, sys.exit prints a traceback, so the status is
    # set directly.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def load(args):
    try:
        import odb
    except ImportError:
        raise CannotRun("needs OpenROAD's Python: openroad -python scripts/partition_geometry.py ...")
    if not os.path.isfile(args.design):
        raise CannotRun(f"{args.design} not found")
    database = odb.dbDatabase.create()
    if args.design.endswith(".odb"):
        odb.read_db(database, args.design)
    else:
        if not args.lef:
            raise CannotRun("a DEF needs its LEF files (--lef)")
        for path in args.lef:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} not found")
            odb.read_lef(database, path)
        if database.getTech() is None:
            raise CannotRun("no technology LEF among the LEF files")
        if odb.read_def(database.getTech(), args.design) is None:
            raise CannotRun(f"cannot read DEF {args.design}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{args.design} holds no block")
    return chip.getBlock()


def um(block, value):
    return value / block.getDefUnits()


# -----------------------------------------------------------------------------
# Lane: core utilization
# -----------------------------------------------------------------------------

def lane_utilization(block, limit):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    if core_area <= 0:
        raise CannotRun("the lane has no core area")
    area = 0.0
    unplaced = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName().startswith(LEFT_OUT) or master.getType() == "CORE_SPACER":
            continue
        if not instance.isPlaced():
            unplaced += 1
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    if unplaced:
        raise CannotRun(f"{unplaced} instances are not placed")
    if area == 0:
        raise CannotRun("the lane holds no cell")

    utilization = 100.0 * area / core_area
    verdict = "PASS" if utilization >= limit else "FAIL"
    print(f"{verdict} partition_geometry {block.getName()}: core utilization {utilization:.2f}% "
          f"({area:.0f} of {core_area:.0f} um2), target at least {limit:g}%")
    return verdict == "PASS"


# -----------------------------------------------------------------------------
# Top: channels between lanes, and between each lane and the spine
# -----------------------------------------------------------------------------

def top_channels(block, limit):
    lanes = []
    spine = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName().startswith(LEFT_OUT) or master.getName().startswith("TAPCELL"):
            continue
        if not instance.isPlaced():
            raise CannotRun(f"{instance.getName()} is not placed")
        box = instance.getBBox()
        outline = [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        if master.getName() == "skeq_lane":
            lanes.append((instance.getName().replace("\\", ""), outline))
        else:
            spine.append(outline)
    if len(lanes) != LANES:
        raise CannotRun(f"found {len(lanes)} skeq_lane instances, not {LANES}")
    if not spine:
        raise CannotRun("the spine holds no placed cell or SRAM")

    die = block.getDieArea()
    middle = um(block, (die.yMin() + die.yMax()) / 2)
    upper = sorted((lane for lane in lanes if lane[1][1] >= middle), key=lambda lane: lane[1][0])
    lower = sorted((lane for lane in lanes if lane[1][3] <= middle), key=lambda lane: lane[1][0])
    if len(upper) + len(lower) != LANES:
        raise CannotRun("a lane straddles the middle of the die")

    gaps = []
    for row in (upper, lower):
        for (west, a), (east, b) in zip(row, row[1:]):
            gaps.append((f"{west} to {east}", b[0] - a[2]))

    for row, facing_up in ((upper, False), (lower, True)):
        for name, (x0, y0, x1, y1) in row:
            edge = y1 if facing_up else y0
            distances = [(s[1] - edge) if facing_up else (edge - s[3])
                         for s in spine if s[0] < x1 and s[2] > x0]
            distances = [d for d in distances if d >= 0]
            if not distances:
                gaps.append((f"{name} to spine", float("inf")))
            else:
                gaps.append((f"{name} to spine", min(distances)))

    passed = True
    for label, gap in gaps:
        ok = 0 <= gap <= limit + 1e-6
        passed &= ok
        if not ok:
            print(f"  miss: {label} {gap:.2f} um")
    widest = max(gaps, key=lambda item: item[1])
    narrowest = min(gaps, key=lambda item: item[1])
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} partition_geometry {block.getName()}: {len(gaps)} channels, widest "
          f"{widest[1]:.2f} um ({widest[0]}), narrowest {narrowest[1]:.2f} um ({narrowest[0]}), "
          f"limit {limit:g} um")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="placed .odb, or a DEF with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    args = parser.parse_args()

    try:
        block = load(args)
        if block.getName() == "skeq_lane":
            passed = lane_utilization(block, UTILIZATION_MIN_PCT)
        elif block.getName() == "skeq":
            passed = top_channels(block, CHANNEL_MAX_UM)
        else:
            raise CannotRun(f"no geometry target for block {block.getName()}")
    except CannotRun as error:
        print(f"FAIL partition_geometry: cannot measure {args.design}: {error}")
        passed = False
    finish(passed)


if __name__ == "__main__":
    main()
