#!/usr/bin/env python3
# ============================================================================
# census.py   Cells that each layout stage adds, by class
# ============================================================================
"""Counts every cell of a layout by the stage and step that added it.

Each stage's DEF beside its database lists the cells after that stage. A
cell is charged to the first stage whose DEF holds it, and to a class by
its name, which the repair commands, the clock tree builder and the flow's
own steps give. Hold buffers of one stage are split between its repair
calls in the order of their numbers, using the counts that the stage's log
prints for each call. A cell of the synthesized netlist that a stage
removes, and a cell whose master a stage changes, are counted too.

Taps, fillers and decoupling cells are left out, as sign-off's cell count
leaves them out. Sign-off's per-instance power table on the workload, where
it is given, adds the power of each class.
"""

import argparse
import collections
import gzip
import json
import os
import re
import sys

STAGES = ["floorplan", "scan", "stitch", "place", "clone", "cts", "grt", "route", "balance", "eco", "final"]

NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")

# Classes by stage and name, first match wins
RULES = [
    ("stitch", r"^spare_",                  "spares"),
    ("stitch", r"^rebuffer",                "setup repair in timing-driven placement"),
    ("place",  r"^input\d",                 "port buffers (inputs)"),
    ("place",  r"^output\d",                "port buffers (outputs)"),
    ("*",      r"^load_slew",               "design repair: slew"),
    ("*",      r"^max_cap",                 "design repair: capacitance"),
    ("*",      r"^fanout",                  "design repair: fanout"),
    ("*",      r"^(wire|max_length)\d",     "design repair: wire length"),
    ("clone",  r"_clone\d+$",               "register copies"),
    ("clone",  r"(_clone\d+_|_inverter$)",  "register copies: inverters"),
    ("cts",    r"^(clkbuf|clkload|macro_clock|port_clock)", "clock trees"),
    ("eco",    r"^macro_clock_spacer",      "clock trees: SRAM lead step"),
    ("*",      r"^hold\d",                  "hold repair"),
    ("*",      r"^(rebuffer|split|buffer)\d", "setup repair: buffers"),
    ("*",      r"_clone\d*$|^clone\d",      "setup repair: gate copies"),
    ("*",      r"^(noise|xtalk|shield)",    "crosstalk cures"),
]

TIE_MASTER = re.compile(r"^TIE(LO|HI)")


def read_def_components(path):
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    cells[fields[1].replace("\\", "")] = fields[2]
    if not in_components:
        sys.exit(f"{path}: no COMPONENTS section")
    return cells


def read_netlist_cells(path):
    """Instances of a structural netlist as {name: master}."""
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    return cells


def read_cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    areas[name] = float(fields[1]) * float(fields[3])
                    name = None
    return areas


def hold_calls(log_path):
    """Counts of hold buffers that each repair call of a stage's log inserted."""
    counts = []
    if not os.path.exists(log_path):
        return counts
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                counts.append(int(match.group(1)))
    return counts


def classify(stage, name, master):
    if name.startswith("spare_"):
        return "spares"
    if TIE_MASTER.match(master):
        return "tie cells"
    for rule_stage, pattern, label in RULES:
        if rule_stage in ("*", stage) and re.search(pattern, name):
            return label
    return "other"


