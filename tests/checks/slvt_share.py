#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of a netlist or DEF
# ============================================================================
"""Usage: slvt_share.py FILE [--limit PERCENT] [--top MODULE]

FILE is a gate netlist (.v) or a layout (.def). Fill, tap and decap cells
are left out. Macros and partitions are listed but not counted.
"""

import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0

ASAP7_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)


class Unparsed(Exception):
    def __init__(self, text):
        super().__init__(" ".join(text.split())[:100])


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
def netlist_masters(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    # Escaped names end at white space and may hold any character
    text = re.sub(r"\\\S+", "escaped_name", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            current = re.match(r"module\s+(\w+)", statement).group(1)
            modules[current] = Counter()
        elif word == "endmodule":
            current = None
        elif current is None:
            raise Unparsed(statement)
        elif word in DECLARATIONS:
            continue
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise Unparsed(statement)
            modules[current][match.group(1)] += 1
    if not modules:
        raise Unparsed("no module")

    # Expand submodules from the top
    if top is None:
        used = {name for body in modules.values() for name in body if name in modules}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unparsed(f"top module is one of {tops}, give --top")
        top = tops[0]
    if top not in modules:
        raise Unparsed(f"no module {top}")

    def expand(name):
        flat = Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, count in expand(master).items():
                    flat[leaf] += count * number
            else:
                flat[master] += number
        return flat

    return expand(top)


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def def_masters(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unparsed("no COMPONENTS section")
    masters = Counter()
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"^-\s+\S+\s+(\S+)", statement)
        if not component:
            raise Unparsed(statement)
        masters[component.group(1)] += 1
    if sum(masters.values()) != int(match.group(1)):
        raise Unparsed(f"{sum(masters.values())} components read of {match.group(1)}")
    return masters


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    limit = LIMIT_PERCENT
    top = None
    if "--limit" in arguments:
        index = arguments.index("--limit")
        limit = float(arguments[index + 1])
        del arguments[index:index + 2]
    if "--top" in arguments:
        index = arguments.index("--top")
        top = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 1:
        print(__doc__)
        print("FAIL slvt_share: no input file")
        return 2
    path = arguments[0]

    try:
        text = open(path).read()
        masters = def_masters(text) if path.endswith(".def") else netlist_masters(text, top)
    except (OSError, Unparsed) as error:
        print(f"FAIL slvt_share {path}: can't read it ({error})")
        return 2

    flavors = Counter()
    physical = 0
    other = Counter()
    for master, number in masters.items():
        cell = ASAP7_CELL.match(master)
        if not cell:
            other[master] += number
        elif cell.group(2) not in FLAVORS:
            print(f"FAIL slvt_share {path}: unknown threshold flavor of {master}")
            return 2
        elif PHYSICAL.match(cell.group(1)):
            physical += number
        else:
            flavors[FLAVORS[cell.group(2)]] += number

    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt_share {path}: no standard cells found")
        return 2
    for flavor in FLAVORS.values():
        print(f"{flavor:<10} {flavors[flavor]:>8} {100.0 * flavors[flavor] / cells:6.2f} %")
    print(f"{'counted':<10} {cells:>8}")
    print(f"{'physical':<10} {physical:>8}")
    for master, number in sorted(other.items()):
        print(f"{'other':<10} {number:>8} {master}")

    share = 100.0 * flavors["SLVT"] / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt_share {path}: {share:.2f} % of {cells} cells, limit {limit:g} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
