#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin positions of a routed level as a Tcl table
# ============================================================================
"""Write the signal pins of a DEF as a Tcl list for the level's floorplan."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: no PINS section in {path}")
    pins = []
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        if "USE SIGNAL" not in block and "USE CLOCK" not in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not placed:
            sys.exit(f"pin_table: pin {name} has no layer or location")
        x, y = int(placed.group(1)), int(placed.group(2))
        if y == die[1] or abs(y - die[1]) < abs(y - die[3]):
            side = "south"
        else:
            side = "north"
        pins.append((name, layer.group(1), x / units, side))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_file)
    with open(arguments.output, "w") as handle:
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# pins.tcl : partition pin positions, generated\n")
        handle.write("# " + "=" * 76 + "\n")
        handle.write("# Written by flow/lib/pin_table.py from %s.\n" % arguments.source)
        handle.write("# Each row: pin, layer, x in um, edge.\n")
        handle.write("set pin_table {\n")
        for name, layer, x, side in sorted(pins, key=lambda pin: (pin[3], pin[2], pin[0])):
            handle.write("  {%s %s %.3f %s}\n" % (name, layer, x, side))
        handle.write("}\n")
    print(f"pin_table: {len(pins)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
