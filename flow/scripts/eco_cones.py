#!/usr/bin/env python3
"""Write the cells of a functional ECO as Tcl lists for the ECO script.

The new module's cells are taken from the resynthesized netlist together with
the logic in front of them, back to registers and input ports that the
reference netlist already has. Each net that leaves the module towards a
reference register is written as a merge: that register's D input gains an
OR with the net, in front of its existing logic.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CELL = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def unescape(name):
    """Names as the layout database holds them: an escaped identifier keeps its
    brackets as part of the name, escaped, while a bit of a bus keeps them plain."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def parse(path):
    text = Path(path).read_text()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        cells[unescape(name)] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="resynthesized netlist")
    parser.add_argument("--reference", required=True, help="netlist of the layout's own synthesis")
    parser.add_argument("--module", required=True, help="instance path of the new module")
    parser.add_argument("--clock", default="clk", help="clock port of the new registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = parse(args.netlist)
    _, reference = parse(args.reference)
    prefix = args.module + "."

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    reference_registers = {name for name, (master, _) in reference.items() if SEQUENTIAL.match(master)}
    registers = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    added_registers = sorted(registers - reference_registers)
    outside = [name for name in added_registers if not name.startswith(prefix)]
    if outside:
        sys.exit(f"eco_cones: new registers outside {args.module}: {' '.join(outside)}")
    module_cells = sorted(name for name in cells if name.startswith(prefix))
    if not module_cells:
        sys.exit(f"eco_cones: no cell under {args.module}")
    missing = [name for name in module_cells if name in reference]
    if missing:
        sys.exit(f"eco_cones: cells of {args.module} already in the reference: {' '.join(missing)}")

    # logic in front of the module, back to reference registers and input ports
    copied = {name: name for name in module_cells}
    boundary = {}
    pending = [net for name in module_cells for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS]
    while pending:
        net = pending.pop()
        if net in boundary or (net in drivers and drivers[net][0] in copied):
            continue
        if net == args.clock:
            boundary[net] = ("clock", net)
        elif ports.get(net) == "input":
            boundary[net] = ("port", net)
        elif net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        else:
            driver, pin = drivers[net]
            if driver in registers:
                if driver not in reference_registers:
                    sys.exit(f"eco_cones: register {driver} is neither new nor in the reference")
                boundary[net] = ("pin", driver, pin)
            else:
                copied[driver] = f"{prefix}input_{re.sub(r'[^A-Za-z0-9]', '', driver)}"
                pending.extend(net for pin, net in cells[driver][1].items() if pin not in OUTPUT_PINS)

    # nets that leave the module, each followed to the register whose input it enters
    merges = []
    for net in sorted({net for name in module_cells for pin, net in cells[name][1].items() if pin in OUTPUT_PINS}):
        outside_loads = [load for load in loads[net] if load[0] not in copied]
        if not outside_loads:
            continue
        reached = set()
        front = [load[0] for load in outside_loads]
        seen = set()
        while front:
            name = front.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                reached.add(name)
                continue
            for pin, out_net in pins.items():
                if pin in OUTPUT_PINS:
                    front.extend(load[0] for load in loads[out_net])
                    if ports.get(out_net) == "output":
                        sys.exit(f"eco_cones: {net} reaches output port {out_net} without a register")
        if len(reached) != 1:
            sys.exit(f"eco_cones: {net} reaches {len(reached)} registers, not one: {' '.join(sorted(reached))}")
        register = reached.pop()
        if register not in reference_registers:
            sys.exit(f"eco_cones: {net} enters {register}, which the reference lacks")
        merges.append((register, "D", net))

    # nets driven by copied cells outside the module get names under it
    names = {}
    for name, new_name in copied.items():
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                names[net] = net if net.startswith(prefix) else f"{prefix}net_{re.sub(r'[^A-Za-z0-9]', '', net)}"

    lines = [f"# written by flow/scripts/eco_cones.py from {Path(args.netlist).name}; do not edit",
             f"# {len(module_cells)} cells of {args.module}, {len(copied) - len(module_cells)} copied in front of it,",
             f"# {len(added_registers)} new registers, {len(merges)} merges", "", "set eco_cells {"]
    for name in sorted(copied, key=lambda item: copied[item]):
        master, pins = cells[name]
        connections = " ".join(f"{pin} {{{names.get(net, net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{copied[name]}}} {master} {{{connections}}}}}")
    lines += ["}", "", "set eco_boundary {"]
    for net, where in sorted(boundary.items()):
        lines.append("  {" + " ".join(f"{{{item}}}" for item in (net,) + where) + "}")
    lines += ["}", "", "set eco_registers {"]
    lines += [f"  {{{name}}}" for name in added_registers]
    lines += ["}", "", "set eco_merges {"]
    lines += [f"  {{{{{register}}} {pin} {{{names.get(net, net)}}}}}" for register, pin, net in merges]
    lines += ["}", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"eco_cones: {len(copied)} cells ({len(module_cells)} in {args.module}), {len(boundary)} boundary nets, "
          f"{len(added_registers)} registers, {len(merges)} merges")


if __name__ == "__main__":
    main()
