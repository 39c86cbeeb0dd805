#!/usr/bin/env python3
"""Trace each scan chain of a netlist, check that its flops take the chain's clock, and
flush it in a simulation of the netlist."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(items, position):
    name = items[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(items) and items[position] == "[" and items[position + 2] == "]":
        name = f"{name}[{items[position + 1]}]"
        position += 3
    return name, position


def parse(path):
    items = tokens(Path(path).read_text())
    modules = {}
    position = 0
    module = None
    while position < len(items):
        word = items[position]
        if word == "module":
            module = Module(items[position + 1])
            modules[module.name] = module
            position = items.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is not None and word in ("input", "output", "inout", "wire"):
            end = items.index(";", position)
            width = 1
            body = items[position + 1:end]
            if len(body) >= 5 and body[0] == "[":
                width = abs(int(body[1]) - int(body[3])) + 1
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                module.widths[name] = width
                if word != "wire":
                    module.ports[name] = word
            position = end + 1
        elif module is not None and word != "assign":
            end = items.index(";", position)
            parse_instance(module, items[position:end])
            position = end + 1
        else:
            position = items.index(";", position) + 1
    return modules


def parse_instance(module, items):
    cell = items[0]
    name, position = net_name(items, 1)
    pins = {}
    while position < len(items):
        if items[position] != ".":
            position += 1
            continue
        pin = items[position + 1].lstrip("\\")
        position += 3
        nets = []
        if items[position] == "{":
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                net, position = net_name(items, position)
                nets.append(net)
            position += 1
        elif items[position] != ")":
            net, position = net_name(items, position)
            nets.append(net)
        pins[pin] = nets
        position += 1
    module.instances[name] = (cell, pins)


def connect(modules, module):
    """Pin-bit to net maps of each instance, and the loads and drivers of each net."""
    bits = {}
    for name, (cell, pins) in module.instances.items():
        bit_map = {}
        for pin, nets in pins.items():
            width = modules[cell].widths.get(pin, 1) if cell in modules else 1
            if len(nets) == 1 and width > 1 and module.widths.get(nets[0], 1) == width:
                nets = [f"{nets[0]}[{index}]" for index in range(width - 1, -1, -1)]
            if len(nets) == 1 and width == 1:
                bit_map[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    bit_map[f"{pin}[{len(nets) - 1 - offset}]"] = net
        bits[name] = (cell, bit_map)
        for pin, net in bit_map.items():
            base = pin.split("[")[0]
            if base not in OUTPUT_PINS:
                module.loads.setdefault(net, []).append((name, pin))
            output = modules[cell].ports.get(base) == "output" if cell in modules else base in OUTPUT_PINS
            if output:
                module.drivers.setdefault(net, []).append((name, pin))
    for port, direction in module.ports.items():
        if direction == "input":
            width = module.widths.get(port, 1)
            for net in [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]:
                module.drivers.setdefault(net, []).append((None, net))
    return bits


def clock_root(bits, module, net, cache):
    """The input port at the root of a clock net, or None and the reason."""
    path = []
    result = None
    while result is None:
        if net is None:
            result = (None, "an unconnected clock pin")
        elif net in cache:
            result = cache[net]
        elif net in path:
            result = (None, f"a loop through {net}")
        else:
            path.append(net)
            drivers = module.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, f"{len(drivers)} drivers on {net}" if drivers else f"undriven net {net}")
                continue
            name, pin = drivers[0]
            if name is None:
                result = (net, None)
                continue
            cell, pin_map = bits[name]
            if CLOCK_BUFFER.match(cell) and pin == "Y":
                net = pin_map.get("A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pin_map.get("CLK")
            else:
                result = (None, f"{net} driven by {name}/{pin} ({cell})")
    for item in path:
        cache[item] = result
    return result


def off_clock(bits, module, flops, clock, cache):
    """Flops of a list whose CLK does not come from the port clock, with the reason."""
    wrong = []
    for flop in flops:
        port, reason = clock_root(bits, module, bits[flop][1].get("CLK"), cache)
        if port != clock:
            wrong.append((flop, reason or f"on {port}"))
    return wrong


def clock_line(label, count, clock, wrong, detail=""):
    if count and not wrong:
        return f"pass: {label}, {count} flops on {clock}{detail}"
    if not count:
        return f"FAIL: {label}, no flops to check on {clock}"
    shown = "; ".join(f"{name} {reason}" for name, reason, _ in wrong[:3])
    more = f"; {len(wrong) - 3} more" if len(wrong) > 3 else ""
    return f"FAIL: {label}, {sum(size for _, _, size in wrong)} of {count} flops not on {clock}: {shown}{more}"


def successors(module, bits, tile_module, net, depth=0):
    found = []
    if depth > 16:
        return found
    for name, pin in module.loads.get(net, []):
        cell, pin_map = bits[name]
        if cell.startswith("SDFH") and pin == "SI":
            found.append(("element", name, pin_map.get("QN"), 1))
        elif re.match(r"^(BUF|HB)", cell) and pin == "A":
            found += successors(module, bits, tile_module, pin_map.get("Y"), depth + 1)
        elif cell.startswith("INV") and pin == "A":
            found += [(kind, item, out, parity ^ 1)
                      for kind, item, out, parity in successors(module, bits, tile_module, pin_map.get("Y"), depth + 1)]
        elif cell.startswith("AO22") and pin == "B1" and name.endswith("_scan_mux"):
            flop = name[: -len("_scan_mux")]
            if flop in bits:
                found.append(("element", flop, bits[flop][1].get("QN"), 1))
        elif tile_module is not None and cell == tile_module.name and pin.startswith("scan_in["):
            found.append(("tile", name, pin, 0))
    for port, direction in module.ports.items():
        if direction == "output" and (net == port or net.startswith(port + "[")) and net.startswith("scan_out"):
            found.append(("port", net, None, 0))
    return found


def trace(modules, top, tile_chains, tile_name, chains):
    module = modules[top]
    bits = connect(modules, module)
    tile_module = modules.get(tile_name) if tile_name else None
    flops = sum(1 for cell, _ in bits.values() if SEQUENTIAL.match(cell))
    tiles = [name for name, (cell, _) in bits.items() if tile_module is not None and cell == tile_name]
    results = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = start
        length = 0
        parity = 0
        ending = "nothing"
        seen = set()
        members = []
        while True:
            found = successors(module, bits, tile_module, net)
            if len(found) != 1:
                ending = f"{len(found)} branches" if found else "nothing"
                break
            kind, item, out, step = found[0]
            parity ^= step
            if kind == "port":
                ending = item
                break
            if kind == "element":
                if item in seen or out is None:
                    ending = f"a loop at {item}"
                    break
                seen.add(item)
                members.append((item, None))
                length += 1
                net = out
            else:
                tile_chain = int(out[len("scan_in["):-1])
                key = (item, tile_chain)
                if key in seen or tile_chain not in tile_chains:
                    ending = f"{item}/{out} off the tile's chains"
                    break
                seen.add(key)
                members.append(key)
                tile_length, tile_parity = tile_chains[tile_chain]
                length += tile_length
                parity ^= tile_parity
                net = bits[item][1].get(f"scan_out[{tile_chain}]")
        ok = ending == f"scan_out[{chain}]" and length > 0
        results.append((chain, ok, length, parity, ending, members))
    return results, flops, tiles, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for a top whose chains pass through tiles")
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--clocks", nargs="+", required=True, help="each chain's clock port, in chain order")
    parser.add_argument("--tile-clocks", nargs="+", default=[], help="each tile chain's clock port")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--pattern", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    simulate = os.environ.get("SIMULATE", "")
    if not simulate:
        print("FAIL: SIMULATE names no simulator")
        return 1
    for path in [args.netlist, args.cells, args.bench] + ([args.tile_netlist] if args.tile_netlist else []):
        if not Path(path).is_file():
            print(f"FAIL: missing {path}")
            return 1

    clocks = args.clocks
    tile_clocks = args.tile_clocks
    if len(clocks) != args.chains:
        print(f"FAIL: {len(clocks)} clocks for {args.chains} chains")
        return 1
    if args.tile_netlist and len(tile_clocks) != args.tile_chains:
        print(f"FAIL: {len(tile_clocks)} tile clocks for {args.tile_chains} tile chains")
        return 1

    status = 0
    modules = parse(args.netlist)
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {args.netlist}")
        return 1
    tile_chains = {}
    tile_flops = 0
    tile_name = None
    if args.tile_netlist:
        tile_modules = parse(args.tile_netlist)
        tile_name = "boiro_tile"
        if tile_name not in tile_modules:
            print(f"FAIL: no module {tile_name} in {args.tile_netlist}")
            return 1
        modules.update(tile_modules)
        results, tile_flops, _, tile_bits = trace(tile_modules, tile_name, {}, None, args.tile_chains)
        tile_cache = {}
        tile_wrong = {}
        for chain, ok, length, parity, ending, members in results:
            if not ok:
                print(f"FAIL: tile chain {chain} ends at {ending} after {length} elements")
                status = 1
            tile_chains[chain] = (length, parity)
            wrong = off_clock(tile_bits, tile_modules[tile_name], [flop for flop, _ in members],
                              tile_clocks[chain], tile_cache)
            tile_wrong[chain] = len(wrong)
            if wrong or not length:
                print(clock_line(f"tile chain {chain}", length, tile_clocks[chain],
                                 [(flop, reason, 1) for flop, reason in wrong]))
                status = 1

    results, flops, tiles, bits = trace(modules, args.top, tile_chains, tile_name, args.chains)
    plusargs = [f"+pattern={args.pattern}", f"+seed={args.seed}", "+from_x"]
    chained = 0
    for chain, ok, length, parity, ending, _ in results:
        if ok:
            print(f"pass: trace of chain {chain}: {length} elements to {ending}, {'inverted' if parity else 'not inverted'}")
            plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
            chained += length
        else:
            print(f"FAIL: trace of chain {chain}: from scan_in[{chain}] to {ending} after {length} elements")
            status = 1
    all_flops = flops + tile_flops * len(tiles)
    verdict = "pass" if chained == all_flops else "FAIL"
    print(f"{verdict}: {chained} of {all_flops} flops are in chains ({flops} at {args.top}"
          + (f", {tile_flops} in each of {len(tiles)} tiles)" if tiles else ")"))
    if verdict == "FAIL":
        status = 1

    # clock of every chain element
    cache = {}
    for chain, ok, length, parity, ending, members in results:
        clock = clocks[chain]
        own = [flop for flop, tile_chain in members if tile_chain is None]
        wrong = [(flop, reason, 1) for flop, reason in off_clock(bits, modules[args.top], own, clock, cache)]
        passes = {}
        pins = {}
        for item, tile_chain in members:
            if tile_chain is None:
                continue
            size = tile_chains[tile_chain][0]
            passes[item] = passes.get(item, 0) + size
            pin = tile_clocks[tile_chain]
            port, reason = clock_root(bits, modules[args.top], bits[item][1].get(pin), cache)
            if port != clock:
                key = (f"{item}/{pin}", reason or f"on {port}")
                pins[key] = pins.get(key, 0) + size
            elif tile_wrong[tile_chain]:
                wrong.append((f"{item} tile chain {tile_chain}", f"off {pin} inside the tile", tile_wrong[tile_chain]))
        wrong += [(name, reason, size) for (name, reason), size in pins.items()]
        detail = "".join(f", {count} in {item}" for item, count in passes.items())
        detail = f" ({len(own)} at {args.top}{detail})" if passes else ""
        line = clock_line(f"chain {chain}", length, clock, wrong, detail)
        print(line)
        if line.startswith("FAIL"):
            status = 1

    # simulation of the netlist
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [f"+define+{define}" for define in args.define] + [args.cells]
    if args.tile_netlist:
        files.append(args.tile_netlist)
    files += [args.netlist, args.bench]
    (work / "files.f").write_text("\n".join(str(Path(name).resolve()) if not name.startswith("+") else name
                                            for name in files) + "\n")
    command = shlex.split(simulate) + plusargs
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    with open(work / "simulate.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = (work / "simulate.log").read_text()
    for line in text.splitlines():
        if re.match(r"^(pass|FAIL|SHIFT)", line):
            print(line)
    if run.returncode != 0 or "SHIFT PASS" not in text or "FAIL" in text:
        print(f"FAIL: simulation exit {run.returncode}, see {work / 'simulate.log'}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
