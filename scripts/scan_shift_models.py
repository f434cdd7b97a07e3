# =============================================================================
# scan_shift_models.py : simulation models of kit cells from Liberty
# =============================================================================
"""Reads the cells that a netlist uses from the ASAP7 Liberty files and writes
four-state Verilog models of them. Flops and latches update their outputs
10 ps after the clock, so a zero-delay clock tree can't race the data."""

import gzip
import re
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL_DELAY = "0.010"


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty groups
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "\\")):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_group(text):
    """One group and its nested groups; complex attributes are skipped."""
    stream = list(tokens(text))
    position = 0

    def group_at(kind):
        nonlocal position
        arguments = []
        assert stream[position] == "("
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position])
            position += 1
        position += 1
        group = Group(kind, arguments)
        if stream[position] != "{":
            raise LibertyError(f"group {kind} has no body")
        position += 1
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                group.attributes[name] = stream[position + 1]
                position += 2
                if position < len(stream) and stream[position] == ";":
                    position += 1
            elif stream[position] == "(":
                depth = 0
                start = position
                while True:
                    if stream[position] == "(":
                        depth += 1
                    elif stream[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
                if stream[position] == "{":
                    position = start
                    group.groups.append(group_at(name))
                elif stream[position] == ";":
                    position += 1
            else:
                raise LibertyError(f"unexpected '{stream[position]}' after {name}")
        position += 1
        return group

    kind = stream[0]
    position = 1
    return group_at(kind)


def cell_bodies(path, wanted):
    """Text of each wanted cell group in one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found[name] = text[match.start():index + 1]
                    break
    return found


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """AST of a Liberty function: ('var', n), ('const', v), ('not', a),
    ('and'|'or'|'xor', a, b)."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        token = peek()
        index += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternatives()
    if index != len(items):
        raise LibertyError(f"cannot read function '{text}'")
    return tree


def verilog(node, names=None):
    names = names or {}
    kind = node[0]
    if kind == "var":
        return names.get(node[1], node[1])
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], names)} {operator} {verilog(node[2], names)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

class Cell:
    """Pins, function and scan role of one kit cell."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin.arguments[0])
            elif direction == "output":
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                self.outputs[pin.arguments[0]] = parse_function(function) if function else None
        self.flop = (group.children("ff") or [None])[0]
        self.latch = (group.children("latch") or [None])[0]
        self.clock_gate = group.attributes.get("clock_gating_integrated_cell")
        self.pin_roles = {pin.arguments[0]: pin.attributes for pin in group.children("pin")}
        self.role, self.chain_input, self.chain_output, self.inverting = self.scan_role()

    def state_names(self, storage):
        return storage.arguments[0], storage.arguments[1]

    def scan_role(self):
        """How a chain passes the cell: scan flop (SI to its output), latch
        (data to output), buffer or inverter, or not at all."""
        if self.flop is not None and "SI" in self.inputs and "SE" in self.inputs:
            state, state_inverse = self.state_names(self.flop)
            next_state = parse_function(self.flop.attributes["next_state"])
            for output, function in self.outputs.items():
                if function is None:
                    continue
                kept = []
                for bit in (0, 1):
                    values = {name: 0 for name in self.inputs}
                    values.update({"SE": 1, "SI": bit})
                    stored = evaluate(next_state, values)
                    kept.append(evaluate(function, {state: stored, state_inverse: 1 - stored}))
                if kept in ([0, 1], [1, 0]):
                    return "flop", "SI", output, kept == [1, 0]
            raise LibertyError(f"{self.name}: no output follows SI")
        if self.latch is not None:
            state, state_inverse = self.state_names(self.latch)
            data = parse_function(self.latch.attributes["data_in"])
            if data[0] == "var" and data[1] in self.inputs:
                for output, function in self.outputs.items():
                    if function == ("var", state):
                        return "latch", data[1], output, False
                    if function == ("var", state_inverse):
                        return "latch", data[1], output, True
            return "other", None, None, False
        if self.flop is None and not self.clock_gate and len(self.inputs) == 1 and len(self.outputs) == 1:
            (output, function), = self.outputs.items()
            if function == ("var", self.inputs[0]):
                return "buffer", self.inputs[0], output, False
            if function == ("not", ("var", self.inputs[0])):
                return "buffer", self.inputs[0], output, True
        return "other", None, None, False

    # -------------------------------------------------------------------------
    # Verilog
    # -------------------------------------------------------------------------

    def model(self):
        ports = list(self.outputs) + self.inputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        for name in self.outputs:
            lines.append(f"  output {name};")
        for name in self.inputs:
            lines.append(f"  input  {name};")
        if self.clock_gate:
            lines += self.clock_gate_body()
        elif self.flop is not None:
            lines += self.flop_body()
        elif self.latch is not None:
            lines += self.latch_body()
        else:
            for name, function in self.outputs.items():
                if function is None:
                    raise LibertyError(f"{self.name}: output {name} has no function")
                lines.append(f"  assign {name} = {verilog(function)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def clock_gate_body(self):
        if self.clock_gate != "latch_posedge_precontrol":
            raise LibertyError(f"{self.name}: clock gate type {self.clock_gate} has no model")
        role = {}
        for pin, attributes in self.pin_roles.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise LibertyError(f"{self.name}: clock gate pins not all named")
        clock = role["clock_gate_clock_pin"]
        # The enable latch is open while the clock is low.
        return [
            "  reg enabled;",
            f"  always @({clock} or {role['clock_gate_enable_pin']} or {role['clock_gate_test_pin']})",
            f"    if ({clock} === 1'b0)",
            f"      enabled = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
            f"    else if ({clock} !== 1'b1)",
            "      enabled = 1'bx;",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;",
        ]

    def storage_common(self, storage):
        state, state_inverse = self.state_names(storage)
        names = {state: "state", state_inverse: "state_inverse"}
        lines = ["  reg state;", "  wire state_inverse = ~state;"]
        clear = storage.attributes.get("clear")
        preset = storage.attributes.get("preset")
        never = "1'b0"
        lines.append(f"  wire clear = {verilog(parse_function(clear)) if clear else never};")
        lines.append(f"  wire preset = {verilog(parse_function(preset)) if preset else never};")
        both = storage.attributes.get("clear_preset_var1", "X").upper()
        both_value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        for name, function in self.outputs.items():
            if function is None:
                raise LibertyError(f"{self.name}: output {name} has no function")
            lines.append(f"  assign {name} = {verilog(function, names)};")
        return lines, both_value

    def flop_body(self):
        lines, both_value = self.storage_common(self.flop)
        clocked_on = parse_function(self.flop.attributes["clocked_on"])
        lines.append(f"  wire clocked_on = {verilog(clocked_on)};")
        lines.append(f"  wire next_state = {verilog(parse_function(self.flop.attributes['next_state']))};")
        delay = SEQUENTIAL_DELAY
        lines += [
            "  always @(posedge clocked_on or posedge clear or posedge preset)",
            "    if (clear === 1'b1 && preset === 1'b1)",
            f"      state <= #{delay} {both_value};",
            "    else if (clear === 1'b1)",
            f"      state <= #{delay} 1'b0;",
            "    else if (preset === 1'b1)",
            f"      state <= #{delay} 1'b1;",
            "    else if (clear !== 1'b0 || preset !== 1'b0 || clocked_on !== 1'b1)",
            f"      state <= #{delay} 1'bx;",
            "    else",
            f"      state <= #{delay} next_state;",
        ]
        return lines

    def latch_body(self):
        lines, both_value = self.storage_common(self.latch)
        enable = parse_function(self.latch.attributes["enable"])
        data = parse_function(self.latch.attributes["data_in"])
        delay = SEQUENTIAL_DELAY
        lines += [
            f"  wire enable = {verilog(enable)};",
            f"  wire data = {verilog(data)};",
            "  always @(enable or data or clear or preset)",
            "    if (clear === 1'b1 && preset === 1'b1)",
            f"      state <= #{delay} {both_value};",
            "    else if (clear === 1'b1)",
            f"      state <= #{delay} 1'b0;",
            "    else if (preset === 1'b1)",
            f"      state <= #{delay} 1'b1;",
            "    else if (clear !== 1'b0 || preset !== 1'b0)",
            f"      state <= #{delay} 1'bx;",
            "    else if (enable === 1'b1)",
            f"      state <= #{delay} data;",
            "    else if (enable !== 1'b0 && state !== data)",
            f"      state <= #{delay} 1'bx;",
        ]
        return lines


# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

def liberty_files(platform, flavour):
    files = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
    return [path for path in files if "FAKE" not in path.name]


def read_cells(platform, names):
    """Cell objects for the given kit cell names; raises on any not found."""
    by_flavour = {}
    for name in names:
        match = KIT_CELL.match(name)
        if not match:
            raise LibertyError(f"{name} is not an ASAP7 cell")
        by_flavour.setdefault(match.group(1), set()).add(name)
    cells = {}
    for flavour, wanted in sorted(by_flavour.items()):
        files = liberty_files(platform, flavour)
        if not files:
            raise LibertyError(f"no {FLAVOURS[flavour]} Liberty under {platform}/lib/NLDM")
        for path in files:
            for name, body in cell_bodies(path, wanted - set(cells)).items():
                cells[name] = Cell(name, parse_group(body))
    missing = sorted(set(names) - set(cells))
    if missing:
        raise LibertyError(f"not in the Liberty files: {', '.join(missing[:5])}")
    return cells


def write_models(cells, target, generator):
    with Path(target).open("w") as out:
        out.write(f"// Written by {generator} from the ASAP7 Liberty files\n")
        out.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            out.write(cells[name].model())
            out.write("\n")
