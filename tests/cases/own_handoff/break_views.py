#!/usr/bin/env python3
# =============================================================================
# break_views.py : broken copies of hand-off views
# =============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"break_views: {message}")
    sys.exit(1)


# =============================================================================
# Text views
# =============================================================================

def lef_drop_pin(arguments):
    with open(arguments.input) as lef:
        text = lef.read()
    pattern = re.compile(r"^  PIN " + re.escape(arguments.name) + r"\n.*?^  END "
                         + re.escape(arguments.name) + r"\n", re.MULTILINE | re.DOTALL)
    text, count = pattern.subn("", text)
    if count != 1:
        fail(f"{arguments.input} has {count} pins {arguments.name}")
    with open(arguments.output, "w") as lef:
        lef.write(text)


def liberty_group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced Liberty group")


def liberty_drop_pin(arguments):
    with open(arguments.input) as liberty:
        text = liberty.read()
    found = list(re.finditer(r'^\s*pin\("' + re.escape(arguments.name) + r'"\)\s*\{',
                             text, re.MULTILINE))
    if len(found) != 1:
        fail(f"{arguments.input} has {len(found)} pins {arguments.name}")
    start = found[0].start()
    text = text[:start] + text[liberty_group_end(text, start):]
    with open(arguments.output, "w") as liberty:
        liberty.write(text)


def liberty_rename(arguments):
    with open(arguments.input) as liberty:
        text = liberty.read()
    text, count = re.subn(r"^library\s*\(\s*\S+?\s*\)", f"library ({arguments.name})", text,
                          count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"{arguments.input} has no library name")
    with open(arguments.output, "w") as liberty:
        liberty.write(text)


def sdc_drop(arguments):
    with open(arguments.input) as sdc:
        lines = sdc.readlines()
    kept = [line for line in lines if not re.search(arguments.pattern, line)]
    if len(kept) == len(lines):
        fail(f"no line of {arguments.input} matches {arguments.pattern}")
    with open(arguments.output, "w") as sdc:
        sdc.writelines(kept)
    print(f"dropped {len(lines) - len(kept)} lines matching {arguments.pattern}")


def spef_drop_net(arguments):
    """Drops the first net that has a driver and a load."""
    dropped = None
    block = []
    with open(arguments.input) as spef, open(arguments.output, "w") as output:
        for line in spef:
            if block:
                block.append(line)
                if line.startswith("*END"):
                    connections = sum(1 for entry in block if entry.startswith(("*I ", "*P ")))
                    if dropped is None and connections >= 2:
                        dropped = block[0].split()[1]
                    else:
                        output.writelines(block)
                    block = []
            elif line.startswith("*D_NET"):
                block = [line]
            else:
                output.write(line)
    if dropped is None:
        fail(f"{arguments.input} has no net with a load")
    print(f"dropped net {dropped}")


# =============================================================================
# GDS
# =============================================================================

def layer_map(path):
    with open(path) as technology:
        text = technology.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def gds_shift_outline(arguments):
    import klayout.db as db
    layout, top = read_gds(arguments.input)
    index = layout.find_layer(*layer_map(arguments.technology)["DIEAREA"])
    shapes = list(top.shapes(index).each()) if index is not None else []
    if len(shapes) != 1:
        fail(f"{arguments.input} has {len(shapes)} die area shapes")
    shift = db.Trans(round(arguments.dx / layout.dbu), 0)
    top.shapes(index).transform(shapes[0], shift)
    layout.write(arguments.output)


def gds_drop_label(arguments):
    import klayout.db as db
    layout, top = read_gds(arguments.input)
    removed = 0
    for name, (layer, datatype) in layer_map(arguments.technology).items():
        index = layout.find_layer(layer, datatype)
        if not name.endswith(".LABEL") or index is None:
            continue
        shapes = top.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            if shape.text.string == arguments.name:
                shapes.erase(shape)
                removed += 1
    if not removed:
        fail(f"{arguments.input} has no label {arguments.name}")
    layout.write(arguments.output)


def gds_clear_cell(arguments):
    layout, top = read_gds(arguments.input)
    cell = layout.cell(arguments.name)
    if cell is None or cell.cell_index() == top.cell_index():
        fail(f"{arguments.input} has no child cell {arguments.name}")
    cell.clear_shapes()
    layout.write(arguments.output)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    actions = {
        "lef-drop-pin": (lef_drop_pin, ["name"]),
        "liberty-drop-pin": (liberty_drop_pin, ["name"]),
        "liberty-rename": (liberty_rename, ["name"]),
        "sdc-drop": (sdc_drop, ["pattern"]),
        "spef-drop-net": (spef_drop_net, []),
        "gds-shift-outline": (gds_shift_outline, ["technology", "dx"]),
        "gds-drop-label": (gds_drop_label, ["technology", "name"]),
        "gds-clear-cell": (gds_clear_cell, ["name"]),
    }
    for command, (_, options) in actions.items():
        sub = commands.add_parser(command)
        sub.add_argument("--input", required=True)
        sub.add_argument("--output", required=True)
        for option in options:
            sub.add_argument(f"--{option}", required=True, type=float if option == "dx" else str)
    arguments = parser.parse_args()
    actions[arguments.command][0](arguments)
    print(f"{arguments.command}: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
