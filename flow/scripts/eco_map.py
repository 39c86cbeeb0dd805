#!/usr/bin/env python3
"""Map a functional change onto spare-cell kinds.

Both netlists are simulated on the same random words: ports, macro outputs
and the states of registers that both hold. A net of the new netlist whose
word equals a net of the base netlist, or its complement, is taken as that
net. Endpoints (register D pins, clock gate enables, macro inputs, outputs)
whose words differ are the change. The new logic between an endpoint and the
nearest nets that the base already has is rebuilt from the kinds that a spare
island holds, by an exhaustive search for the fewest gates. The plan is
written as Tcl lists for the layout's ECO script, which proves nothing: the
sign-off's equivalence check does.
"""

import argparse
import fnmatch
import gzip
import itertools
import random
import re
import sys

sys.setrecursionlimit(100000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# spare gates by kind: master prefix, inputs, function on words, per island
SPARE_KINDS = {
    "inv": ("INVx1", ["A"], lambda a: MASK ^ a[0], 2),
    "nand": ("NAND2x1", ["A", "B"], lambda a: MASK ^ (a[0] & a[1]), 2),
    "nor": ("NOR2x1", ["A", "B"], lambda a: MASK ^ (a[0] | a[1]), 2),
    "and": ("AND2x2", ["A", "B"], lambda a: a[0] & a[1], 1),
    "or": ("OR2x2", ["A", "B"], lambda a: a[0] | a[1], 1),
    "xor": ("XOR2x1", ["A", "B"], lambda a: a[0] ^ a[1], 1),
    "aoi": ("AOI22x1", ["A1", "A2", "B1", "B2"], lambda a: MASK ^ ((a[0] & a[1]) | (a[2] & a[3])), 1),
    "oai": ("OAI22x1", ["A1", "A2", "B1", "B2"], lambda a: MASK ^ ((a[0] | a[1]) & (a[2] | a[3])), 1),
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def groups(text, start, name):
    """(argument, body) of each group NAME directly inside text[start:]."""
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for name, body in groups(text, 0, "cell"):
            if name not in wanted or name in cells:
                continue
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin, pin_body in groups(body, 0, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(expression):
    """Python expression over words from a Liberty function string."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*&+|^]|[01]", expression)
    output = []
    previous_operand = False
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous_operand and operand_start:
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("MASK^")
        elif token == "'":
            fail(f"postfix complement in '{expression}' is not read")
        elif token in ("(", ")"):
            output.append(token)
        elif token == "0":
            output.append("0")
        elif token == "1":
            output.append("MASK")
        else:
            output.append(f"v['{token}']")
        previous_operand = token == ")" or bool(re.match(r"[A-Za-z_01]", token))
    return compile("".join(output), expression, "eval")


# netlists

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1])]
    return [net_name(text)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+;", body):
        statement = statement.strip().rstrip(";").strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = net_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if words[0] in ("wire", "inout", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unread statement: {statement[:80]}")
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            value = value.strip()
            if not value:
                continue
            nets = split_concat(value)
            if len(nets) == 1 and not value.startswith("{"):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name] = (cell, pins)
    return ports, instances, assigns


def read_macro_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
    return directions


class Design:
    def __init__(self, label, path, library, macros):
        self.label = label
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.library = library
        self.macros = macros
        self.driver = {}
        self.loads = {}
        self.compiled = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = {left: right for left, right in self.assigns}

    def kind(self, cell):
        if cell in self.macros:
            return "macro"
        info = self.library.get(cell)
        if info is None:
            fail(f"{self.label}: no Liberty or LEF for cell {cell}")
        if cell.startswith("TIELO"):
            return "tie0"
        if cell.startswith("TIEHI"):
            return "tie1"
        if cell.startswith("ICG"):
            return "gate"
        if info["sequential"]:
            return "register"
        return "logic"

    def is_output(self, cell, pin):
        if cell in self.macros:
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = self.macros[cell].get(pin) or self.macros[cell].get(base)
            if direction is None:
                fail(f"{self.label}: macro {cell} has no pin {pin}")
            return direction == "output"
        info = self.library.get(cell)
        if info is None:
            fail(f"{self.label}: no Liberty for cell {cell}")
        return info["pins"].get(pin, ("", None))[0] == "output"

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            function = self.library[cell]["pins"][pin][1]
            if function is None:
                fail(f"{self.label}: {cell} {pin} has no function")
            self.compiled[key] = compile_function(function)
        return self.compiled[key]

    def source_of(self, net):
        """Source key of a net that a register, port, macro, tie or clock gate drives, else None."""
        net = self.alias.get(net, net)
        if net in ("1'b0",):
            return ("constant", 0)
        if net in ("1'b1",):
            return ("constant", 1)
        if self.ports.get(net) == "input":
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        cell = self.instances[name][0]
        kind = self.kind(cell)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "register":
            return ("register", name, pin)
        if kind == "tie0":
            return ("constant", 0)
        if kind == "tie1":
            return ("constant", 1)
        if kind == "gate":
            return ("clock", name)
        return None

    def evaluate(self, net, variables, mask, memo, held):
        """Word of a net from the words of its sources."""
        net = self.alias.get(net, net)
        if net in memo:
            return memo[net]
        source = self.source_of(net)
        if source is not None:
            if source[0] == "constant":
                word = mask if source[1] else 0
            elif source[0] == "port" and source[1] in held:
                word = mask if held[source[1]] else 0
            elif source[0] == "register":
                state = variables(("register", source[1]))
                word = mask ^ state if source[2] == "QN" else state
            elif source[0] == "undriven":
                word = 0
            else:
                word = variables(source)
            memo[net] = word
            return word
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        memo[net] = None
        words = {}
        for other_pin, other in pins.items():
            if self.is_output(cell, other_pin):
                continue
            other = self.alias.get(other, other)
            if other in memo and memo[other] is None:
                fail(f"{self.label}: combinational loop through {other}")
            words[other_pin] = self.evaluate(other, variables, mask, memo, held)
        memo[net] = eval(self.function(cell, pin), {"MASK": mask}, {"v": words}) & mask
        return memo[net]

    def support(self, net, limit):
        """Source keys of a net's cone, or None beyond the limit."""
        found = set()
        seen = set()
        stack = [self.alias.get(net, net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                if source[0] == "register":
                    found.add(("register", source[1]))
                elif source[0] not in ("constant", "undriven"):
                    found.add(source)
                if len(found) > limit:
                    return None
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            for other_pin, other in pins.items():
                if not self.is_output(cell, other_pin):
                    stack.append(self.alias.get(other, other))
        return found


def endpoints(design, ignore):
    """(key, net) of every endpoint that is not ignored."""
    result = []
    for name, (cell, pins) in design.instances.items():
        kind = design.kind(cell)
        if kind == "register":
            if "D" in pins:
                result.append((("register", name, "D"), pins["D"]))
        elif kind == "gate":
            for pin in ("ENA", "SE"):
                if pin in pins:
                    result.append((("gate", name, pin), pins[pin]))
        elif kind == "macro":
            for pin, net in pins.items():
                if not design.is_output(cell, pin) and not any(fnmatch.fnmatchcase(pin, pattern) for pattern in ignore):
                    result.append((("macro", name, pin), net))
    for port, direction in design.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore):
            result.append((("port", port), port))
    return result


# circuit search

def search(literals, target, leaves_count, limits):
    """Fewest spare gates for the target's truth table, as a tree.

    literals: list of (description, table); limits: gates of each kind at hand.
    Returns (cost, tree, usage) or None."""
    full = (1 << (1 << leaves_count)) - 1
    best = {}
    for description, table in literals:
        if table not in best:
            best[table] = (0, description, {})
    level = {0: list(best)}

    def fits(usage):
        return all(count <= limits.get(kind, 0) for kind, count in usage.items())

    def merge(*usages):
        total = {}
        for usage in usages:
            for kind, count in usage.items():
                total[kind] = total.get(kind, 0) + count
        return total

    if target in best:
        return best[target]
    for cost in range(1, 5):
        found = []
        for kind, (master, pins, function, limit) in SPARE_KINDS.items():
            if len(pins) == 4:
                # four-input gates take literals only, which keeps the search small
                if cost != 1 or limits.get(kind, 0) < 1:
                    continue
                pairs = list(itertools.combinations_with_replacement(level[0], 2))
                for first, second in itertools.combinations_with_replacement(pairs, 2):
                    children = [first[0], first[1], second[0], second[1]]
                    table = function(children) & full
                    if table not in best:
                        best[table] = (1, (kind, [best[child][1] for child in children]), {kind: 1})
                        found.append(table)
                continue
            if len(pins) == 1:
                for child in level.get(cost - 1, []):
                    usage = merge({kind: 1}, best[child][2])
                    table = function([child]) & full
                    if fits(usage) and (table not in best or best[table][0] > cost):
                        best[table] = (cost, (kind, [best[child][1]]), usage)
                        found.append(table)
                continue
            for first_cost in range(cost):
                second_cost = cost - 1 - first_cost
                if second_cost < first_cost:
                    continue
                for first in level.get(first_cost, []):
                    for second in level.get(second_cost, []):
                        usage = merge({kind: 1}, best[first][2], best[second][2])
                        table = function([first, second]) & full
                        if fits(usage) and (table not in best or best[table][0] > cost):
                            best[table] = (cost, (kind, [best[first][1], best[second][1]]), usage)
                            found.append(table)
        level[cost] = sorted(set(found))
        if target in best:
            return best[target]
    return None


def tcl_tree(tree):
    if isinstance(tree, str):
        return tree
    kind, children = tree
    return "{" + " ".join([kind] + [tcl_tree(child) for child in children]) + "}"


def biased_words(generator, groups):
    """A word whose lanes come in groups, each with its own share of ones."""
    word = 0
    lane = WIDTH // len(groups)
    for index, share in enumerate(groups):
        bits = generator.getrandbits(lane)
        if share == "low":
            for _ in range(3):
                bits &= generator.getrandbits(lane)
        elif share == "high":
            for _ in range(3):
                bits |= generator.getrandbits(lane)
        word |= bits << (index * lane)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the layout to change")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern of macro pins and output ports that the layout flow rewires (scan)")
    parser.add_argument("--support", type=int, default=20, help="largest cone for an exhaustive comparison")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl plan")
    arguments = parser.parse_args()

    macros = read_macro_directions(arguments.lef)
    wanted = set()
    for path in (arguments.base, arguments.new):
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M):
            wanted.add(match.group(1))
    library = read_liberty(arguments.lib, wanted)
    base = Design("base", arguments.base, library, macros)
    new = Design("new", arguments.new, library, macros)
    held = {}
    for entry in arguments.hold:
        port, level = entry.split("=")
        held[port] = int(level)

    # random words, a share of the lanes biased to zeros or ones so that wide
    # decodes are reached; a register that only one netlist has gets its own
    generator = random.Random(arguments.seed)
    shares = ["even"] * 8 + ["low"] * 4 + ["high"] * 4
    words = {}

    def variables(key):
        if key not in words:
            words[key] = biased_words(generator, [generator.choice(shares) for _ in range(16)])
        return words[key]

    base_memo = {}
    new_memo = {}
    base_variables = lambda key: variables(key if key[0] != "register" or key[1] in new.instances else ("base", key))
    new_variables = lambda key: variables(key if key[0] != "register" or key[1] in base.instances else ("new", key))
    for net in list(base.driver) + [port for port, direction in base.ports.items() if direction == "input"]:
        base.evaluate(net, base_variables, MASK, base_memo, held)
    for net in list(new.driver) + [port for port, direction in new.ports.items() if direction == "input"]:
        new.evaluate(net, new_variables, MASK, new_memo, held)

    # exhaustive comparison on the union of both cones' sources
    def qualify(design, key):
        other = new if design is base else base
        if key[0] == "register" and key[1] not in other.instances:
            return ("only", design.label, key[1])
        return key

    def exhaustive(pairs):
        """pairs: (design, net). Tables over the union support, or None if too wide."""
        keys = set()
        for design, net in pairs:
            found = design.support(net, arguments.support)
            if found is None:
                return None
            keys |= {qualify(design, key) for key in found}
        keys = sorted(keys, key=str)
        if len(keys) > arguments.support:
            return None
        size = 1 << len(keys)
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(keys):
            half = 1 << index
            word = ((1 << half) - 1) << half
            period = 2 * half
            while period < size:
                word |= word << period
                period *= 2
            patterns[key] = word & mask
        tables = []
        for design, net in pairs:
            def lookup(key, design=design):
                key = qualify(design, key)
                if key not in patterns:
                    fail(f"exhaustive comparison: source {key} outside the support")
                return patterns[key]

            tables.append(design.evaluate(net, lookup, mask, {}, held))
        return tables, mask

    def proven_equal(new_net, base_net, polarity):
        result = exhaustive([(new, new_net), (base, base_net)])
        if result is None:
            return False
        (new_table, base_table), mask = result
        return new_table == (base_table if polarity == "pos" else mask ^ base_table)

    by_word = {}
    for net, word in base_memo.items():
        if net in base.driver or base.ports.get(net) == "input":
            by_word.setdefault(word, []).append((net, "pos"))
            by_word.setdefault(MASK ^ word, []).append((net, "neg"))

    # endpoints whose words differ
    base_endpoints = dict(endpoints(base, arguments.ignore))
    changed = []
    for key, net in endpoints(new, arguments.ignore):
        if key[0] == "register" and key[1] not in base.instances:
            changed.append((key, net, "new register"))
            continue
        if key not in base_endpoints:
            fail(f"endpoint {' '.join(key)} of the new netlist is not in the base")
        if new_memo.get(new.alias.get(net, net), 0) != base_memo.get(base.alias.get(base_endpoints[key], base_endpoints[key]), 0):
            changed.append((key, net, "changed"))
    new_registers = sorted(name for name, (cell, pins) in new.instances.items()
                           if new.kind(cell) == "register" and name not in base.instances)
    if not changed:
        fail("the new netlist changes no endpoint")

    lines = [f"# written by flow/scripts/eco_map.py from {arguments.base} and {arguments.new}"]
    report = []
    leaves = {}
    plans = []
    for key, net, why in changed:
        cone = []
        leaf_nets = []
        candidates = {}

        def walk(current):
            current = new.alias.get(current, current)
            if current in leaf_nets or current in cone:
                return
            source = new.source_of(current)
            if source is not None and source[0] == "register" and source[1] in new_registers:
                leaf_nets.append(current)
                return
            if source is not None and source[0] == "constant":
                leaf_nets.append(current)
                return
            word = new_memo[current]
            proven = [(base_net, polarity) for base_net, polarity in by_word.get(word, [])
                      if proven_equal(current, base_net, polarity)]
            if proven:
                candidates[current] = proven
                leaf_nets.append(current)
                return
            if source is not None:
                fail(f"{current} of the new netlist is a source with no proven twin in the base")
            cone.append(current)
            name, pin = new.driver[current]
            cell, pins = new.instances[name]
            for other_pin, other in pins.items():
                if not new.is_output(cell, other_pin):
                    walk(other)

        walk(net)
        count = len(leaf_nets)
        if count > 6:
            fail(f"{' '.join(key)}: {count} inputs to the change, more than the search takes")
        size = 1 << count
        full = (1 << size) - 1
        patterns = {}
        for index, leaf in enumerate(leaf_nets):
            table = 0
            for row in range(size):
                if row >> index & 1:
                    table |= 1 << row
            patterns[leaf] = table
        target = new.evaluate(net, lambda source: fail(f"{' '.join(key)}: source {source} below the leaves"),
                              full, dict(patterns), held)

        literals = []
        names = []
        for leaf in leaf_nets:
            table = patterns[leaf]
            source = new.source_of(leaf)
            if source is not None and source[0] == "register" and source[1] in new_registers:
                name = f"R{len(leaves)}"
                leaves[name] = ("register", source[1], source[2])
                literals.append((f"{name}:pos", table))
            elif source is not None and source[0] == "constant":
                name = f"C{len(leaves)}"
                leaves[name] = ("constant", str(source[1]), "")
                if source[1] == 0:
                    literals.append(("tie", table))
            else:
                name = f"L{len(leaves)}"
                leaves[name] = ("net", candidates[leaf], "")
                for polarity, value in (("pos", table), ("neg", full ^ table)):
                    if any(sign == polarity for _, sign in candidates[leaf]):
                        literals.append((f"{name}:{polarity}", value))
            names.append(f"{name}={leaf}")
        literals.append(("tie", 0))

        # the endpoint's own net in the base, when the leaves decide it, keeps its load
        old_literals = []
        if key in base_endpoints and why == "changed":
            old_net = base_endpoints[key]
            leaf_words = [new_memo[leaf] for leaf in leaf_nets]
            lanes = {}
            consistent = True
            old_word = base_memo.get(base.alias.get(old_net, old_net), 0)
            for row in range(size):
                lane_mask = MASK
                for index, word in enumerate(leaf_words):
                    lane_mask &= word if row >> index & 1 else MASK ^ word
                bits = old_word & lane_mask
                if bits and bits != lane_mask:
                    consistent = False
                lanes[row] = 1 if bits else 0
            if consistent:
                result = exhaustive([(base, old_net)] + [(new, leaf) for leaf in leaf_nets])
                if result is not None:
                    tables, mask = result
                    mapping = {}
                    for row_bit in range(mask.bit_length()):
                        row = sum(((tables[index + 1] >> row_bit) & 1) << index for index in range(count))
                        value = (tables[0] >> row_bit) & 1
                        if mapping.setdefault(row, value) != value:
                            consistent = False
                    if consistent:
                        old_table = sum(mapping.get(row, 0) << row for row in range(size))
                        name = f"L{len(leaves)}"
                        leaves[name] = ("net", [(old_net, "pos")], "")
                        old_literals.append((f"{name}:pos", old_table))
                        names.append(f"{name}=the base's {old_net}")
        # The tree with the fewest gates, and others that avoid its kinds, so
        # that the layout can take one that its nearest island has free. The
        # endpoint's own base net is preferred where it costs no more.
        def best_with(limits):
            preferred = None
            if old_literals:
                registers_only = [entry for entry in literals if entry[0].startswith("R") or entry[0] == "tie"]
                preferred = search(old_literals + registers_only, target, count, limits)
            any_tree = search(literals + old_literals, target, count, limits)
            if preferred is not None and (any_tree is None or preferred[0] <= any_tree[0]):
                return preferred
            return any_tree

        alternatives = []
        usages = set()
        queue = [{kind: entry[3] for kind, entry in SPARE_KINDS.items()}]
        tried = set()
        while queue and len(alternatives) < 8:
            limits = queue.pop(0)
            limits_key = tuple(sorted(limits.items()))
            if limits_key in tried:
                continue
            tried.add(limits_key)
            found = best_with(limits)
            if found is None:
                continue
            usage_key = tuple(sorted(found[2].items()))
            if usage_key not in usages:
                usages.add(usage_key)
                alternatives.append(found)
            for kind, used in found[2].items():
                queue.append(dict(limits, **{kind: used - 1}))
        if not alternatives:
            fail(f"{' '.join(key)}: no tree of four spare gates or fewer")
        alternatives.sort(key=lambda entry: entry[0])
        plans.append((key, [tree for cost, tree, usage in alternatives]))
        report.append(f"{' '.join(key)}: {why}, {len(cone)} new nets in its cone, inputs "
                      + ", ".join(names) + "; trees: "
                      + "; ".join(f"{cost} gates {tcl_tree(tree)}" for cost, tree, usage in alternatives))

    lines.append("set eco_registers {" + " ".join("{" + name + "}" for name in new_registers) + "}")
    lines.append("set eco_leaves {")
    for name, (kind, data, polarity) in leaves.items():
        if kind == "net":
            listed = " ".join("{{" + net + "} " + sign + "}" for net, sign in data)
            lines.append(f"  {name} {{net {{{listed}}}}}")
        elif kind == "register":
            lines.append(f"  {name} {{register {{{data}}} {polarity}}}")
        else:
            lines.append(f"  {name} {{constant {data}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key, trees in plans:
        texts = []
        for tree in trees:
            text = tcl_tree(tree)
            texts.append(text if text.startswith("{") else "{" + text + "}")
        if key[0] == "port":
            lines.append(f"  {{port {{{key[1]}}} {{}} {' '.join(texts)}}}")
        else:
            lines.append(f"  {{{key[0]} {{{key[1]}}} {key[2]} {' '.join(texts)}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"endpoints changed: {len(changed)}, new registers: {len(new_registers)}")
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
