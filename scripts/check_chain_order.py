#!/usr/bin/env python3
# ============================================================================
# check_chain_order.py   Chain order of an ECO against its start
# ============================================================================

"""Fails unless every chain of the ECO holds its start chain in the same
order, with only the new registers put in, and every new register is on a
chain. Prints the length of each chain before and after."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+(\S+)\s*", line)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, position, name = int(match[1]), int(match[2]), match[3]
            members = chains.setdefault(chain, [])
            if position != len(members):
                sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
            members.append(name)
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="chain order of the start layout")
    parser.add_argument("final", help="chain order of the ECO's layout")
    parser.add_argument("--added", type=int, required=True, help="registers that the ECO adds")
    arguments = parser.parse_args()

    start = read_chains(arguments.start)
    final = read_chains(arguments.final)
    start_names = {name for members in start.values() for name in members}
    faults = []
    added = 0

    if sorted(start) != sorted(final):
        faults.append(f"chains {sorted(start)} became {sorted(final)}")
    for chain in sorted(set(start) & set(final)):
        new = [name for name in final[chain] if name not in start_names]
        kept = [name for name in final[chain] if name in start_names]
        added += len(new)
        if kept != start[chain]:
            faults.append(f"chain {chain}: the start registers are not kept in their order")
        print(f"chain {chain:2d}: {len(start[chain]):4d} -> {len(final[chain]):4d} registers, {len(new)} new")
    if added != arguments.added:
        faults.append(f"{added} new registers on the chains, {arguments.added} added")
    final_names = [name for members in final.values() for name in members]
    if len(final_names) != len(set(final_names)):
        faults.append("a register stands twice in the chains")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'} chain order: {added} registers added to {len(final)} chains")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