def read_power(path):
    """Per-instance total power in W from sign-off's instance table."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or header[-1] != "total_w":
            sys.exit(f"{path}: not an instance table with a total_w column")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: cannot read '{line.rstrip()}'")
            power[fields[0].replace("\\", "")] = float(fields[-1])
    return power


def read_connections(path):
    """Masters, pin nets, net loads and net drivers of a structural netlist."""
    text = open(path).read()
    masters, pins = {}, {}
    loads, drivers = collections.defaultdict(list), {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        masters[name] = master
        pins[name] = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[name][pin] = nets.strip()
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rd_out"):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return masters, pins, loads, drivers


def hold_groups(netlist, chain_file):
    """Hold cells by the endpoints that they serve, and scan hops by clock leaf."""
    masters, pins, loads, drivers = read_connections(netlist)
    is_hold = lambda name: re.match(r"^hold\d+$", name) is not None

    def served(name):
        groups = set()
        for load, pin in loads[pins[name]["Y"]]:
            if is_hold(load):
                groups |= served(load)
            elif masters[load].startswith("fakeram"):
                groups.add("SRAM inputs")
            elif pin == "SI":
                groups.add("scan hops")
            elif re.match(r"^(SDF|DFF|ASYNC)", masters[load]):
                groups.add("register to register")
            else:
                groups.add("other logic")
        return groups

    counts = collections.Counter()
    for name in masters:
        if is_hold(name):
            counts[" and ".join(sorted(served(name)))] += 1

    chains = collections.defaultdict(list)
    with open(chain_file) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, _, name = line.split()
            chains[chain].append(name.replace("\\", ""))
    hops = collections.Counter()
    for names in chains.values():
        for first, second in zip(names, names[1:]):
            same = drivers.get(pins[first]["CLK"]) == drivers.get(pins[second]["CLK"])
            net = pins[second]["SI"]
            padding = 0
            while net in drivers and is_hold(drivers[net]):
                padding += 1
                net = pins[drivers[net]]["A"]
            kind = "within a leaf" if same else "across leaves"
            hops[(kind, "hops")] += 1
            hops[(kind, "hold cells")] += padding
    return counts, hops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="build folder of the layout, build/ptc")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once a file")
    parser.add_argument("--power", help="sign-off's per-instance power table (power/instances.tsv)")
    parser.add_argument("--hold-calls", default="cts=func,func,shift",
                        help="names of the hold repair calls of a stage, in log order")
    parser.add_argument("--json", help="file for the census as JSON")
    args = parser.parse_args()

    synth = read_netlist_cells(os.path.join(args.build, "synth", "ptc.v"))
    stages = {}
    for stage in STAGES:
        path = os.path.join(args.build, stage, "ptc.def")
        if os.path.exists(path):
            stages[stage] = read_def_components(path)
    if "final" not in stages:
        sys.exit(f"{args.build}: no final DEF")
    areas = read_cell_areas(args.lef)
    power = read_power(args.power) if args.power else {}

    call_names = {}
    for item in args.hold_calls.split(";"):
        if item:
            stage, names = item.split("=")
            call_names[stage] = names.split(",")

    final = {name: master for name, master in stages["final"].items() if not NOT_COUNTED.match(master)}
    synth_count = len(synth)

    # First stage of each cell, and the stage at which each synthesized cell left
    first_stage = {}
    previous = dict(synth)
    removed = collections.Counter()
    resized = collections.Counter()
    for stage in stages:
        current = stages[stage]
        for name, master in current.items():
            if NOT_COUNTED.match(master):
                continue
            if name not in first_stage and name not in synth:
                first_stage[name] = stage
            if name in previous and previous[name] != master:
                resized[stage] += 1
        for name, master in previous.items():
            if name not in current and not NOT_COUNTED.match(master):
                removed[stage] += 1
        previous = {name: master for name, master in current.items() if not NOT_COUNTED.match(master)}

    # Hold buffers split between a stage's repair calls by their numbers
    hold_label = {}
    for stage in stages:
        names = sorted((name for name in final if first_stage.get(name) == stage and re.match(r"^hold\d+$", name)),
                       key=lambda text: int(text[4:]))
        counts = hold_calls(os.path.join(args.build, stage, f"{stage if stage != 'grt' else 'grt'}.log"))
        labels = call_names.get(stage)
        if not names:
            continue
        if labels and len(labels) == len(counts):
            # Buffers a later step removed leave gaps: split by the count of
            # each call against the numbers that the stage handed out.
            all_names = sorted((name for name in stages[stage] if re.match(r"^hold\d+$", name)
                                and first_stage.get(name) == stage), key=lambda text: int(text[4:]))
            numbers = [int(name[4:]) for name in all_names]
            bounds = []
            start = min(numbers) if numbers else 0
            for count in counts:
                bounds.append(start + count)
                start += count
            for name in names:
                number = int(name[4:])
                call = next((index for index, bound in enumerate(bounds) if number < bound), len(bounds) - 1)
                hold_label[name] = f"hold repair ({labels[call]})"

    classes = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "power": 0.0, "masters": collections.Counter()})
    for name, master in final.items():
        if name in synth:
            continue
        stage = first_stage.get(name, "unknown")
        label = hold_label.get(name) or classify(stage, name, master)
        entry = classes[(stage, label)]
        entry["count"] += 1
        entry["area"] += areas.get(master, 0.0)
        entry["power"] += power.get(name, 0.0)
        entry["masters"][re.sub(r"_ASAP7_75t_", "_", master)] += 1

    missing_area = sorted({master for name, master in final.items() if master not in areas})
    if args.lef and missing_area:
        sys.exit(f"no LEF size for {', '.join(missing_area[:5])}")

    kept_synth = sum(1 for name in final if name in synth)
    added = len(final) - synth_count
    print(f"synthesized cells {synth_count}, placed cells {len(final)}, added by the layout {added}")
    print(f"synthesized cells kept {kept_synth}, removed {synth_count - kept_synth}, "
          f"new cells {len(final) - kept_synth}")
    print()
    print(f"{'stage':<8} {'class':<58} {'cells':>6} {'area um2':>9} {'power mW':>9}  masters")
    total = {"count": 0, "area": 0.0, "power": 0.0}
    for (stage, label), entry in sorted(classes.items(), key=lambda item: (STAGES.index(item[0][0]) if item[0][0] in STAGES else 99, -item[1]["count"])):
        masters = ", ".join(f"{master} {count}" for master, count in entry["masters"].most_common(3))
        print(f"{stage:<8} {label:<58} {entry['count']:>6} {entry['area']:>9.2f} {1e3 * entry['power']:>9.4f}  {masters}")
        for key in total:
            total[key] += entry[key]
    print(f"{'':<8} {'new cells':<58} {total['count']:>6} {total['area']:>9.2f} {1e3 * total['power']:>9.4f}")
    print()
    print("synthesized cells removed and cells resized, by stage")
    for stage in stages:
        print(f"  {stage:<8} removed {removed[stage]:>6}  resized {resized[stage]:>6}")

    groups, hops = hold_groups(os.path.join(args.build, "final", "ptc.v"), os.path.join(args.build, "final", "chains.txt"))
    print()
    print("hold cells of the final layout by the endpoints that they serve")
    for label, count in groups.most_common():
        print(f"  {label:<40} {count:>6}")
    print("scan hops by clock leaf")
    for kind in ("within a leaf", "across leaves"):
        print(f"  {kind:<14} {hops[(kind, 'hops')]:>6} hops, {hops[(kind, 'hold cells')]:>6} hold cells")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"synth_cells": synth_count, "placed_cells": len(final), "added": added,
                       "classes": [{"stage": stage, "class": label, "count": entry["count"],
                                    "area_um2": round(entry["area"], 3), "power_mw": round(1e3 * entry["power"], 5)}
                                   for (stage, label), entry in classes.items()],
                       "removed": dict(removed), "resized": dict(resized)}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
