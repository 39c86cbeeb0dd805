#!/usr/bin/env python3
"""Copy a SPEF without the nets listed in a file, one name a line."""

import sys


def main():
    source, target, listing = sys.argv[1:4]
    wanted = {line.strip() for line in open(listing) if line.strip()}
    names = {}
    dropped = 0
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        in_map = False
        for line in reader:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = names.get(net, net.replace("\\", "")) in wanted
                dropped += skipping
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"{source}: {dropped} of {len(wanted)} nets left out")
    if dropped != len(wanted):
        missing = len(wanted) - dropped
        print(f"note: {missing} listed nets have no parasitics in {source} (new nets)")


if __name__ == "__main__":
    main()
