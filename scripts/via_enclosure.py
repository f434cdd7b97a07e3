#!/usr/bin/env python3
# =============================================================================
# via_enclosure.py : enclosure of every via cut by the metal below it
# =============================================================================
"""Enclosure of each via cut by the metals it joins, over a whole GDS.

The kit's via enclosure rules ask that a metal extend beyond a cut by the
rule's figure on at least two opposite sides: left and right, or bottom and
top. Sign-off's DRC reads the flow's KLayout deck on windows of a large die
only, and that deck passes a cut whose enclosure is short on two connected
sides, as at a metal's corner. This check reads every cut of the layout,
flattened, and measures each side as a strip of the rule's width along the
cut's full edge: a side is enclosed when the merged metal covers that strip.
A cut fails when neither pair of opposite sides is enclosed, a cut outside
its metal included.

V1.M1.EN.1 states two figures, 5 nm and 2 nm. The check reads them as the
deck does: M1 encloses the cut by 2 nm on two opposite sides, measured as
above, and M1 ends at least 5 nm beyond the cut on one side. The 5 nm end is
taken as in the deck: the M1 within 5 nm of the cut, less the cut, opened by
5 nm less two database units, keeps a piece that touches the cut.

Runs under any Python with the klayout module ($PYTHON_EXE):

    $PYTHON_EXE scripts/via_enclosure.py build/.../6_final.gds [--rule V7.M7.EN.1] [--jobs 6]

The last line is PASS or FAIL; its count takes a cut once for each rule
that measures it (V3 and V8 twice, by the metals below and above). A missing or unreadable GDS, or a rule whose
cut layer holds no shape, fails.
"""

import argparse
import sys

# Rule, cut layer, metal layer (GDS layer numbers of the kit's layer map), the
# enclosure in nm on two opposite sides, and the end beyond one side in nm
# (None: no such figure), as the kit's DRC deck states each rule. V9 joins M9
# to the pad layer, which neither level draws.
RULES = (
    ("V1.M1.EN.1", 21, 19, 2, 5),
    ("V2.M2.EN.1", 25, 20, 5, None),
    ("V3.M3.EN.1", 35, 30, 5, None),
    ("V3.M4.EN.2", 35, 40, 11, None),
    ("V4.M4.EN.1", 45, 40, 11, None),
    ("V5.M5.EN.1", 55, 50, 11, None),
    ("V6.M6.EN.1", 65, 60, 11, None),
    ("V7.M7.EN.1", 75, 70, 11, None),
    ("V8.M8.EN.1", 85, 80, 20, None),
    ("V8.M9.EN.2", 85, 90, 20, None),
)

PLACES_SHOWN = 10


class CannotRun(Exception):
    pass


def side_strip(cuts, width, side):
    """Strips of the given width beyond one edge of each cut."""
    import klayout.db as db
    strips = db.Region()
    for polygon in cuts.each():
        box = polygon.bbox()
        if side == "left":
            strips.insert(db.Box(box.left - width, box.bottom, box.left, box.top))
        elif side == "right":
            strips.insert(db.Box(box.right, box.bottom, box.right + width, box.top))
        elif side == "bottom":
            strips.insert(db.Box(box.left, box.bottom - width, box.right, box.bottom))
        else:
            strips.insert(db.Box(box.left, box.top, box.right, box.top + width))
    strips.merged_semantics = False
    return strips


def bare(cuts, metal, width, side):
    """Cuts whose given side is not enclosed by the given width of metal."""
    strips = side_strip(cuts, width, side)
    # A strip is enclosed when no part of it lies outside the merged metal.
    # A bare strip, grown by one database unit, overlaps its cut; cuts stand
    # further apart than that from each other's strips.
    bare_strips = strips.interacting(strips - metal)
    found = cuts.interacting(bare_strips.sized(1))
    found.merged_semantics = False
    return found


def open_pair(cuts, metal, width, first, second):
    """Cuts of which either side of a pair is not enclosed."""
    short = bare(cuts, metal, width, first) + bare(cuts, metal, width, second)
    short.merged_semantics = False
    return cuts.interacting(short)


def without_end(cuts, metal, length):
    """Cuts beyond none of whose sides the metal runs on by the given length."""
    ring = (metal & cuts.sized(length)) - cuts
    half = length // 2 - 1
    ends = ring.sized(-half).sized(half)
    found = cuts.not_interacting(ends.sized(1))
    found.merged_semantics = False
    return found


# A stripe reads the shapes within this margin beyond its edges, far more
# than a cut and its widest enclosure.
MARGIN_UM = 1.0

# The layout and cell that forked workers measure
SHARED = {}


