#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell, flop and threshold counts of a netlist or DEF
# ============================================================================
"""Count the cells of a gate netlist (.v) or a layout (.def).

Usage: cell_count.py FILE

Logic cells are all standard cells but taps, fill and decap. The threshold
share counts logic cells by the library suffix (_R, _L, _SL).
"""

import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M)
    return re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    counts = Counter(masters(sys.argv[1]))
    logic = Counter()
    vt = Counter()
    macros = Counter()
    physical = 0
    for master, number in counts.items():
        match = STD_CELL.match(master)
        if not match:
            if master not in ("module", "endmodule", "input", "output", "wire", "assign"):
                macros[master] += number
            continue
        if PHYSICAL.match(match.group(1)):
            physical += number
            continue
        logic[match.group(1)] += number
        vt[match.group(2)] += number
    cells = sum(logic.values())
    flops = sum(n for name, n in logic.items() if FLOP.match(name))
    scan = sum(n for name, n in logic.items() if SCAN_FLOP.match(name))
    gates = sum(n for name, n in logic.items() if name.startswith("ICG"))
    print(f"{'file':<18} {sys.argv[1]}")
    print(f"{'logic_cells':<18} {cells}")
    print(f"{'flops':<18} {flops}")
    print(f"{'scan_flops':<18} {scan}")
    print(f"{'clock_gates':<18} {gates}")
    print(f"{'physical_cells':<18} {physical}")
    for tag in ("L", "R", "SL"):
        share = 100.0 * vt[tag] / cells if cells else 0.0
        print(f"{'vt_' + tag:<18} {vt[tag]:>7} {share:6.2f} %")
    for master, number in sorted(macros.items()):
        print(f"{'macro ' + master:<18} {number}")


if __name__ == "__main__":
    main()
