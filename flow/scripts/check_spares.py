#!/usr/bin/env python3
"""Spare-cell islands of a level: their contents and connections, their agreement
with the netlist and the spare map, and the distance of every cell to them."""
import argparse
import os
import re
import sys

ISLAND = [
    ("dff_0", "SDFHx1_ASAP7_75t_L"),
    ("dff_1", "SDFHx1_ASAP7_75t_L"),
    ("nand_0", "NAND2x1_ASAP7_75t_L"),
    ("nand_1", "NAND2x1_ASAP7_75t_L"),
    ("nor_0", "NOR2x1_ASAP7_75t_L"),
    ("nor_1", "NOR2x1_ASAP7_75t_L"),
    ("inv_0", "INVx1_ASAP7_75t_L"),
    ("inv_1", "INVx1_ASAP7_75t_L"),
    ("and", "AND2x2_ASAP7_75t_L"),
    ("or", "OR2x2_ASAP7_75t_L"),
    ("xor", "XOR2x1_ASAP7_75t_L"),
    ("aoi", "AOI22x1_ASAP7_75t_L"),
    ("oai", "OAI22x1_ASAP7_75t_L"),
    ("buf_0", "BUFx4_ASAP7_75t_L"),
    ("buf_1", "BUFx4_ASAP7_75t_L"),
    ("tie", "TIELOx1_ASAP7_75t_L"),
]
ISLAND_CELLS = dict(ISLAND)
KINDS = ["dff", "nand", "nor", "inv", "and", "or", "xor", "aoi", "oai", "buf"]

# signal pins of each spare cell, inputs then outputs
CELL_PINS = {
    "SDFHx1_ASAP7_75t_L": (("CLK", "D", "SE", "SI"), ("QN",)),
    "NAND2x1_ASAP7_75t_L": (("A", "B"), ("Y",)),
    "NOR2x1_ASAP7_75t_L": (("A", "B"), ("Y",)),
    "INVx1_ASAP7_75t_L": (("A",), ("Y",)),
    "AND2x2_ASAP7_75t_L": (("A", "B"), ("Y",)),
    "OR2x2_ASAP7_75t_L": (("A", "B"), ("Y",)),
    "XOR2x1_ASAP7_75t_L": (("A", "B"), ("Y",)),
    "AOI22x1_ASAP7_75t_L": (("A1", "A2", "B1", "B2"), ("Y",)),
    "OAI22x1_ASAP7_75t_L": (("A1", "A2", "B1", "B2"), ("Y",)),
    "BUFx4_ASAP7_75t_L": (("A",), ("Y",)),
    "TIELOx1_ASAP7_75t_L": ((), ("L",)),
}

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINVDC)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SHOWN = 4


