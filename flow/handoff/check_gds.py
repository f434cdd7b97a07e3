#!/usr/bin/env python3
# =============================================================================
# check_gds.py : GDS read back against the level's LEF
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


# =============================================================================
# LEF abstract
# =============================================================================

class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rects = []


def read_lef(path):
    """Outline and pin rectangles of the single macro in an abstract."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False

    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            keyword = words[0]

            # Obstructions only end
            if in_obs:
                if keyword == "END":
                    in_obs = False
                continue

            if in_port:
                if keyword == "END":
                    in_port = False
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pin.rects.append((layer, values))
                else:
                    raise ValueError(f"{path}:{number}: port statement {keyword} is not read")
                continue

            if pin is not None:
                if keyword == "PORT":
                    in_port = True
                elif keyword == "USE":
                    pin.use = words[1]
                elif keyword == "END" and len(words) > 1 and words[1] == pin.name:
                    pins[pin.name] = pin
                    pin = None
                elif keyword not in ("DIRECTION", "SHAPE", "ANTENNADIFFAREA",
                                     "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA"):
                    raise ValueError(f"{path}:{number}: pin statement {keyword} is not read")
                continue

            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"{path}:{number}: an origin other than 0 0 is not read")
            elif keyword == "PIN":
                pin = Pin(words[1])
            elif keyword == "OBS":
                in_obs = True

    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    return macro, size, pins


# =============================================================================
# Kit layer map
# =============================================================================

def read_layer_map(path):
    """Layer name to (layer, datatype), from the kit's KLayout technology."""
    with open(path) as technology:
        text = technology.read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    if "DIEAREA" not in found:
        raise ValueError(f"{path}: no DIEAREA layer in the layer map")
    return found


# =============================================================================
# Checks
# =============================================================================

class Findings:
    def __init__(self):
        self.count = 0

    def fail(self, message):
        self.count += 1
        if self.count <= 50:
            print(f"FAIL: {message}")


def layer_index(layout, layers, name):
    if name not in layers:
        return None
    return layout.find_layer(*layers[name])


def to_box(values, dbu):
    left, bottom, right, top = (round(value / dbu) for value in values)
    return db.Box(left, bottom, right, top)


def check_outline(layout, top, layers, size, findings):
    dbu = layout.dbu
    outline = to_box((0.0, 0.0, size[0], size[1]), dbu)
    index = layer_index(layout, layers, "DIEAREA")
    shapes = [] if index is None else list(top.shapes(index).each())
    if len(shapes) != 1:
        findings.fail(f"{len(shapes)} die area shapes in {top.name}, expected 1")
    for shape in shapes:
        if shape.bbox() != outline:
            findings.fail(f"die area {shape.dbbox()} differs from the LEF outline "
                          f"{outline.to_dtype(dbu)}")
    if (outline + top.bbox()) != outline:
        findings.fail(f"shapes of {top.name} reach {top.dbbox()}, outside the LEF outline "
                      f"{outline.to_dtype(dbu)}")
    return outline


def check_pins(layout, top, layers, pins, findings):
    dbu = layout.dbu
    pin_regions = {}
    labels = {}
    for name, (layer, datatype) in layers.items():
        if name.endswith(".PIN"):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                pin_regions[name[:-4]] = db.Region(top.shapes(index))
        elif name.endswith(".LABEL"):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    labels.setdefault(text.string, []).append((name[:-6], text.x, text.y))

    for pin in pins.values():
        if not pin.rects:
            findings.fail(f"pin {pin.name} has no shape in the LEF")
            continue
        labelled = False
        for layer, values in pin.rects:
            box = to_box(values, dbu)
            region = pin_regions.get(layer)
            if region is None or not (db.Region(box) - region).is_empty():
                findings.fail(f"pin {pin.name}: {layer} {box.to_dtype(dbu)} is not covered "
                              f"by a {layer}.PIN shape")
            for label_layer, x, y in labels.get(pin.name, []):
                if label_layer == layer and box.contains(db.Point(x, y)):
                    labelled = True
        if not labelled:
            findings.fail(f"pin {pin.name} has no label on its pin shapes")

    for text in sorted(labels):
        if text not in pins:
            findings.fail(f"label {text} names no pin of the LEF")


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts


def check_block(layout, top, name, path, findings):
    """A hardened block's cell is the block's own GDS, merged in full."""
    block_layout = db.Layout()
    block_layout.read(path)
    block_tops = block_layout.top_cells()
    if len(block_tops) != 1 or block_tops[0].name != name:
        findings.fail(f"{path} has top cells {[cell.name for cell in block_tops]}, expected {name}")
        return
    reference = block_tops[0]

    cell = layout.cell(name)
    copies = 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell.name == name)
    if cell is None or copies == 0:
        findings.fail(f"{top.name} places no {name}")
        return
    if cell.dbbox() != reference.dbbox():
        findings.fail(f"{name} spans {cell.dbbox()} in {top.name} and {reference.dbbox()} in {path}")
    merged = shape_counts(layout, cell)
    own = shape_counts(block_layout, reference)
    if merged != own:
        layers = sorted(set(merged) | set(own))
        differing = [f"{layer}/{datatype}: {merged.get((layer, datatype), 0)} against "
                     f"{own.get((layer, datatype), 0)}" for layer, datatype in layers
                     if merged.get((layer, datatype), 0) != own.get((layer, datatype), 0)]
        findings.fail(f"{name} in {top.name} is not the block's GDS ({'; '.join(differing[:5])})")
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    own_children = sorted(block_layout.cell(index).name for index in reference.each_child_cell())
    if children != own_children:
        findings.fail(f"{name} in {top.name} has {len(children)} child cells, "
                      f"its own GDS {len(own_children)}")
    print(f"{name}: {copies} copies, {sum(merged.values())} shapes in the merged cell "
          f"and {sum(own.values())} in its own GDS")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout .lyt")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block that the GDS must merge")
    arguments = parser.parse_args()

    findings = Findings()
    macro, size, pins = read_lef(arguments.lef)
    layers = read_layer_map(arguments.technology)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        findings.fail(f"top cells {[cell.name for cell in tops]}, expected {macro} alone")
    top = layout.cell(macro)
    if top is None:
        print(f"FAIL check_gds {macro}: no cell {macro} in {arguments.gds}")
        return 1

    check_outline(layout, top, layers, size, findings)
    check_pins(layout, top, layers, pins, findings)
    for block in arguments.block:
        name, path = block.split("=", 1)
        check_block(layout, top, name, path, findings)

    supplies = sum(1 for pin in pins.values() if pin.use in ("POWER", "GROUND"))
    print(f"{macro}: outline {size[0]} x {size[1]} um, {len(pins) - supplies} signal and "
          f"{supplies} supply pins read from the LEF")
    if findings.count:
        print(f"FAIL check_gds {macro}: {findings.count} findings")
        return 1
    print(f"PASS check_gds {macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
