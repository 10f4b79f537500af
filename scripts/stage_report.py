#!/usr/bin/env python3
# ============================================================================
# stage_report.py   Tables of the stage timing sessions
# ============================================================================
"""Per-stage setup and hold tables and the anatomy of the worst paths.

Reads the files that scripts/stage_timing.tcl writes for each mode and
corner (NAME.endpoints.tsv, NAME.inputs.tsv, NAME.paths.json and
NAME.fanout.tsv) and prints the tables of the timing census."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
DRIVE = re.compile(r"x(\d+(?:p\d+)?)(?:f)?_ASAP7")
PORT_GROUPS = [("px_in", "px_in_"), ("cam", "cam_"), ("mesh", "mesh_"), ("apb", "apb_"),
               ("scan", "scan_"), ("reset", "rst_n"), ("reset", "presetn")]


def read_session(folder, name):
    base = Path(folder) / name
    needed = [base.with_suffix(suffix) for suffix in (".endpoints.tsv", ".inputs.tsv", ".paths.json", ".fanout.tsv")]
    for path in needed:
        if not path.exists():
            sys.exit(f"missing {path}")
    endpoints = []
    with open(needed[0]) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            endpoints.append(row)
    if not endpoints:
        sys.exit(f"{needed[0]} has no endpoint")
    inputs = list(csv.DictReader(open(needed[1]), delimiter="\t"))
    paths = json.load(open(needed[2]))
    fanout = {row["pin"]: int(row["fanout"]) for row in csv.DictReader(open(needed[3]), delimiter="\t")}
    return endpoints, inputs, paths, fanout


def number(text):
    return None if text == "-" else float(text)


def stage_key(group):
    match = re.match(r"stages? (\d+)", group)
    return (0, int(match.group(1)), group) if match else (1, 0, group)


def group_table(endpoints, column):
    table = defaultdict(lambda: {"count": 0, "worst": None, "failing": 0, "total": 0.0, "worst_end": ""})
    for row in endpoints:
        entry = table[row["group"]]
        entry["count"] += 1
        slack = number(row[column])
        if slack is None:
            continue
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["worst_end"] = row["endpoint"]
        if slack < 0:
            entry["failing"] += 1
            entry["total"] += slack
    return table


def print_groups(title, table):
    print(title)
    print(f"  {'group':28} {'ends':>6} {'worst ps':>9} {'failing':>8} {'TNS ps':>10}  worst endpoint")
    for group in sorted(table, key=stage_key):
        entry = table[group]
        worst = "-" if entry["worst"] is None else f"{entry['worst']:.1f}"
        print(f"  {group:28} {entry['count']:6d} {worst:>9} {entry['failing']:8d} {entry['total']:10.1f}"
              f"  {entry['worst_end']}")
    print()


def port_table(title, inputs):
    worst = {}
    for row in inputs:
        name = row["port"]
        group = next((label for label, prefix in PORT_GROUPS if name.startswith(prefix)), "other")
        for column in ("setup_ps", "hold_ps"):
            slack = number(row[column])
            if slack is None:
                continue
            key = (group, column)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, name)
    print(title)
    for group in sorted({key[0] for key in worst}):
        parts = []
        for column in ("setup_ps", "hold_ps"):
            if (group, column) in worst:
                slack, name = worst[(group, column)]
                parts.append(f"{column[:-3]} {slack:8.1f} ({name})")
        print(f"  {group:8} " + "   ".join(parts))
    print()


def anatomy(check, fanout):
    """Cell and wire delay, Vt and drive mix, fanout and distance of a path."""
    points = check["source_path"]
    cell_delay = wire_delay = 0.0
    vt_count = defaultdict(int)
    drives = []
    most_fanout = 0
    length = 0.0
    launch = None
    previous = None
    for point in points:
        arrival = point["arrival"] * 1e12
        if previous is not None:
            step = arrival - previous["arrival"] * 1e12
            same_cell = point.get("instance") and point.get("instance") == previous.get("instance")
            if same_cell:
                cell_delay += step
            else:
                wire_delay += step
                length += (abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])) * 1e6
        if point.get("instance") and (previous is None or point.get("instance") != previous.get("instance")):
            cell = point["cell"]
            vt = VT_SUFFIX.search(cell)
            if vt and not cell.startswith(("fakeram", "SDF", "DFF", "ICG")):
                vt_count[vt.group(1)] += 1
                drive = DRIVE.search(cell)
                drives.append(drive.group(1) if drive else "?")
        most_fanout = max(most_fanout, fanout.get(point["pin"], 0))
        if launch is None:
            launch = point
        previous = point
    end = points[-1]
    span = (abs(end["x"] - launch["x"]) + abs(end["y"] - launch["y"])) * 1e6
    return {
        "slack": check["slack"] * 1e12, "cell": cell_delay, "wire": wire_delay,
        "vt": dict(vt_count), "drives": drives, "fanout": most_fanout, "span": span, "length": length,
        "start": check["startpoint"], "end": check["endpoint"], "levels": sum(vt_count.values()),
    }


def print_paths(paths, fanout, groups, limit):
    print("Worst paths of the failing groups")
    for part in paths:
        if part["group"] not in groups:
            continue
        checks = [check for check in part["report"]["checks"] if check["path_group"] == "clk"]
        checks.sort(key=lambda check: check["slack"])
        for check in checks[:limit]:
            path = anatomy(check, fanout)
            total = path["cell"] + path["wire"]
            share = 100 * path["wire"] / total if total else 0
            vt = " ".join(f"{name}{count}" for name, count in sorted(path["vt"].items()))
            drives = defaultdict(int)
            for drive in path["drives"]:
                drives[drive] += 1
            drive_text = " ".join(f"x{name}:{count}" for name, count in sorted(drives.items()))
            print(f"  {part['group']}: slack {path['slack']:.1f} ps, {path['levels']} gates, cell {path['cell']:.0f} ps,"
                  f" wire {path['wire']:.0f} ps ({share:.0f}%), Vt {vt}, drive {drive_text},"
                  f" largest fanout {path['fanout']}, span {path['span']:.0f} um, wire length {path['length']:.0f} um")
            print(f"      {path['start']} -> {path['end']}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the stage timing sessions")
    parser.add_argument("--paths", type=int, default=3, help="worst paths shown for each failing group")
    arguments = parser.parse_args()

    sessions = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            sessions[(mode, corner)] = read_session(arguments.dir, f"{mode}_{corner}")

    endpoints, inputs, paths, fanout = sessions[("func", "SS")]
    setup = group_table(endpoints, "setup_ps")
    print_groups("Setup, func mode, SS", setup)
    port_table("Input ports, func mode, SS (setup) and FF (hold below)", inputs)
    failing = {group for group, entry in setup.items() if entry["failing"]}
    print_paths(paths, fanout, failing, arguments.paths)

    for mode, corner in (("func", "FF"), ("shift", "FF"), ("func", "SS"), ("shift", "SS")):
        endpoints, inputs, _, _ = sessions[(mode, corner)]
        print_groups(f"Hold, {mode} mode, {corner}", group_table(endpoints, "hold_ps"))
    port_table("Input ports, func mode, FF", sessions[("func", "FF")][1])
    print_groups("Setup, shift mode, SS", group_table(sessions[("shift", "SS")][0], "setup_ps"))


if __name__ == "__main__":
    main()
