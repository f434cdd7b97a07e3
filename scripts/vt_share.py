#!/usr/bin/env python3
# =============================================================================
# vt_share.py : SLVT share of standard cells per level
# =============================================================================
"""SLVT share of one level's standard cells.

Each file given is one level: a gate-level Verilog netlist, a DEF, or an
OpenROAD database (.odb, run under ``openroad -python``). Standard cells are
instances of ASAP7 masters (``*_ASAP7_75t_R``, ``_L``, ``_SL``). Tap, fill
and decap cells carry no logic and are left out of both counts. Hardened
blocks and SRAMs are no standard cells and are left out too, so a top level
counts only its own cells.
"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers: each returns a Counter of instance masters, flattened
# -----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(\[[^\]]*\])?\s*\(", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")


def read_verilog(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"module {name} has no header")
        masters = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Unreadable(f"module {name}: unparsed statement '{statement[:80]}'")
            masters[instance.group(1).lstrip("\\")] += 1
        modules[name] = masters
    if not modules:
        raise Unreadable("no module found")

    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise Unreadable(f"top module unclear among {roots}, name it with --top")
        top = roots[0]
    if top not in modules:
        raise Unreadable(f"module {top} not found")

    flat = {}

    def flatten(name, trail):
        if name in trail:
            raise Unreadable(f"module {name} instantiates itself")
        if name not in flat:
            total = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in flatten(master, trail | {name}).items():
                        total[leaf] += count * leaf_count
                else:
                    total[master] += count
            flat[name] = total
        return flat[name]

    return top, flatten(top, frozenset())


def read_def(path, top):
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable("no DESIGN or COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)} and lists {sum(masters.values())}")
    return top or design.group(1), masters


def read_odb(path, top):
    try:
        import odb
    except ImportError:
        raise Unreadable("an .odb needs OpenROAD's Python: openroad -python scripts/vt_share.py FILE.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise Unreadable("database holds no block")
    masters = Counter(instance.getMaster().getName() for instance in block.getInsts())
    return top or block.getName(), masters


# -----------------------------------------------------------------------------
# Share of one level
# -----------------------------------------------------------------------------

def judge(path, top, limit):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    reader = {".odb": read_odb, ".def": read_def}.get(path.suffix, read_verilog)
    level, masters = reader(path, top)

    physical = sum(n for m, n in masters.items() if STANDARD.search(m) and PHYSICAL.match(m))
    cells = sum(n for m, n in masters.items() if STANDARD.search(m) and not PHYSICAL.match(m))
    slvt = sum(n for m, n in masters.items() if SLVT.search(m) and not PHYSICAL.match(m))
    others = sorted({m for m in masters if not STANDARD.search(m)})
    if cells == 0:
        raise Unreadable(f"{level}: no standard cell found")

    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} vt_share {level}: SLVT {slvt} of {cells} standard cells "
          f"({share:.2f}%), limit {limit:g}% [{path}]")
    print(f"  left out: {physical} tap, fill and decap cells; "
          f"other masters {', '.join(others) if others else 'none'}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="one netlist, DEF or .odb per level")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    args = parser.parse_args()

    passed = True
    for name in args.files:
        try:
            passed &= judge(name, args.top, LIMIT_PCT)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            print(f"FAIL vt_share: cannot measure {name}: {error}")
            passed = False
    # Under openroad -python, sys.exit prints a traceback, so the status is
    # set directly.
    sys.stdout.flush()
    os._exit(0 if passed else 1)


if __name__ == "__main__":
    main()
