#!/usr/bin/env python3
# =============================================================================
# switch_simulation_models.py : timed ASAP7 cell models for SDF annotation
# =============================================================================
"""Cell models whose module paths are the Liberty's delay arcs.

The platform's Verilog models hold the cell functions, for RVT only, in
1 ns / 10 ps, with conditional module paths and timing checks. Each model is
copied under the names the netlists use, in 1 ns / 1 ps, with one
unconditional path for every input and output that a Liberty delay arc
joins, which is what an IOPATH of the annotated SDF matches. Timing checks
are left out, and their delayed copies of the inputs become the inputs.
"""

import gzip
import re
from pathlib import Path

KIT_CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
KIT_GROUPS = {
    "AO":     ("asap7sc7p5t_AO_RVT_TT_201020.v",     "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz"),
    "INVBUF": ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"),
    "OA":     ("asap7sc7p5t_OA_RVT_TT_201020.v",     "asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz"),
    "SIMPLE": ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz"),
    "SEQ":    ("asap7sc7p5t_SEQ_RVT_TT_220101.v",    "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"),
}
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge",
               "falling_edge", "preset", "clear", "three_state_enable", "three_state_disable"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty delay arcs
# -----------------------------------------------------------------------------

def liberty_arcs(path):
    """{base cell name: [(related pin, output pin), ...]} of the delay arcs."""
    opener = gzip.open if str(path).endswith(".gz") else open
    arcs = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = timing_depth = None
    related = timing_type = None
    with opener(path, "rt") as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
            if match:
                cell = KIT_CELL.sub(lambda m: m.group(1), match.group(1))
                arcs.setdefault(cell, [])
                cell_depth = depth
            elif cell and re.match(r"pin\s*\(", stripped) and stripped.endswith("{"):
                pin = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped).group(1)
                pin_depth = depth
            elif pin and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
                timing_depth = depth
                related = timing_type = None
            elif timing_depth is not None:
                match = re.match(r"related_pin\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    related = match.group(1)
                match = re.match(r"timing_type\s*:\s*\"?(\w+)\"?", stripped)
                if match:
                    timing_type = match.group(1)

            depth += stripped.count("{") - stripped.count("}")
            if timing_depth is not None and depth <= timing_depth:
                if related and (timing_type or "combinational") in DELAY_TYPES:
                    arc = (related, pin)
                    if arc not in arcs[cell]:
                        arcs[cell].append(arc)
                timing_depth = None
            if pin_depth is not None and depth <= pin_depth:
                pin = pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = cell_depth = None
    return arcs


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def kit_modules(path):
    """Modules and UDPs of one kit file, keyed by base name."""
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
        modules[KIT_CELL.sub(lambda m: m.group(1), match.group(1))] = match.group(0)
    primitives = re.findall(r"^primitive\s+\w+.*?^endprimitive\b", text, re.M | re.S)
    return modules, primitives


def timed_model(base, flavour, body, arcs):
    name = f"{base}_ASAP7_75t_{flavour}"
    body = KIT_CELL.sub(lambda m: f"{m.group(1)}_ASAP7_75t_{flavour}", body)
    body = re.sub(r"// Timing\b.*?(?=\bspecify\b|\bendmodule\b)", "", body, flags=re.S)
    body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
    body = re.sub(r"^\s*wire\s+[\w\s,]*;\s*$", lambda m: "" if _only_ports(m.group(0), body) else m.group(0),
                  body, flags=re.M)
    paths = "".join(f"\t\t({source} => {target}) = 0;\n" for source, target in arcs)
    block = f"specify\n{paths}\tendspecify" if paths else ""
    body, count = re.subn(r"\bspecify\b.*?\bendspecify\b", lambda m: block, body, flags=re.S)
    if count == 0 and paths:
        body = re.sub(r"\bendmodule\b", lambda m: f"\t{block}\nendmodule", body, count=1)
    return f"`timescale 1ns/1ps\n`celldefine\n{body}\n`endcelldefine\n", name


def _only_ports(declaration, body):
    """True when a wire declaration names only ports, as the delayed copies do."""
    names = re.findall(r"\w+", declaration)[1:]
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", body)
    ports = set(re.findall(r"\w+", header.group(1))) if header else set()
    return bool(names) and set(names) <= ports


def write_models(cells, kit_dir, library_dir, target):
    """Models of the named cells (as the netlists name them) into target."""
    kit_dir, library_dir = Path(kit_dir), Path(library_dir)
    wanted = {}
    for cell in cells:
        match = KIT_CELL.fullmatch(cell)
        if not match:
            raise ModelError(f"{cell} is not an ASAP7 cell name")
        if not PHYSICAL_ONLY.match(match.group(1)):
            wanted.setdefault(match.group(1), set()).add(match.group(2))

    written = {}
    primitives = []
    for group, (model_file, liberty_file) in KIT_GROUPS.items():
        model_path, liberty_path = kit_dir / model_file, library_dir / liberty_file
        for path in (model_path, liberty_path):
            if not path.is_file():
                raise ModelError(f"{path} not found")
        modules, group_primitives = kit_modules(model_path)
        needed = [base for base in wanted if base in modules]
        if not needed:
            continue
        arcs = liberty_arcs(liberty_path)
        primitives += group_primitives
        for base in needed:
            if base not in arcs:
                raise ModelError(f"{base} has no cell in {liberty_file}")
            for flavour in sorted(wanted[base]):
                text, name = timed_model(base, flavour, modules[base], arcs[base])
                written[name] = (text, arcs[base])

    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavours in wanted.items()
                     for flavour in flavours if f"{base}_ASAP7_75t_{flavour}" not in written)
    if missing:
        raise ModelError(f"no kit model for {', '.join(missing)}")

    with open(target, "w") as out:
        out.write("// Written by scripts/switch_simulation_models.py from the ASAP7 platform's\n"
                  "// Verilog models and the delay arcs of its Liberty files\n")
        out.write("`timescale 1ns/1ps\n")
        for primitive in dict.fromkeys(primitives):
            out.write(primitive + "\n\n")
        for name in sorted(written):
            out.write(written[name][0] + "\n")
    return {name: arcs for name, (_, arcs) in written.items()}
