#!/usr/bin/env python3
# =============================================================================
# bump_sites.py : top bump sites as sign-off power sources
# =============================================================================
"""Print the top's bump sites as the [power] sources of its sign-off file.

The sites follow the rule of the block specification, section 7.3. They
form a checkerboard at a 40 um pitch of 16 um pads, as many columns and
rows as fit wholly inside the die, centred on it. Columns are then moved
to the nearest x = 0 (mod 8) um at which every pad covers two whole M9
straps of each net. Site (i, j) is VDD where i + j is even. A site feeds
its own net at three points on each of its two straps. The script fails
when no site fits or a rail gets none.
"""

import argparse
import math
import sys

PITCH = 40.0
PAD = 16.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)

# M9 straps of the top grid, centres from the die origin
STRAP_PITCH = 8.0
STRAP_WIDTH = 2.0
STRAP_CENTRE = {"VDD": 2.0, "VSS": 6.0}

# Straps under a pad at x = 0 (mod 8), relative to its centre
PAD_STRAPS = {"VDD": (-6.0, 2.0), "VSS": (-2.0, 6.0)}


class NoSite(Exception):
    pass


def strap_centres(width, margin):
    """M9 strap centres per net, as the grid draws them.

    The grid starts with the first VDD strap that lies wholly in the core,
    and every VSS strap follows a VDD strap, so no VSS strap lies west of it.
    """
    west = margin + STRAP_WIDTH / 2
    east = width - margin - STRAP_WIDTH / 2
    first = STRAP_CENTRE["VDD"] + STRAP_PITCH * math.ceil((west - STRAP_CENTRE["VDD"]) / STRAP_PITCH - 1e-9)
    centres = {"VDD": set(), "VSS": set()}
    x = first
    while x <= east + 1e-9:
        centres["VDD"].add(round(x, 3))
        if x + STRAP_CENTRE["VSS"] - STRAP_CENTRE["VDD"] <= east + 1e-9:
            centres["VSS"].add(round(x + STRAP_CENTRE["VSS"] - STRAP_CENTRE["VDD"], 3))
        x += STRAP_PITCH
    return centres


def count_fitting(extent):
    count = int(math.floor((extent - PAD) / PITCH + 1e-9)) + 1
    return max(count, 0)


def columns_serve(columns, straps):
    for x in columns:
        for net, offsets in PAD_STRAPS.items():
            for offset in offsets:
                if round(x + offset, 3) not in straps[net]:
                    return False
    return True


def bump_sites(width, height, margin):
    """Sites as (x, y, net) tuples."""
    columns = count_fitting(width)
    rows = count_fitting(height)
    if columns * rows < 2:
        raise NoSite(f"{columns} x {rows} sites fit a {width} x {height} um die, so a rail has none")

    span = PITCH * (columns - 1)
    centred = (width - span) / 2
    straps = strap_centres(width, margin)
    candidates = sorted(
        (STRAP_PITCH * k for k in range(int(width // STRAP_PITCH) + 2)),
        key=lambda x: (abs(x - centred), x),
    )
    for west in candidates:
        if west - PAD / 2 < -1e-9 or west + span + PAD / 2 > width + 1e-9:
            continue
        xs = [west + PITCH * i for i in range(columns)]
        if columns_serve(xs, straps):
            break
    else:
        raise NoSite(f"no position of {columns} columns puts every pad over two whole straps of each net")

    south = (height - PITCH * (rows - 1)) / 2
    sites = []
    for j in range(rows):
        for i in range(columns):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            sites.append((round(xs[i], 3), round(south + PITCH * j, 3), net))
    return sites


def number(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def sources(sites, net):
    points = []
    for x, y, site_net in sites:
        if site_net != net:
            continue
        for offset in PAD_STRAPS[net]:
            for dy in POINT_OFFSETS:
                points.append(f'["M9", {number(x + offset)}, {number(y + dy)}]')
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, default=(466.56, 233.28), metavar=("WIDTH", "HEIGHT"),
                        help="die outline in um")
    parser.add_argument("--margin", type=float, default=3.024, help="core margin at the west and east edges in um")
    parser.add_argument("--table", action="store_true", help="print the sites by row instead of the TOML list")
    args = parser.parse_args()

    try:
        sites = bump_sites(args.die[0], args.die[1], args.margin)
    except NoSite as error:
        print(f"bump_sites: {error}", file=sys.stderr)
        return 1

    if args.table:
        for y in sorted({site[1] for site in sites}):
            for net in ("VDD", "VSS"):
                xs = ", ".join(number(x) for x, row, site_net in sites if row == y and site_net == net)
                print(f"{number(y)}  {net}  {xs}")
        return 0

    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for point in sources(sites, net):
            print(f"  {point},")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
