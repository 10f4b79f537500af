#!/usr/bin/env python3
# ============================================================================
# splice_def.py   Routed changed nets into the patched DEF
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            sys.exit(f"line {i + 1}: no net entry in the NETS section")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[match.group(1).replace("\\", "")] = (first, i + 1)
        i += 1
    return entries


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    # The routing session must not have made vias of its own.
    if section(patched, "VIAS") != section(routed, "VIAS"):
        sys.exit("the routing session changed the VIAS section")

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"net {name} has no routing in the routing session's DEF")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)

    output = []
    i = 0
    while i < len(patched):
        if i in replacements:
            end, entry = replacements[i]
            output.extend(entry)
            i = end
        else:
            output.append(patched[i])
            i += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"spliced {len(replacements)} routed nets into {args.output}")


if __name__ == "__main__":
    main()
