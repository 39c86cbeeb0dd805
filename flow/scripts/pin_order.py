#!/usr/bin/env python3
"""Edge and order of every signal pin of a level, from its final DEF."""
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", re.M)
PIN = re.compile(r"^\s*- (\S+) \+ NET .*?;", re.M | re.S)
LAYER = re.compile(r"\+ LAYER (\S+)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    def_file, level = sys.argv[1], sys.argv[2]
    text = open(def_file).read()
    units = int(UNITS.search(text).group(1))
    x0, y0, x1, y1 = map(int, DIE.search(text).groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    edges = {"north": [], "east": [], "south": [], "west": []}
    for match in PIN.finditer(section):
        body = match.group(0)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        place = PLACED.search(body)
        if not place:
            print(f"FAIL: pin {match.group(1)} is not placed", file=sys.stderr)
            return 1
        x, y = map(int, place.groups())
        distance = {"north": y1 - y, "south": y - y0, "east": x1 - x, "west": x - x0}
        edge = min(distance, key=distance.get)
        along = x if edge in ("north", "south") else y
        edges[edge].append((along, match.group(1), LAYER.search(body).group(1)))
    print(f"# pin order of {level}, written by flow/scripts/pin_order.py from the final DEF")
    print(f"# die {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um")
    print("# edge, position along it in um (west to east, south to north), layer, pin")
    for edge, pins in edges.items():
        for along, name, layer in sorted(pins):
            print(f"{edge} {along / units:.3f} {layer} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
