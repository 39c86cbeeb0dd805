#!/usr/bin/env python3
"""Splice the changed nets' wiring from the scratch route into the patched DEF.

Fails if a component was added, removed, moved, turned or resized against the
start DEF, or if a net outside the changed list differs from it."""

import argparse
import re
import sys


def sections(path):
    """Header, components and nets of a DEF, each entry by name."""
    text = open(path).read()
    result = {"text": text}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s\n" % (section, section), text, re.S | re.M)
        if not match:
            print(f"FAIL: {path} has no {section} section")
            sys.exit(1)
        entries = {}
        order = []
        for entry in re.findall(r"^ *- .*?;\n", match.group(1), re.S | re.M):
            name = entry.split()[1].replace("\\", "")
            entries[name] = entry
            order.append(name)
        result[section] = (entries, order, match.span(1))
    return result


def component_key(entry):
    words = entry.split()
    placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    return (words[2], placement.groups() if placement else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--patched", required=True, help="DEF with the new connections, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    start = sections(arguments.start)
    patched = sections(arguments.patched)
    routed = sections(arguments.routed)
    problems = []

    start_cells = start["COMPONENTS"][0]
    patched_cells = patched["COMPONENTS"][0]
    for name in start_cells:
        if name not in patched_cells:
            problems.append(f"cell removed: {name}")
        elif component_key(start_cells[name]) != component_key(patched_cells[name]):
            problems.append(f"cell moved or resized: {name}: {component_key(start_cells[name])} -> "
                            f"{component_key(patched_cells[name])}")
    for name in patched_cells:
        if name not in start_cells:
            problems.append(f"cell added: {name}")

    start_nets = start["NETS"][0]
    patched_nets, order, span = patched["NETS"]
    routed_nets = routed["NETS"][0]
    for name in patched_nets:
        if name in changed:
            continue
        if start_nets.get(name) != patched_nets[name]:
            problems.append(f"net outside the change differs from the start: {name}")
    for name in start_nets:
        if name not in patched_nets:
            problems.append(f"net removed: {name}")
    spliced = []
    for name in order:
        if name in changed:
            if name not in routed_nets:
                problems.append(f"changed net {name} is not in the scratch route")
                continue
            if "ROUTED" not in routed_nets[name] and len(re.findall(r"\( \S+ \S+ \)", routed_nets[name])) > 1:
                problems.append(f"changed net {name} has no wiring in the scratch route")
            spliced.append(routed_nets[name])
        else:
            spliced.append(patched_nets[name])
    missing = changed - set(order)
    if missing:
        problems.append(f"changed nets not in the patched DEF: {sorted(missing)[:5]}")
    for line in problems[:20]:
        print(f"FAIL: {line}")
    if problems:
        sys.exit(1)

    text = patched["text"]
    with open(arguments.out, "w") as handle:
        handle.write(text[:span[0]] + "".join(spliced) + text[span[1]:])
    print(f"cells: {len(patched_cells)}, none added, removed, moved or resized")
    print(f"nets: {len(order)}, {len(changed)} changed and routed anew, the rest as in {arguments.start}")


if __name__ == "__main__":
    main()
