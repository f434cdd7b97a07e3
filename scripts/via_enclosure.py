#!/usr/bin/env python3
# =============================================================================
# via_enclosure.py : enclosure of every via cut by the metal below it
# =============================================================================
"""Enclosure of each cut of V2 to V8 by the metal below it, over a whole GDS.

The kit's rules Vn.Mn.EN.1 ask that the metal below a cut extend beyond it
by the rule's figure on at least two opposite sides: left and right, or
bottom and top. Sign-off's DRC reads the flow's KLayout deck on windows of a
large die only, and that deck passes a cut whose enclosure is short on two
connected sides, as at a metal's corner. This check reads every cut of the
layout, flattened, and measures each side as a strip of the rule's width
along the cut's full edge: a side is enclosed when the merged metal covers
that strip. A cut fails when neither pair of opposite sides is enclosed, a
cut outside its metal included.

Runs under any Python with the klayout module ($PYTHON_EXE):

    $PYTHON_EXE scripts/via_enclosure.py build/.../6_final.gds [--rule V7.M7.EN.1]

The last line is PASS or FAIL. A missing or unreadable GDS, or a rule whose
cut layer holds no shape, fails.
"""

import argparse
import sys

# Rule, cut layer, metal layer (GDS layer numbers of the kit's layer map) and
# the enclosure in nm, as the kit's DRC deck states each rule. V9 joins M9 to
# the pad layer, which neither level draws.
RULES = (
    ("V2.M2.EN.1", 25, 20, 5),
    ("V3.M3.EN.1", 35, 30, 5),
    ("V4.M4.EN.1", 45, 40, 11),
    ("V5.M5.EN.1", 55, 50, 11),
    ("V6.M6.EN.1", 65, 60, 11),
    ("V7.M7.EN.1", 75, 70, 11),
    ("V8.M8.EN.1", 85, 80, 20),
)

PLACES_SHOWN = 10


class CannotRun(Exception):
    pass


def side_strips(cuts, width, horizontal):
    """Strips of the given width beyond two opposite edges of each cut."""
    import klayout.db as db
    first = db.Region()
    second = db.Region()
    for polygon in cuts.each():
        box = polygon.bbox()
        if horizontal:
            first.insert(db.Box(box.left - width, box.bottom, box.left, box.top))
            second.insert(db.Box(box.right, box.bottom, box.right + width, box.top))
        else:
            first.insert(db.Box(box.left, box.bottom - width, box.right, box.bottom))
            second.insert(db.Box(box.left, box.top, box.right, box.top + width))
    return first, second


def bare(cuts, metal, width, horizontal):
    """Cuts of which at least one of two opposite sides is not enclosed."""
    first, second = side_strips(cuts, width, horizontal)
    # A strip is enclosed when no part of it lies outside the merged metal.
    # The strips of a bare side, grown by one database unit, overlap their cut;
    # cuts stand further apart than that from each other's strips.
    strips = first + second
    strips.merged_semantics = False
    bare_strips = strips.interacting(strips - metal)
    return cuts.interacting(bare_strips.sized(1))


def measure(layout, cell, rule, cut_layer, metal_layer, enclosure_nm):
    import klayout.db as db
    dbu = layout.dbu
    width = round(enclosure_nm * 1e-3 / dbu)
    cut_index = layout.find_layer(cut_layer, 0)
    metal_index = layout.find_layer(metal_layer, 0)
    if cut_index is None:
        raise CannotRun(f"{rule}: the layout has no layer {cut_layer}/0, so no cut can be measured")
    cuts = db.Region(cell.begin_shapes_rec(cut_index))
    # Each cut stays a shape of its own; coincident cuts count once.
    cuts.merged_semantics = False
    cuts = db.Region([polygon for polygon in cuts.merged().each()])
    cuts.merged_semantics = False
    if cuts.is_empty():
        raise CannotRun(f"{rule}: layer {cut_layer}/0 holds no cut")
    metal = db.Region() if metal_index is None else db.Region(cell.begin_shapes_rec(metal_index))
    metal.merge()
    odd = [polygon for polygon in cuts.each() if not polygon.is_box()]
    if odd:
        box = odd[0].bbox()
        raise CannotRun(f"{rule}: {len(odd)} cuts are not rectangles, the first at "
                        f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um")
    failing = bare(cuts, metal, width, True) & bare(cuts, metal, width, False)
    failing.merged_semantics = False
    places = sorted((polygon.bbox().center().x * dbu, polygon.bbox().center().y * dbu)
                    for polygon in failing.each())
    return cuts.count(), places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="the layout")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--rule", action="append", choices=[rule[0] for rule in RULES],
                        help="measure only this rule (repeatable; default: every rule)")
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
        for rule, cut_layer, metal_layer, enclosure_nm in RULES:
            if args.rule and rule not in args.rule:
                continue
            count, places = measure(layout, cell, rule, cut_layer, metal_layer, enclosure_nm)
            total += count
            if places:
                misses += len(places)
                shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:PLACES_SHOWN])
                more = f" and {len(places) - PLACES_SHOWN} more" if len(places) > PLACES_SHOWN else ""
                print(f"  miss {rule}: {len(places)} of {count} cuts enclosed by less than "
                      f"{enclosure_nm} nm on both pairs of opposite sides, at {shown}{more} um")
            else:
                print(f"  pass {rule}: {count} cuts, each enclosed by at least {enclosure_nm} nm "
                      f"on two opposite sides")
    except CannotRun as error:
        print(f"FAIL via_enclosure: cannot measure: {error}")
        sys.stdout.flush()
        sys.exit(1)
    if misses:
        print(f"FAIL via_enclosure: {misses} of {total} cuts in {cell.name} miss their enclosure")
        sys.stdout.flush()
        sys.exit(1)
    print(f"PASS via_enclosure: {total} cuts in {cell.name}, each enclosed on two opposite sides")


if __name__ == "__main__":
    main()
