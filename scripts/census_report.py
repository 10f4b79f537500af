#!/usr/bin/env python3
# ============================================================================
# census_report.py   Hold slack movement and SRAM leads between stages
# ============================================================================
"""Tables of the census readings that scripts/census_timing.tcl writes.

A reading is a stage's database on the wires that the stage saw. For each
mode, corner and endpoint group the worst hold slack of each reading is
given against sign-off's extraction of the final layout, and so is the
spread of each endpoint's own movement: sign-off's slack less the
reading's, over the endpoints that the reading holds under --near, which
are those that a hold repair with a margin of that size would act on. A
negative movement means that the reading was optimistic. The SRAM clock
leads of the readings follow.
"""

import argparse
import os
import sys

GROUPS = ["register_to_register", "sram_inputs", "scan_hops", "ports"]


def read_hold(path):
    slacks = {}
    if not os.path.exists(path):
        sys.exit(f"missing reading {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}: cannot read '{line.rstrip()}'")
            slacks[fields[1]] = (fields[0], float(fields[2]))
    return slacks


def read_leads(path):
    leads = {}
    if not os.path.exists(path):
        sys.exit(f"missing reading {path}")
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            leads[name.replace("/clk", "")] = float(value)
    return leads


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="folder of the readings")
    parser.add_argument("--readings", required=True,
                        help="readings as NAME=PREFIX,... in stage order; the last is sign-off's")
    parser.add_argument("--near", type=float, default=25.0,
                        help="endpoints count for the movement if the reading holds them under this slack (ps)")
    args = parser.parse_args()

    readings = [item.split("=") for item in args.readings.split(",")]
    signoff_name, signoff_prefix = readings[-1]

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            final = read_hold(os.path.join(args.dir, f"{signoff_prefix}_{mode}_{corner}.hold"))
            print(f"hold, {mode} mode, {corner}: worst slack (ps) of each reading, and each endpoint's "
                  f"movement to sign-off (least, 1st and 10th percentile, median) over the endpoints "
                  f"that the reading holds under {args.near:.0f} ps")
            print(f"  {'group':<22} {'reading':<22} {'worst':>8} {'sign-off':>9} {'change':>8} "
                  f"{'ends':>6} {'least':>8} {'1%':>8} {'10%':>8} {'median':>8}")
            for group in GROUPS:
                final_group = {pin: slack for pin, (kind, slack) in final.items() if kind == group}
                final_worst = min(final_group.values()) if final_group else None
                for name, prefix in readings[:-1]:
                    reading = read_hold(os.path.join(args.dir, f"{prefix}_{mode}_{corner}.hold"))
                    group_slacks = {pin: slack for pin, (kind, slack) in reading.items() if kind == group}
                    worst = min(group_slacks.values()) if group_slacks else None
                    moves = [final_group[pin] - slack for pin, slack in group_slacks.items()
                             if pin in final_group and slack < args.near]
                    cells = [f"{worst:8.2f}" if worst is not None else f"{'-':>8}",
                             f"{final_worst:9.2f}" if final_worst is not None else f"{'-':>9}",
                             f"{final_worst - worst:+8.2f}" if None not in (worst, final_worst) else f"{'-':>8}",
                             f"{len(moves):6d}"]
                    if moves:
                        cells += [f"{min(moves):+8.2f}", f"{percentile(moves, 0.01):+8.2f}",
                                  f"{percentile(moves, 0.1):+8.2f}", f"{percentile(moves, 0.5):+8.2f}"]
                    else:
                        cells += [f"{'-':>8}"] * 4
                    print(f"  {group:<22} {name:<22} " + " ".join(cells))
            print()

    for corner in ("SS", "FF"):
        print(f"SRAM clock leads at {corner} (ps ahead of the register mean)")
        columns = [(name, read_leads(os.path.join(args.dir, f"{prefix}_func_{corner}.leads"))) for name, prefix in readings]
        print(f"  {'SRAM':<50} " + " ".join(f"{name:>14}" for name, _ in columns))
        for sram in sorted(columns[0][1]):
            print(f"  {sram:<50} " + " ".join(f"{leads.get(sram, float('nan')):14.2f}" for _, leads in columns))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