def measure_window(layout, cell, cut_index, metal_index, width, end, window):
    """Cuts centred in a window (a box, or None for the whole cell): their
    count, the centres of the failing ones and of any that is not a
    rectangle, in database units."""
    import klayout.db as db
    if window is None:
        cuts = db.Region(cell.begin_shapes_rec(cut_index))
    else:
        margin = round(MARGIN_UM / layout.dbu)
        reach = window.enlarged(margin, margin)
        cuts = db.Region(cell.begin_shapes_rec_touching(cut_index, reach))
    # Each cut stays a shape of its own; coincident cuts count once.
    cuts.merged_semantics = False
    polygons = cuts.merged().each()
    if window is not None:
        # A cut belongs to the window that holds its centre; the window is
        # open on its east and north edges, closed on its west and south.
        polygons = [polygon for polygon in polygons
                    if window.left <= polygon.bbox().center().x < window.right
                    and window.bottom <= polygon.bbox().center().y < window.top]
    cuts = db.Region(list(polygons))
    cuts.merged_semantics = False
    odd = sorted((polygon.bbox().center().x, polygon.bbox().center().y)
                 for polygon in cuts.each() if not polygon.is_box())
    if cuts.is_empty() or odd:
        return cuts.count(), [], odd
    if metal_index is None:
        metal = db.Region()
    elif window is None:
        metal = db.Region(cell.begin_shapes_rec(metal_index))
    else:
        metal = db.Region(cell.begin_shapes_rec_touching(metal_index, reach))
    metal.merge()
    failing = (open_pair(cuts, metal, width, "left", "right")
               & open_pair(cuts, metal, width, "bottom", "top"))
    if end is not None:
        failing = cuts.interacting(failing + without_end(cuts, metal, end))
    failing.merged_semantics = False
    places = [(polygon.bbox().center().x, polygon.bbox().center().y)
              for polygon in failing.each()]
    return cuts.count(), places, odd


def measure_stripe(task):
    return measure_window(SHARED["layout"], SHARED["cell"], *task)


def measure(layout, cell, rule, cut_layer, metal_layer, enclosure_nm, end_nm, jobs=1):
    """Count the rule's cuts and list the failing ones' centres in um. With
    more than one job, the cell is cut into four vertical stripes a job, each
    measured in a process of its own."""
    import klayout.db as db
    dbu = layout.dbu
    width = round(enclosure_nm * 1e-3 / dbu)
    end = None if end_nm is None else round(end_nm * 1e-3 / dbu)
    cut_index = layout.find_layer(cut_layer, 0)
    metal_index = layout.find_layer(metal_layer, 0)
    if cut_index is None:
        raise CannotRun(f"{rule}: the layout has no layer {cut_layer}/0, so no cut can be measured")
    if jobs <= 1:
        results = [measure_window(layout, cell, cut_index, metal_index, width, end, None)]
    else:
        import multiprocessing
        box = cell.bbox()
        stripes = 4 * jobs
        edges = [box.left + (box.width() * k) // stripes for k in range(stripes)] + [box.right + 1]
        tasks = [(cut_index, metal_index, width, end,
                  db.Box(edges[k], box.bottom, edges[k + 1], box.top + 1))
                 for k in range(stripes)]
        SHARED["layout"] = layout
        SHARED["cell"] = cell
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(measure_stripe, tasks, chunksize=1)
    count = sum(result[0] for result in results)
    places = sorted((x * dbu, y * dbu) for result in results for x, y in result[1])
    odd = sorted((x * dbu, y * dbu) for result in results for x, y in result[2])
    if count == 0:
        raise CannotRun(f"{rule}: layer {cut_layer}/0 holds no cut")
    if odd:
        raise CannotRun(f"{rule}: {len(odd)} cuts are not rectangles, the first at "
                        f"({odd[0][0]:.3f}, {odd[0][1]:.3f}) um")
    return count, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the layout")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--rule", action="append", choices=[rule[0] for rule in RULES],
                        help="measure only this rule (repeatable; default: every rule)")
    parser.add_argument("--jobs", type=int, default=1,
                        help="processes, each measuring vertical stripes of the cell (default 1)")
    args = parser.parse_args()
    try:
        try:
            import klayout.db as db
        except ImportError:
            raise CannotRun("needs Python with the klayout module ($PYTHON_EXE)")
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except Exception as error:
            raise CannotRun(f"cannot read {args.gds}: {error}")
        if args.top:
            cell = layout.cell(args.top)
            if cell is None:
                raise CannotRun(f"{args.gds} has no cell {args.top}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise CannotRun(f"{args.gds} has {len(tops)} top cells; name one with --top")
            cell = tops[0]
        misses = 0
        total = 0
        for rule, cut_layer, metal_layer, enclosure_nm, end_nm in RULES:
            if args.rule and rule not in args.rule:
                continue
            count, places = measure(layout, cell, rule, cut_layer, metal_layer, enclosure_nm, end_nm,
                                    args.jobs)
            figure = f"{enclosure_nm} nm on two opposite sides"
            if end_nm is not None:
                figure += f" and {end_nm} nm beyond one side"
            total += count
            if places:
                misses += len(places)
                shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:PLACES_SHOWN])
                more = f" and {len(places) - PLACES_SHOWN} more" if len(places) > PLACES_SHOWN else ""
                print(f"  miss {rule}: {len(places)} of {count} cuts not enclosed by "
                      f"{figure}, at {shown}{more} um")
            else:
                print(f"  pass {rule}: {count} cuts, each enclosed by {figure}")
    except CannotRun as error:
        print(f"FAIL via_enclosure: cannot measure: {error}")
        sys.stdout.flush()
        sys.exit(1)
    if misses:
        print(f"FAIL via_enclosure: {misses} of {total} cuts in {cell.name} miss their enclosure")
        sys.stdout.flush()
        sys.exit(1)
    print(f"PASS via_enclosure: {total} cuts in {cell.name}, each enclosed as its rules ask")


if __name__ == "__main__":
    main()
