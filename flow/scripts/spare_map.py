#!/usr/bin/env python3
"""Spare map of a level: every spare cell of its final DEF with its placement and
state."""
import argparse
import os
import sys

from check_spares import CELL_PINS, SPARE, Unparsed, parse_pins, read_def, read_text

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
USED_HELP = """The file given to --used holds one line per used spare: the instance, then
its new connections as pin=net pairs joined by commas (spare_3_nand_0
A=n_fix,B=n_hold,Y=n_out). A pin left out is unconnected. Blank lines and lines
that begin with # are ignored."""


def read_used(path, spares):
    used = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] in used:
            raise Unparsed(f"{path}:{number}: unparsed line")
        name = words[0]
        if name not in spares:
            raise Unparsed(f"{path}:{number}: {name} is not a spare cell of the DEF")
        pins = parse_pins(words[1], f"{path}:{number}")
        inputs, outputs = CELL_PINS.get(spares[name][0], ((), ()))
        extra = sorted(set(pins) - set(inputs + outputs))
        if extra:
            raise Unparsed(f"{path}:{number}: {name} has no pin {', '.join(extra)}")
        used[name] = pins
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USED_HELP)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("level")
    parser.add_argument("--used", metavar="FILE", help="used spares and their new connections")
    parser.add_argument("--out", required=True, help="map to write")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        spares = {name: component for name, component in design["components"].items() if SPARE.match(name)}
        if not spares:
            raise Unparsed(f"no spare cells in {args.def_file}")
        unplaced = sorted(name for name, (_, location) in spares.items() if location is None)
        if unplaced:
            raise Unparsed(f"unplaced spare cells: {', '.join(unplaced)}")
        used = read_used(args.used, spares) if args.used else {}
    except Unparsed as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    source = os.path.abspath(args.def_file)
    if source.startswith(ROOT + os.sep):
        source = os.path.relpath(source, ROOT)
    units = design["units"]
    lines = [f"# spare cells of {args.level}, written by flow/scripts/spare_map.py (make spare-map) from {source}",
             "# island, instance, cell, x and y of the origin in um, orientation, state, pin=net of a used spare"]
    for name in sorted(spares, key=lambda name: (int(SPARE.match(name).group(1)), name)):
        master, (x, y, orientation) = spares[name]
        island = SPARE.match(name).group(1)
        state, pins = ("used", ",".join(f"{pin}={net}" for pin, net in sorted(used[name].items()))) \
            if name in used else ("free", "-")
        lines.append(f"{island} {name} {master} {x / units:.3f} {y / units:.3f} {orientation} {state} {pins}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(spares)} spares, {len(used)} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
