#!/usr/bin/env python3
# ==========================================================================
# spare_budget.py   Delay budget and grid pitch of the spare islands
# ==========================================================================
"""Prints the figures from which the specification derives the spare grid:
each island gate's load slope and delay at SS from the kit's Liberty, the
signal wire's capacitance, and the cost of a spare at a given distance."""

import argparse
import gzip
import re
from pathlib import Path

SPARE_GATES = {
    "NAND2x2": ("SIMPLE", "A"),
    "NOR2x2": ("SIMPLE", "A"),
    "INVx2": ("INVBUF", "A"),
    "AOI21x1": ("AO", "A1"),
    "OAI21x1": ("OA", "A1"),
    "XOR2x2": ("SIMPLE", "A"),
    "AO22x2": ("AO", "A1"),
    "BUFx4": ("INVBUF", "A"),
    "HB1xp67": ("INVBUF", "A"),
    "NAND2x1": ("SIMPLE", "A"),
}


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def cell_text(library, cell):
    text = open_text(library).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"{library}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(block, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        raise SystemExit(f"no table {name}")
    body = match.group(1)
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
    return index_1, index_2, rows


def interpolate(axis, values, point):
    for lower in range(len(axis) - 1):
        if axis[lower] <= point <= axis[lower + 1]:
            share = (point - axis[lower]) / (axis[lower + 1] - axis[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])
    raise SystemExit(f"{point} outside {axis}")


def arc_figures(block, output, input_pin, slew, load_low, load_high):
    pin = re.search(r"pin \(" + output + r"\)(.*?)(?=\n    pin \(|\Z)", block, re.S).group(1)
    figures = []
    for arc in re.finditer(r"timing \(\)\s*\{(.*?)\n      \}", pin, re.S):
        body = arc.group(1)
        if f'related_pin : "{input_pin}"' not in body:
            continue
        for name in ("cell_rise", "cell_fall"):
            slews, loads, rows = table(body, name)
            at_slew = [interpolate(slews, [row[column] for row in rows], slew) for column in range(len(loads))]
            low = interpolate(loads, at_slew, load_low)
            high = interpolate(loads, at_slew, load_high)
            figures.append(((high - low) / (load_high - load_low), low))
    if not figures:
        raise SystemExit(f"no arc {input_pin} -> {output}")
    slope = sum(figure[0] for figure in figures) / len(figures)
    delay = sum(figure[1] for figure in figures) / len(figures)
    return slope, delay


def input_capacitance(block, pin_name):
    pin = re.search(r"pin \(" + pin_name + r"\)(.*?)(?=\n    pin \(|\Z)", block, re.S).group(1)
    return float(re.search(r"\n\s*capacitance : ([\d.]+)", pin).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--set-rc", default="/opt/orfs/flow/platforms/asap7/setRC.tcl")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew, ps")
    parser.add_argument("--distance", type=float, default=30.0, help="Manhattan distance, um")
    arguments = parser.parse_args()

    rc = Path(arguments.set_rc).read_text()
    wire = float(re.search(r"set_wire_rc -signal -resistance \S+ -capacitance (\S+)", rc).group(1))
    print(f"signal wire capacitance {wire:.4f} fF/um, {25 * wire:.2f} fF over 25 um")

    libraries = {}
    for group in ("SIMPLE", "INVBUF", "AO", "OA"):
        found = sorted(Path(arguments.lib_dir).glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
        if len(found) != 1:
            raise SystemExit(f"expected one {group} RVT SS library, found {len(found)}")
        libraries[group] = found[0]

    slopes = {}
    print(f"{'cell':10} {'ps/fF':>6} {'delay at 2.88 fF':>16} {'input fF':>9}")
    for cell, (group, pin) in SPARE_GATES.items():
        block = cell_text(libraries[group], f"{cell}_ASAP7_75t_R")
        slope, delay = arc_figures(block, "Y", pin, arguments.slew, 2.88, 11.52)
        _, delay_2 = arc_figures(block, "Y", pin, arguments.slew, 2.88, 2.88 + 1e-6)
        slopes[cell] = slope
        print(f"{cell:10} {slope:6.2f} {delay_2:16.1f} {input_capacitance(block, pin):9.3f}")

    distance = arguments.distance
    leg = wire * distance
    driver = slopes["NAND2x1"]
    spare = slopes["NAND2x2"]
    print(f"one leg of {distance:.0f} um: {leg:.2f} fF")
    print(f"x1 driver into the spare: {driver * leg:.1f} ps, x2 spare onward: {spare * leg:.1f} ps, "
          f"together {(driver + spare) * leg:.1f} ps")
    print(f"cost per um of distance: {(driver + spare) * wire:.3f} ps")


if __name__ == "__main__":
    main()
