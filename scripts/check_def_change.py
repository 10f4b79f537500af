#!/usr/bin/env python3
# ============================================================================
# check_def_change.py   Only the listed nets differ between two DEFs
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def nets(lines, path):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"FAIL def_change: {path} has no NETS section")
    entries = {}
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            sys.exit(f"FAIL def_change: {path} line {i + 1} is no net entry")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[match.group(1).replace("\\", "")] = "".join(lines[first:i + 1])
        i += 1
    return lines[:start], entries, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="list of the nets that may differ")
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = {line.split()[0] for line in handle if line.strip()}
    with open(args.start) as handle:
        start_head, start_nets, start_tail = nets(handle.readlines(), args.start)
    with open(args.final) as handle:
        final_head, final_nets, final_tail = nets(handle.readlines(), args.final)

    faults = []
    if start_head != final_head:
        faults.append("the sections ahead of NETS differ")
    if start_tail != final_tail:
        faults.append("the sections after NETS differ")
    for name in sorted(set(start_nets) - set(final_nets)):
        faults.append(f"net {name} is gone")
    changed = sorted(name for name in final_nets
                     if start_nets.get(name) != final_nets[name])
    for name in changed:
        if name not in listed:
            faults.append(f"net {name} differs but is not listed")
    for name in sorted(listed - set(changed)):
        faults.append(f"listed net {name} is unchanged or missing")

    print(f"{len(changed)} nets differ of {len(final_nets)}, {len(listed)} listed")
    for fault in faults[:20]:
        print(f"  fault: {fault}")
    if faults:
        print(f"FAIL def_change: {len(faults)} faults")
        sys.exit(1)
    print("PASS def_change")


if __name__ == "__main__":
    main()
