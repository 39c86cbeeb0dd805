#!/usr/bin/env python3
import argparse
import re
import sys

LAYERS = ("M2", "M3", "M4", "M5")

ENTRY = (
    re.compile(r"violation type: (Horizontal|Vertical) congestion$"),
    re.compile(r"\tsrcs:( net:\S+)*$"),
    re.compile(r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
    re.compile(r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer -$"),
)
RESOURCE_ROW = re.compile(r"(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$")
CONGESTION_ROW = re.compile(r"(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)$")


class Unparsed(Exception):
    pass


def read_gcells(path):
    grid = {"layers": {}, "capacity": {}, "usage": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            try:
                key = fields[0]
                if key == "units":
                    grid["units"] = int(fields[1])
                elif key in ("die", "core"):
                    grid[key] = tuple(int(value) for value in fields[1:5])
                elif key in ("grid_x", "grid_y"):
                    grid[key] = [int(value) for value in fields[1:]]
                elif key == "layer" and fields[2] in ("HORIZONTAL", "VERTICAL"):
                    grid["layers"][fields[1]] = fields[2]
                elif key == "gcell" and len(fields) == 6:
                    cell = (fields[1], int(fields[2]), int(fields[3]))
                    grid["capacity"][cell] = float(fields[4])
                    grid["usage"][cell] = float(fields[5])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise Unparsed(f"{path}:{number}: {line.rstrip()}")
    for key in ("units", "die", "core", "grid_x", "grid_y"):
        if key not in grid:
            raise Unparsed(f"{path}: no {key} line")
    if tuple(sorted(grid["layers"])) != LAYERS:
        raise Unparsed(f"{path}: layers {sorted(grid['layers'])}, not {list(LAYERS)}")
    expected = len(LAYERS) * len(grid["grid_x"]) * len(grid["grid_y"])
    if len(grid["capacity"]) != expected:
        raise Unparsed(f"{path}: {len(grid['capacity'])} gcell lines, not {expected}")
    return grid


def read_report(path, grid):
    with open(path) as file:
        lines = file.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) % 4:
        raise Unparsed(f"{path}: {len(lines)} lines, not whole entries of 4")
    entries = {}
    units = grid["units"]
    for start in range(0, len(lines), 4):
        matches = [pattern.match(line) for pattern, line in zip(ENTRY, lines[start:start + 4])]
        if not all(matches):
            bad = next(index for index, match in enumerate(matches) if not match)
            raise Unparsed(f"{path}:{start + bad + 1}: {lines[start + bad]}")
        direction = "HORIZONTAL" if matches[0].group(1) == "Horizontal" else "VERTICAL"
        capacity, usage, congestion = (int(value) for value in matches[2].groups())
        x_low, y_low = (round(float(value) * units) for value in matches[3].groups()[:2])
        if x_low not in grid["grid_x"] or y_low not in grid["grid_y"]:
            raise Unparsed(f"{path}:{start + 4}: corner off the gcell grid")
        cell = (direction, grid["grid_x"].index(x_low), grid["grid_y"].index(y_low))
        if cell in entries:
            raise Unparsed(f"{path}:{start + 4}: second entry for {cell}")
        entries[cell] = (capacity, usage, congestion)
    return entries


def read_log(path):
    with open(path) as file:
        text = file.read()
    resources_at = text.rfind("Routing resources analysis:")
    congestion_at = text.rfind("Final congestion report:")
    if resources_at < 0 or congestion_at < resources_at:
        raise Unparsed(f"{path}: no resource table followed by a final congestion table")
    derated = {}
    for line in text[resources_at:congestion_at].splitlines():
        match = RESOURCE_ROW.match(line.strip())
        if match:
            derated[match.group(1)] = int(match.group(4))
    totals = {}
    for line in text[congestion_at:].splitlines()[3:]:
        if line.startswith("---"):
            break
        match = CONGESTION_ROW.match(line.strip())
        if not match:
            raise Unparsed(f"{path}: congestion row {line!r}")
        layer, resource, demand, percent, _, _, overflow = match.groups()
        totals[layer] = (int(resource), int(demand), float(percent), int(overflow))
    for layer in LAYERS:
        if layer not in derated or layer not in totals:
            raise Unparsed(f"{path}: no row for {layer}")
    return derated, totals


def check(grid, entries, derated, totals):
    faults = []
    capacity, usage, layers = grid["capacity"], grid["usage"], grid["layers"]
    last_x, last_y = len(grid["grid_x"]) - 1, len(grid["grid_y"]) - 1

    # The grid gives each layer's full tracks as capacity and counts blocked
    # tracks as usage, so only usage less capacity compares with the router's
    # figures. The last column (horizontal) and row (vertical) have no edge.
    for layer in LAYERS:
        cells = [cell for cell in capacity if cell[0] == layer
                 and not (layers[layer] == "HORIZONTAL" and cell[1] == last_x)
                 and not (layers[layer] == "VERTICAL" and cell[2] == last_y)]
        margin = sum(usage[cell] - capacity[cell] for cell in cells)
        overflow = sum(max(0.0, usage[cell] - capacity[cell]) for cell in cells)
        resource, demand, _, router_overflow = totals[layer]
        if resource != derated[layer]:
            faults.append(f"{layer}: resource {resource} against derated {derated[layer]}")
        if margin != demand - resource:
            faults.append(f"{layer}: usage less capacity {margin:.0f}, router {demand - resource}")
        if overflow != router_overflow:
            faults.append(f"{layer}: overflow {overflow:.0f}, router {router_overflow}")

    for direction in ("HORIZONTAL", "VERTICAL"):
        members = [layer for layer in LAYERS if layers[layer] == direction]
        for x in range(last_x + 1):
            for y in range(last_y + 1):
                margin = sum(usage[(layer, x, y)] - capacity[(layer, x, y)] for layer in members)
                overflow = sum(max(0.0, usage[(layer, x, y)] - capacity[(layer, x, y)])
                               for layer in members)
                entry = entries.get((direction, x, y))
                if entry is None:
                    if overflow > 0:
                        faults.append(f"{direction} gcell ({x}, {y}): overflow {overflow:.0f}, not in report")
                elif entry[1] - entry[0] != margin or entry[2] != overflow:
                    faults.append(f"{direction} gcell ({x}, {y}): report {entry}, grid margin "
                                  f"{margin:.0f} overflow {overflow:.0f}")
    return faults


def centred(lines, end, low, high):
    edges = lines + [end]
    return [index for index in range(len(lines)) if low <= (edges[index] + edges[index + 1]) / 2 <= high]


def core_cells(grid):
    x_low, y_low, x_high, y_high = grid["core"]
    return (centred(grid["grid_x"], grid["die"][2], x_low, x_high),
            centred(grid["grid_y"], grid["die"][3], y_low, y_high))


def table(label, grid, entries, totals):
    columns, rows = core_cells(grid)
    cells = [(x, y) for x in columns for y in rows]
    capacity, usage, layers = grid["capacity"], grid["usage"], grid["layers"]
    over = {layer: {cell for cell in cells if usage[(layer, *cell)] > capacity[(layer, *cell)]}
            for layer in LAYERS}
    any_layer = set().union(*over.values())
    inside = set(cells)
    reported = {(x, y) for (_, x, y) in entries if (x, y) in inside}
    if reported != any_layer:
        raise Unparsed(f"{len(reported)} core gcells in the report, {len(any_layer)} over in the grid")

    units = grid["units"]
    pitch = grid["grid_x"][1] - grid["grid_x"][0]
    last = grid["die"][2] - grid["grid_x"][-1]
    lines = [
        f"build              {label}",
        f"gcell              {pitch / units:.2f} um, last column and row {last / units:.2f} um",
        f"gcells in die      {len(grid['grid_x'])} x {len(grid['grid_y'])} = "
        f"{len(grid['grid_x']) * len(grid['grid_y'])}",
        f"gcells in core     {len(columns)} x {len(rows)} = {len(cells)} (centre inside the core)",
        "",
        f"{'layers':18} {'gcells over':>11} {'fraction':>9}",
        f"{'any of M2 to M5':18} {len(any_layer):11d} {100 * len(any_layer) / len(cells):8.2f}%",
    ]
    for layer in LAYERS:
        lines.append(f"{layer:18} {len(over[layer]):11d} {100 * len(over[layer]) / len(cells):8.2f}%")
    for name, members in (("H (M2, M4)", ("M2", "M4")), ("V (M3, M5)", ("M3", "M5"))):
        both = over[members[0]] | over[members[1]]
        lines.append(f"{name:18} {len(both):11d} {100 * len(both) / len(cells):8.2f}%")
    edges = [cell for cell in capacity if usage[cell] > capacity[cell]]
    tracks = sum(usage[cell] - capacity[cell] for cell in edges)
    lines += ["", f"overflow of the pass, whole die: {tracks:.0f} tracks on {len(edges)} gcell edges",
              "", "router's totals, whole die (tracks)",
              f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>7} {'overflow':>9}"]
    for layer in LAYERS:
        resource, demand, percent, overflow = totals[layer]
        lines.append(f"{layer:6} {resource:9d} {demand:9d} {percent:6.2f}% {overflow:9d}")
    lines += map_lines(columns, rows, any_layer)
    return "\n".join(lines) + "\n"


def map_lines(columns, rows, over, bins=10):
    # gcells over capacity per bin of the core, north row first
    counts = {}
    for x, y in over:
        key = (bins * columns.index(x) // len(columns), bins * rows.index(y) // len(rows))
        counts[key] = counts.get(key, 0) + 1
    lines = ["", f"gcells over capacity on any layer, core in {bins} x {bins} bins, north at the top"]
    for row in reversed(range(bins)):
        lines.append(" ".join(f"{counts.get((column, row), 0):4d}" if counts.get((column, row)) else "   ."
                              for column in range(bins)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, help="most gcells over capacity on any layer, percent")
    args = parser.parse_args()
    try:
        grid = read_gcells(args.gcells)
        entries = read_report(args.report, grid)
        derated, totals = read_log(args.log)
        faults = check(grid, entries, derated, totals)
        if faults:
            for fault in faults[:20]:
                print(f"FAIL {fault}")
            print(f"FAIL {len(faults)} disagreements between the gcell grid and the router's figures")
            return 1
        text = table(args.label, grid, entries, totals)
    except (OSError, Unparsed) as error:
        print(f"FAIL {error}")
        return 1
    print(text, end="")
    print("pass per-layer grid agrees exactly with the report and the router's totals")
    with open(args.out, "w") as file:
        file.write(text)
    if args.limit is not None:
        share = float(re.search(r"any of M2 to M5 +\d+ +([\d.]+)%", text).group(1))
        if share > args.limit:
            print(f"FAIL {share:.2f}% of the core's gcells over capacity, at most {args.limit:g}%")
            return 1
        print(f"pass {share:.2f}% of the core's gcells over capacity, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