class Unparsed(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# LEF: size, class and signal pin directions of every macro
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
            elif pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del macros[macro]["pins"][pin]
                pin = None
            elif not pin and words[0] == "CLASS":
                macros[macro]["class"] = words[1]
            elif not pin and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{path}:{number}: unparsed SIZE")
                macros[macro]["size"] = (float(words[1]), float(words[3]))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unparsed(f"LEF macro {name} has no SIZE")
    return macros


# DEF: components, pins and the connections of every net
def def_section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        raise Unparsed(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise Unparsed(f"{path}: {name} has no END")
    statements = [part.strip() for part in text[start.end():end].split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(start.group(1)):
        raise Unparsed(f"{path}: {name} holds {len(statements)} statements, its header says {start.group(1)}")
    return statements


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
DEF_PIN = re.compile(r"^-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$", re.S)
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\S+)")
NET = re.compile(r"^-\s+(\S+)((?:\s*\([^()]*\))*)\s*(.*)$", re.S)
CONNECTION = re.compile(r"\(([^()]*)\)")


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    design = {"units": int(units.group(1)), "components": {}, "ports": {}, "nets": {}, "pin_net": {}}

    for statement in def_section(text, "COMPONENTS", path):
        match = COMPONENT.match(statement)
        if not match:
            raise Unparsed(f"{path}: unparsed component: {statement[:80]}")
        place = PLACEMENT.search(match.group(3))
        if not place and "UNPLACED" not in match.group(3):
            raise Unparsed(f"{path}: unparsed component: {statement[:80]}")
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        design["components"][unescape(match.group(1))] = (match.group(2), location)

    for statement in def_section(text, "PINS", path):
        match = DEF_PIN.match(statement)
        if not match:
            raise Unparsed(f"{path}: unparsed pin: {statement[:80]}")
        direction = DIRECTION.search(match.group(3))
        design["ports"][unescape(match.group(1))] = direction.group(1) if direction else "INOUT"

    for statement in def_section(text, "NETS", path):
        match = NET.match(statement)
        if not match or (match.group(3) and not match.group(3).startswith("+")):
            raise Unparsed(f"{path}: unparsed net: {statement[:80]}")
        net = unescape(match.group(1))
        connections = []
        for group in CONNECTION.findall(match.group(2)):
            words = group.split()
            if len(words) < 2 or words[0] == "*" or words[2:] not in ([], ["+", "SYNTHESIZED"]):
                raise Unparsed(f"{path}: net {net}: unparsed connection ( {group.strip()} )")
            connection = (unescape(words[0]), unescape(words[1]))
            connections.append(connection)
            design["pin_net"][connection] = net
        design["nets"][net] = connections
    return design


# Verilog: one flat module, its instances and simple assignments
VERILOG_TOKEN = re.compile(
    r"(\s+|//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        space, escaped, word, number, symbol = match.groups()
        if space is not None:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = list(verilog_tokens(read_text(path)))
        self.position = 0
        self.instances = {}
        self.alias = {}
        self.parse()

    def fail(self, what):
        context = " ".join(value for _, value in self.tokens[max(0, self.position - 6):self.position + 4])
        raise Unparsed(f"{self.path}: {what} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}")
        self.position += 1
        return token[1]

    def taking(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False

    def reference(self):
        if self.peek()[0] == "number":
            return self.take()
        name = self.take("name")
        if self.taking("["):
            index = self.take("number")
            if self.taking(":"):
                index += ":" + self.take("number")
            self.take("symbol", "]")
            name = f"{name}[{index}]"
        return name

    def expression(self):
        if self.peek() == ("symbol", ")"):
            return None
        if self.taking("{"):
            parts = [self.expression()]
            while self.taking(","):
                parts.append(self.expression())
            self.take("symbol", "}")
            return "{" + ",".join(str(part) for part in parts) + "}"
        return self.reference()

    def parse(self):
        self.take("name", "module")
        self.take("name")
        if self.taking("("):
            while not self.taking(")"):
                self.take()
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                while not self.taking(";"):
                    self.take()
            elif keyword == "assign":
                left = self.reference()
                self.take("symbol", "=")
                right = self.reference()
                self.take("symbol", ";")
                self.join(left, right)
            else:
                self.instance(keyword)
        if self.peek()[0] != "end":
            self.fail("more than one module")

    def instance(self, master):
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while not self.taking(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            pins[pin] = self.expression()
            self.take("symbol", ")")
            self.taking(",")
        self.take("symbol", ";")
        self.instances[name] = (master, pins)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[left] = right

    def same(self, first, second):
        if first is None or second is None:
            return first == second
        return self.root(first) == self.root(second)


# spare map: island, instance, cell, x, y, orientation, state, pin=net pairs
def read_map(path):
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        match = SPARE.match(words[1]) if len(words) == 8 else None
        if not match or match.group(1) != words[0] or words[6] not in ("free", "used") \
                or (words[6] == "free") != (words[7] == "-"):
            raise Unparsed(f"{path}:{number}: unparsed line")
        try:
            x, y = float(words[3]), float(words[4])
        except ValueError:
            raise Unparsed(f"{path}:{number}: unparsed line")
        pins = parse_pins(words[7], f"{path}:{number}") if words[6] == "used" else {}
        if words[1] in spares:
            raise Unparsed(f"{path}:{number}: {words[1]} listed twice")
        spares[words[1]] = {"cell": words[2], "x": x, "y": y, "orientation": words[5],
                            "state": words[6], "pins": pins}
    return spares


def parse_pins(field, where):
    pins = {}
    for pair in field.split(","):
        pin, equals, net = pair.partition("=")
        if not equals or not pin or not net or pin in pins:
            raise Unparsed(f"{where}: unparsed pin=net pair '{pair}'")
        pins[pin] = net
    return pins


def listing(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def report(name, problems, figures):
    if problems:
        print(f"FAIL: {name}: {figures}, {len(problems)} wrong: {listing(problems)}")
    else:
        print(f"pass: {name}: {figures}")
    return not problems


class Level:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.connections = design["nets"]
        self.pin_net = design["pin_net"]

    def master(self, instance):
        return self.design["components"][instance][0]

    def drives(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.design["ports"].get(pin) == "INPUT"
        macro = self.macros.get(self.master(instance)) if instance in self.design["components"] else None
        return bool(macro) and macro["pins"].get(pin) == "OUTPUT"

    def driver(self, net):
        drivers = [connection for connection in self.connections.get(net, []) if self.drives(connection)]
        return drivers[0] if len(drivers) == 1 else None

    def pin_of(self, instance, direction):
        pins = [pin for pin, way in self.macros[self.master(instance)]["pins"].items() if way == direction]
        return pins[0] if len(pins) == 1 else None

    def trace_back(self, net):
        """The driver reached from a net back through buffers and inverters,
        the last net and the count of inverters passed."""
        seen, inverters = set(), 0
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not REPEATER.match(self.master(driver[0])):
                return driver, net, inverters
            inverters += bool(INVERTER.match(self.master(driver[0])))
            net = self.pin_net.get((driver[0], self.pin_of(driver[0], "INPUT")))
        return None, net, inverters

    def describe(self, connection, net):
        if connection is None:
            return f"no single driver of {net}"
        if connection[0] == "PIN":
            return f"port {connection[1]}"
        return f"{connection[0]} {connection[1]} ({self.master(connection[0])})"

    def scan_loads(self, net, inverters=0, seen=None):
        """Loads of a scan output net that are not scan inputs, and the count of
        those that are, followed through buffers and inverters."""
        seen = seen or set()
        seen.add(net)
        wrong, good = [], 0
        for connection in self.connections.get(net, []):
            if self.drives(connection):
                continue
            instance, pin = connection
            master = "" if instance == "PIN" else self.master(instance)
            scan_input = (instance == "PIN" and pin.startswith("scan_out[")) \
                or (SCAN_FLOP.match(master) and pin == "SI") \
                or (instance.endswith("_scan_mux") and pin == "B1") \
                or (master and self.macros[master]["class"] == "BLOCK" and pin.startswith("scan_in["))
            if scan_input and inverters % 2 == 0:
                good += 1
            elif scan_input:
                wrong.append(f"{instance} {pin} inverted")
            elif REPEATER.match(master):
                output = self.pin_net.get((instance, self.pin_of(instance, "OUTPUT")))
                if output is None or output in seen:
                    wrong.append(f"{instance} drives nothing")
                else:
                    passed = inverters + bool(INVERTER.match(master))
                    more_wrong, more_good = self.scan_loads(output, passed, seen)
                    wrong += more_wrong
                    good += more_good
            else:
                wrong.append(f"{instance} {pin} ({master})" if instance != "PIN" else f"port {pin}")
        return wrong, good


def free_checks(level, spares, used, tie_nets):
    tie_problems, output_problems, enable_problems, clock_problems, chain_problems = [], [], [], [], []
    tie_pins = output_pins = flops = paired = 0
    for name in sorted(spares, key=lambda name: (spares[name][0], name)):
        island, suffix, cell = spares[name]
        if name in used or suffix == "tie":
            continue
        inputs, outputs = CELL_PINS[cell]
        flop = cell.startswith("SDF")
        for pin in inputs:
            if flop and pin != "D":
                continue
            tie_pins += 1
            net = level.pin_net.get((name, pin))
            if tie_nets.get(island) is None:
                tie_problems.append(f"{name} {pin}, island {island} has no tie net")
            elif net != tie_nets[island]:
                tie_problems.append(f"{name} {pin} on {net or 'nothing'}")
        if not flop:
            for pin in outputs:
                output_pins += 1
                net = level.pin_net.get((name, pin))
                loads = [c for c in level.connections.get(net, []) if c != (name, pin)] if net else []
                if loads:
                    output_problems.append(f"{name} {pin} on {net} with {len(loads)} loads")
            continue

        flops += 1
        root, last, inverters = level.trace_back(level.pin_net.get((name, "SE")))
        if root != ("PIN", "scan_en"):
            enable_problems.append(f"{name} SE from {level.describe(root, last)}")
        elif inverters % 2:
            enable_problems.append(f"{name} SE from scan_en through {inverters} inverters")
        paired += inverters > 0

        root, last, _ = level.trace_back(level.pin_net.get((name, "CLK")))
        if root and root[0] != "PIN" and CLOCK_GATE.match(level.master(root[0])):
            clock_problems.append(f"{name} CLK behind clock gate {root[0]}")
        elif root != ("PIN", "clk"):
            clock_problems.append(f"{name} CLK from {level.describe(root, last)}")

        root, last, inverters = level.trace_back(level.pin_net.get((name, "SI")))
        master = "" if not root or root[0] == "PIN" else level.master(root[0])
        from_scan = root is not None and root[0] != name and (
            (root[0] == "PIN" and root[1].startswith("scan_in["))
            or (FLOP.match(master) and root[1] == "QN")
            or (master and level.macros[master]["class"] == "BLOCK" and root[1].startswith("scan_out[")))
        if not from_scan:
            chain_problems.append(f"{name} SI from {level.describe(root, last)}")
        elif inverters % 2:
            chain_problems.append(f"{name} SI from {level.describe(root, last)} through {inverters} inverters")
        scan_out = level.pin_net.get((name, "QN"))
        wrong, good = level.scan_loads(scan_out) if scan_out else ([], 0)
        if wrong or not good:
            chain_problems.append(f"{name} QN loads {listing(wrong) if wrong else 'no scan input'}")

    results = [
        report("free spare inputs on their island's tie net", tie_problems, f"{tie_pins} pins"),
        report("free spare outputs without load", output_problems, f"{output_pins} pins"),
        report("free spare flops enabled by scan_en", enable_problems,
               f"{flops} flops, {paired} of them through inverter pairs"),
        report("free spare flops on a leaf of clk with no clock gate", clock_problems, f"{flops} flops"),
        report("free spare flops in a scan chain", chain_problems, f"{flops} flops"),
    ]
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    count = parser.add_mutually_exclusive_group(required=True)
    count.add_argument("--islands", type=int, help="exact island count")
    count.add_argument("--min-islands", type=int, help="least island count")
    parser.add_argument("--limit", type=float, required=True, help="largest distance to a complete island, um")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        netlist = Netlist(args.netlist)
        spare_map = read_map(args.map_file)
    except Unparsed as error:
        print(f"FAIL: {error}")
        return 1
    level = Level(design, macros)
    components = design["components"]
    units = design["units"]
    status = True

    unknown = sorted({master for master, _ in components.values() if master not in macros})
    if unknown:
        print(f"FAIL: masters not in the LEF files: {listing(unknown)}")
        return 1

    # islands and their contents
    spares = {}
    islands = {}
    for name, (master, _) in components.items():
        match = SPARE.match(name)
        if match:
            island, suffix = int(match.group(1)), match.group(2)
            spares[name] = (island, suffix, master)
            islands.setdefault(island, {})[suffix] = (name, master)
    if not spares:
        print(f"FAIL: no spare cells in {args.def_file}")
        return 1
    numbers = sorted(islands)
    gaps = sorted(set(range(len(numbers))) - set(numbers))
    wanted = f"exactly {args.islands}" if args.islands is not None else f"at least {args.min_islands}"
    enough = len(numbers) == args.islands if args.islands is not None else len(numbers) >= args.min_islands
    count_problems = ([] if enough else [f"{len(numbers)} islands"]) + [f"island {gap} absent" for gap in gaps]
    status &= report("island count", count_problems, f"{len(numbers)} against {wanted}")

    mix_problems = []
    complete = []
    for island in numbers:
        cells = islands[island]
        problems = []
        for suffix, cell in ISLAND:
            if suffix not in cells:
                problems.append(f"island {island} lacks spare_{island}_{suffix} ({cell})")
            elif cells[suffix][1] != cell:
                problems.append(f"{cells[suffix][0]} is {cells[suffix][1]}, not {cell}")
        for suffix, (name, master) in sorted(cells.items()):
            if suffix not in ISLAND_CELLS or name != f"spare_{island}_{suffix}":
                problems.append(f"island {island} has extra {name} ({master})")
        mix_problems += problems
        if not problems:
            complete.append(island)
    status &= report("island contents", mix_problems, f"{len(complete)} of {len(numbers)} islands complete")

    known = {name: spare for name, spare in spares.items() if spare[1] in ISLAND_CELLS and spare[2] == ISLAND_CELLS[spare[1]]}
    pin_problems = []
    for cell in sorted({spare[2] for spare in known.values()}):
        inputs, outputs = CELL_PINS[cell]
        lef_pins = macros[cell]["pins"]
        expected = {pin: "INPUT" for pin in inputs} | {pin: "OUTPUT" for pin in outputs}
        if lef_pins != expected:
            pin_problems.append(f"{cell} has pins {', '.join(sorted(lef_pins))} in the LEF")
    if pin_problems:
        status &= report("spare cell pins in the LEF", pin_problems, f"{len(pin_problems)} cells")
        return 1

    # free and used spares
    used = {name: entry["pins"] for name, entry in spare_map.items() if entry["state"] == "used"}
    tie_nets = {island: level.pin_net.get((f"spare_{island}_tie", "L")) for island in numbers}
    status &= free_checks(level, known, used, tie_nets)

    used_problems = []
    for name in sorted(used):
        if name not in known:
            used_problems.append(f"{name} is not a spare of the DEF")
            continue
        inputs, outputs = CELL_PINS[known[name][2]]
        for pin in sorted(set(inputs + outputs) | set(used[name])):
            net = level.pin_net.get((name, pin))
            if pin not in inputs + outputs:
                used_problems.append(f"{name} has no pin {pin}")
            elif net != used[name].get(pin):
                used_problems.append(f"{name} {pin} on {net or 'nothing'} (map {used[name].get(pin, 'nothing')})")
    status &= report("used spares on the map's nets", used_problems, f"{len(used)} used")

    # netlist against DEF
    netlist_problems = []
    for name in sorted(spares):
        master = spares[name][2]
        if name not in netlist.instances:
            netlist_problems.append(f"{name} not in the netlist")
            continue
        verilog_master, verilog_pins = netlist.instances[name]
        if verilog_master != master:
            netlist_problems.append(f"{name} is {verilog_master} (DEF {master})")
            continue
        inputs, outputs = CELL_PINS.get(master, ((), ()))
        for pin in sorted(set(inputs + outputs) | set(verilog_pins)):
            def_net, verilog_net = level.pin_net.get((name, pin)), verilog_pins.get(pin)
            if not netlist.same(def_net, verilog_net):
                netlist_problems.append(f"{name} {pin} on {verilog_net or 'nothing'} (DEF {def_net or 'nothing'})")
    for name in sorted(set(netlist.instances) - set(spares)):
        if SPARE.match(name):
            netlist_problems.append(f"{name} in the netlist only")
    status &= report("netlist against DEF", netlist_problems, f"{len(spares)} spares")

    # map against DEF
    map_problems = []
    for name in sorted(set(spares) | set(spare_map)):
        if name not in spare_map:
            map_problems.append(f"{name} not in the map")
            continue
        if name not in spares:
            map_problems.append(f"{name} in the map only")
            continue
        entry = spare_map[name]
        master, location = components[name][0], components[name][1]
        if entry["cell"] != master:
            map_problems.append(f"{name} is {entry['cell']} (DEF {master})")
        if location is None:
            map_problems.append(f"{name} is not placed")
        elif (round(entry["x"] * units), round(entry["y"] * units), entry["orientation"]) != location:
            map_problems.append(f"{name} at {entry['x']:.3f} {entry['y']:.3f} {entry['orientation']} "
                                f"(DEF {location[0] / units:.3f} {location[1] / units:.3f} {location[2]})")
    status &= report("map against DEF", map_problems, f"{len(spare_map)} spares in the map")

    # distance from every cell to the spares
    centres = {}
    unplaced = []
    for name, (master, location) in components.items():
        macro = macros[master]
        if PHYSICAL.match(master) or macro["class"] == "BLOCK":
            continue
        if location is None:
            unplaced.append(name)
            continue
        width, height = macro["size"]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = (location[0] / units + width / 2, location[1] / units + height / 2)
    if unplaced:
        report("placed cells", unplaced, f"{len(components)} components")
        return 1

    def farthest(targets):
        points = [centres[name] for name in targets]
        worst, worst_cell = -1.0, None
        for name, (x, y) in centres.items():
            nearest = min(abs(x - tx) + abs(y - ty) for tx, ty in points)
            if nearest > worst:
                worst, worst_cell = nearest, name
        return worst, worst_cell

    island_cells = [name for name, spare in known.items() if spare[0] in complete]
    distance, distance_cell = farthest(island_cells) if island_cells else (float("inf"), "no complete island")
    figures = (f"{len(centres)} cells, largest {distance:.2f} um against {args.limit:g} um ({distance_cell}), "
               f"centre to centre, which overstates the distance")
    if not used:
        status &= report("distance to the nearest complete island", [] if distance <= args.limit else
                         [f"{distance_cell} at {distance:.2f} um"], figures)
    else:
        print(f"pass: distance to the nearest complete island not binding with {len(used)} used, {figures}")
        for kind in KINDS:
            free = [name for name, spare in known.items()
                    if name not in used and re.sub(r"_\d+$", "", spare[1]) == kind]
            if free:
                worst, cell = farthest(free)
                print(f"  nearest free {kind}: largest {worst:.2f} um ({cell}), {len(free)} free")
            else:
                print(f"  nearest free {kind}: none free")

    print(f"spares {args.level}: {len(numbers)} islands, {len(complete)} complete, {len(spares)} cells, "
          f"{len(used)} used, largest distance {distance:.2f} um ({distance_cell})")
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
