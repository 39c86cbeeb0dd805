#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
LIMIT_PCT = 0.5

# kit cell families
KIT_CELL = re.compile(r"([A-Z][A-Z0-9_]*?)(?:x(?:p?\d+)\w*)?_ASAP7_75t_\w+")
FAMILIES = [
    ("flop", re.compile(r"(ASYNC_)?(SDF[HL]|DFF\w*|DHL|DLL)")),
    ("gate", re.compile(r"ICG")),
    ("repeater", re.compile(r"BUF|INV|CKINVDC|HB\d")),
    ("tie", re.compile(r"TIE(HI|LO)")),
    ("physical", re.compile(r"TAPCELL|FILLER|DECAP")),
    ("logic", re.compile(r"A2O1A1I|A2O1A1O1I|O2A1O1I|N?AND[2-5]|N?OR[2-5]|XN?OR2|AOI?\d+|OAI?\d+|MAJI?|FA|HA")),
]

CLOCK_BUFFER = re.compile(r"clkbuf_(?:leaf_|link_)?(?:\d+_)*(?:_f_)?(.*)")
HOLD_BUFFER = re.compile(r"hold\d+$")

CLASSES = [
    ("flop", "flip-flops"),
    ("clock", "clock buffers"),
    ("gate", "clock gates"),
    ("logic", "other logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
]

LEVELS = {
    "tile": {
        "units": [
            ("delay", r"u_delay_line_\d+|u_delay_pointer"),
            ("pe", r"u_pe_\d+"),
            ("switch", r"u_switch"),
            ("context", r"u_context"),
            ("glue", r"spare_\d+"),
        ],
        "rows": [
            ("delay", "delay lines"),
            ("write_bus", "  of which write-bus buffers"),
            ("pe", "PEs"),
            ("switch", "word switch"),
            ("context", "configuration store"),
            ("glue", "clock tree and glue"),
        ],
        "clock": "glue",
        "write_bus": r"u_delay_line_\d+\.(g_entry\[\d+\]\.entry_word|g_stage\[\d+\]\.stage_data)\[",
        "macros": {},
    },
    "top": {
        "units": [
            ("register_port", r"u_register_port"),
            ("egress", r"u_egress"),
            ("ingress", r"u_ingress"),
            ("phase_sequencer", r"u_phase_sequencer"),
            ("context_loader", r"u_context_loader"),
            ("channels", r"u_channel_r\d+_c\d+"),
            ("resets", r"u_reset_pipeline|u_[a-z]+_reset_sync"),
            ("spares", r"spare_\d+"),
            ("tiles", r"u_tile_r\d+_c\d+"),
        ],
        "rows": [
            ("register_port", "register port"),
            ("egress", "egress"),
            ("ingress", "ingress"),
            ("phase_sequencer", "phase sequencer"),
            ("context_loader", "context loader"),
            ("channels", "channel stages"),
            ("resets", "reset pipeline and synchronizers"),
            ("spares", "spares"),
            ("clock", "clock tree"),
            ("links", "links into the tiles"),
            ("glue", "ports and glue"),
        ],
        "clock": "clock",
        "write_bus": None,
        "macros": {"boiro_tile": "eight tiles (macro_power_mw)"},
    },
}


class Unparsed(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# instance power table
def read_table(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise Unparsed(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise Unparsed(f"{path}: no column {', '.join(missing)} in the header ({' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}

    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unparsed(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        name = fields[index["instance"]].replace("\\", "")
        cell = fields[index["cell"]]
        if not name or not cell:
            raise Unparsed(f"{path}:{number}: no instance or cell")
        if name in table:
            raise Unparsed(f"{path}:{number}: {name} listed twice")
        watts = {}
        for column in COLUMNS[2:]:
            text = fields[index[column]]
            try:
                watts[column] = float(text)
            except ValueError:
                raise Unparsed(f"{path}:{number}: {column} '{text}' is not a number")
            if not math.isfinite(watts[column]) or watts[column] < 0:
                raise Unparsed(f"{path}:{number}: {column} is {text}")
        parts = watts["internal_w"] + watts["switching_w"] + watts["leakage_w"]
        if abs(parts - watts["total_w"]) > 1e-3 * watts["total_w"] + 1e-12:
            raise Unparsed(f"{path}:{number}: total_w {watts['total_w']:g} is not the sum of its parts, {parts:g}")
        table[name] = (cell, watts["total_w"] * 1e3)
    if not table:
        raise Unparsed(f"{path}: no instances")
    return table


def read_figures(path, names, optional):
    text = read_text(path)
    try:
        figures = json.loads(text).get("figures")
    except (ValueError, AttributeError) as error:
        raise Unparsed(f"{path}: {error}")
    if not isinstance(figures, dict):
        raise Unparsed(f"{path}: no figures")
    values = {}
    for name in names:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unparsed(f"{path}: no figures.{name}")
        values[name] = float(value)
    for name in optional:
        value = figures.get(name)
        if isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value):
            values[name] = float(value)
    return values


# flat structural netlist
STATEMENTS = {"assign", "reg", "tri", "supply0", "supply1", "parameter", "localparam", "defparam",
              "always", "initial", "generate", "function", "task"}
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), read_text(path),
                  flags=re.S)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.end())
        position = match.end()
        escaped, name, constant, number, other = match.groups()
        if escaped:
            tokens.append(("name", escaped.replace("\\", ""), line))
        elif name:
            tokens.append(("name", name, line))
        elif constant:
            tokens.append(("constant", constant, line))
        elif number:
            tokens.append(("number", number, line))
        elif other:
            tokens.append(("symbol", other, line))

    instances = {}
    ports = {}
    modules = 0
    at = 0

    def fail(message):
        line = tokens[min(at, len(tokens) - 1)][2] if tokens else 1
        raise Unparsed(f"{path}:{line}: {message}")

    def take(kind=None, value=None):
        nonlocal at
        if at >= len(tokens):
            fail("the netlist ends early")
        token = tokens[at]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"'{token[1]}' where {value or kind} was expected")
        at += 1
        return token[1]

    def peek():
        return tokens[at][1] if at < len(tokens) else None

    def bit_select(name):
        if peek() == "[":
            take()
            bit = take("number")
            take("symbol", "]")
            return f"{name}[{bit}]"
        return name

    def connection():
        if peek() == "{":
            take()
            nets = []
            while True:
                nets += connection()
                if peek() == "}":
                    take()
                    return nets
                take("symbol", ",")
        if at < len(tokens) and tokens[at][0] == "constant":
            take()
            return [None]
        return [bit_select(take("name"))]

    while at < len(tokens):
        word = peek()
        if word == "module":
            modules += 1
            if modules > 1:
                fail("a second module; a flat netlist is expected")
            while take() != ";":
                pass
        elif word == "endmodule":
            take()
        elif word in STATEMENTS:
            fail(f"cannot read '{word}'; a netlist of cells and wires is expected")
        elif word in ("input", "output", "inout", "wire"):
            take()
            bits = [None]
            if peek() == "[":
                take()
                high = int(take("number"))
                take("symbol", ":")
                low = int(take("number"))
                take("symbol", "]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = take("name")
                if word != "wire":
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = word
                if peek() == ";":
                    take()
                    break
                take("symbol", ",")
        elif at < len(tokens) and tokens[at][0] == "name" and modules:
            cell = take("name")
            name = take("name")
            if name in instances:
                fail(f"instance {name} twice")
            take("symbol", "(")
            pins = {}
            while peek() != ")":
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                pins[pin] = connection() if peek() != ")" else []
                take("symbol", ")")
                if peek() == ",":
                    take()
            take("symbol", ")")
            take("symbol", ";")
            instances[name] = (cell, pins)
        else:
            fail(f"cannot read '{word}'")
    if not instances:
        raise Unparsed(f"{path}: no instances")
    return instances, ports


def cell_kind(cell, macros):
    if cell in macros:
        return "macro"
    match = KIT_CELL.fullmatch(cell)
    if match:
        for kind, family in FAMILIES:
            if family.fullmatch(match.group(1)):
                return kind
    raise Unparsed(f"cell {cell} is of no known class")


# fan-out and clock nets
def connect(instances, ports, kinds):
    # Every pin of a macro is taken as a load. Only nets that a cell drives are
    # followed, and on those the macro's pins can only be inputs.
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if kinds[name] != "macro" and pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = None
        else:
            loads[port].append((None, port))

    fanout = {}
    for name, (cell, pins) in instances.items():
        if kinds[name] != "macro":
            fanout[name] = [load for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets if net
                            for load in loads[net] if load[0] != name]

    # Clock nets are traced back from the clock pins through repeaters and clock
    # gates, then forward from the roots, so that branches to macros count too.
    passes = {"repeater": ("A",), "gate": ("CLK",)}
    roots = set()
    seen = set()
    stack = [net for name, (cell, pins) in instances.items() if kinds[name] in ("flop", "gate")
             for net in pins.get("CLK", []) if net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is not None and kinds[source] in passes:
            stack += [net for pin in passes[kinds[source]] for net in instances[source][1].get(pin, []) if net]
        else:
            roots.add(net)

    clock = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in clock:
            continue
        clock.add(net)
        for name, pin in loads[net]:
            if name is not None and pin in passes.get(kinds[name], ()):
                stack += [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets if net]
    return fanout, clock


# loads reached through placed cells
def gather(starts, through, fanout, leaf):
    memo = {}
    for start in starts:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded:
                if name in memo:
                    continue
                # A loop among placed cells adds nothing on its second pass.
                memo[name] = None
                stack.append((name, True))
                stack += [(load, False) for load, pin in fanout[name] if load in through and load not in memo]
                continue
            counts = collections.Counter()
            for load, pin in fanout[name]:
                if load in through:
                    counts.update(memo.get(load) or {})
                else:
                    counts[leaf(load, pin)] += 1
            memo[name] = counts
    return memo


def breakdown(level, run):
    spec = LEVELS[level]
    macros = spec["macros"]
    table = read_table(os.path.join(run, "power", "instances.tsv"))
    instances, ports = read_netlist(os.path.join(run, "layout", "final.v"))
    names = ["power_mw"] + (["macro_power_mw"] if macros else [])
    figures = read_figures(os.path.join(run, "report.json"), names, ("sequential_power_mw", "clock_power_mw"))

    kinds = {name: cell_kind(cell, macros) for name, (cell, watts) in table.items()}

    # table against netlist
    for name, (cell, pins) in instances.items():
        if name not in table:
            raise Unparsed(f"{name} ({cell}) of final.v is not in instances.tsv")
        if cell != table[name][0]:
            raise Unparsed(f"{name} is {cell} in final.v and {table[name][0]} in instances.tsv")
    for name, kind in kinds.items():
        if kind != "physical" and name not in instances:
            raise Unparsed(f"{name} ({table[name][0]}) of instances.tsv is not in final.v")

    # units by name, clock buffers by the net in theirs
    pattern = re.compile("|".join(f"(?P<{key}_{index}>{regex})" for index, (key, regex) in enumerate(spec["units"])))

    def unit(name):
        clock_buffer = CLOCK_BUFFER.fullmatch(name)
        text = clock_buffer.group(1) if clock_buffer else name
        match = pattern.match(text)
        if match and (match.end() == len(text) or text[match.end()] in "._"):
            return match.lastgroup.rsplit("_", 1)[0]
        if re.match(r"u_[a-z]", text):
            raise Unparsed(f"{name} belongs to no unit of the {level}")
        return None

    units = {name: unit(name) for name in table}
    fanout, clock = connect(instances, ports, kinds)
    on_clock = {name for name, (cell, pins) in instances.items() if kinds[name] == "repeater"
                and any(net in clock for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets)}

    # Cells without a unit in their name go to the unit of the loads they reach.
    placed = {name for name in instances if units[name] is None and kinds[name] in ("repeater", "logic")
              and not CLOCK_BUFFER.fullmatch(name)}
    write_bus = re.compile(spec["write_bus"]) if spec["write_bus"] else None

    def leaf(load, pin):
        if load is None:
            return ("glue", False)
        if kinds[load] == "macro":
            return ("links", False)
        entry = bool(write_bus and pin == "D" and write_bus.match(load))
        return (units[load] or "glue", entry)

    repeaters = [name for name in instances if kinds[name] == "repeater" and name not in on_clock]
    reached = gather(sorted(placed) + repeaters, placed, fanout, leaf)

    # rows and columns
    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.defaultdict(collections.Counter)
    for name, (cell, watts) in table.items():
        kind = kinds[name]
        row = "tiles" if kind == "macro" else units[name]
        if name in placed:
            votes = collections.Counter()
            for (key, entry), count in reached[name].items():
                votes[key] += count
            ranked = votes.most_common(2)
            row = ranked[0][0] if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]) else None

        if kind == "macro":
            column = "macro"
        elif name in on_clock or CLOCK_BUFFER.fullmatch(name):
            column = "clock"
        elif kind in ("flop", "gate"):
            column = kind
        elif name in placed and kind == "repeater":
            column = "hold" if HOLD_BUFFER.match(name) else "repair"
        else:
            column = "logic"

        if row in (None, "glue"):
            row = spec["clock"] if column == "clock" else "glue"
        rows[row][column] += watts
        if kind != "physical":
            cells[row][column] += 1

        loads = reached.get(name)
        if write_bus and kind == "repeater" and loads and column != "clock":
            entries = sum(count for (key, entry), count in loads.items() if entry)
            if 2 * entries > sum(loads.values()):
                rows["write_bus"][column] += watts
                cells["write_bus"][column] += 1

    for key in rows:
        if key not in dict(spec["rows"]) and key != "tiles":
            raise Unparsed(f"cells placed in {key}, which the {level} has no row for")
    return spec, rows, cells, figures


def show(level, run, spec, rows, cells, figures):
    width = 34
    macro = figures.get("macro_power_mw")
    own_rows = [key for key, label in spec["rows"] if key != "write_bus"]
    own = sum(sum(rows[key].values()) for key in own_rows)
    tiles = sum(rows["tiles"].values()) + macro if macro is not None else 0.0
    total = own + tiles

    def line(label, count, values, power):
        columns = "".join(f"{values[key]:16.3f}" if key in values else f"{'-':>16}" for key, head in CLASSES)
        print(f"{label:{width}}{count:>7}{columns}{power:10.3f}{100 * power / total:7.1f}%")

    print(f"{level} power by unit and cell class, mW, from {run}")
    print(f"{'':{width}}{'cells':>7}" + "".join(f"{head:>16}" for key, head in CLASSES) + f"{'all':>10}{'share':>8}")
    for key, label in spec["rows"]:
        line(label, sum(cells[key].values()), rows[key], sum(rows[key].values()))

    sums = collections.defaultdict(float)
    counts = collections.Counter()
    for key in own_rows:
        for column, value in rows[key].items():
            sums[column] += value
        counts.update(cells[key])
    line("top's own cells" if macro is not None else "total", sum(counts.values()), sums, own)
    if macro is not None:
        for label in spec["macros"].values():
            line(label, sum(cells["tiles"].values()), {}, tiles)
        line("total", sum(counts.values()) + sum(cells["tiles"].values()), {}, total)
    print(f"{'cells':{width}}{'':7}" + "".join(f"{counts[key]:16}" for key, head in CLASSES))

    # the sign-off's own groups, for comparison
    groups = [(sums["flop"], "flip-flops", "sequential_power_mw"),
              (sums["clock"] + sums["gate"], "clock buffers and gates", "clock_power_mw")]
    shown = [f"{label} {value:.3f} mW, {name} {figures[name]:.3f} mW" for value, label, name in groups if name in figures]
    if shown:
        print("against the sign-off's groups: " + "; ".join(shown))

    checks = [("the table", total, figures["power_mw"], "power_mw")]
    if macro is not None:
        checks = [("the table and macro_power_mw", total, figures["power_mw"], "power_mw"),
                  ("the top's own cells", own, figures["power_mw"] - macro, "power_mw less macro_power_mw")]
    status = 0
    for label, summed, expected, source in checks:
        difference = 100 * abs(summed - expected) / expected if expected > 0 else math.inf
        verdict = "pass" if difference <= LIMIT_PCT else "FAIL"
        print(f"{verdict}: {level}, {label} {summed:.3f} mW against {source} {expected:.3f} mW, "
              f"{difference:.2f}% apart (at most {LIMIT_PCT}%)")
        if verdict == "FAIL":
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and cell class")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("run", help="the sign-off run's folder")
    args = parser.parse_args()
    try:
        result = breakdown(args.level, args.run)
    except Unparsed as error:
        print(f"FAIL: {args.level} power breakdown: {error}")
        return 1
    return show(args.level, args.run, *result)


if __name__ == "__main__":
    sys.exit(main())
