# ============================================================================
# sram_margin.py   Corner shift of the kit flops' setup and hold
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s", re.M)
CORNERS = ["TT", "SS", "FF"]
CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """Group body from just after its '{' as a list of (kind, name, value)."""
    body = []
    while position < len(items):
        item = items[position]
        if item == "}":
            return body, position + 1
        if items[position + 1] == ":":
            end = position + 2
            while items[end] != ";" and items[end + 1] != ":" and items[end] != "}":
                end += 1
            value = " ".join(items[position + 2:end]).strip('"')
            body.append(("attr", item, value))
            position = end + 1 if items[end] == ";" else end
        elif items[position + 1] == "(":
            end = items.index(")", position)
            arguments = [a.strip('"') for a in items[position + 2:end] if a != ","]
            if items[end + 1] == "{":
                inner, position = parse_group(items, end + 2)
                body.append(("group", item, (arguments, inner)))
            else:
                body.append(("attr", item, arguments))
                position = end + 2 if items[end + 1] == ";" else end + 1
        else:
            sys.exit(f"cannot read Liberty near '{' '.join(items[position:position + 8])}'")
    return body, position


def groups(body, kind):
    return [value for entry, name, value in body if entry == "group" and name == kind]


def attribute(body, name):
    for entry, key, value in body:
        if entry == "attr" and key == name:
            return value
    return None


def numbers(text):
    if isinstance(text, list):
        text = ",".join(text)
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def table(group):
    arguments, body = group
    index_1 = numbers(attribute(body, "index_1"))
    index_2 = numbers(attribute(body, "index_2"))
    values = numbers(attribute(body, "values"))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def bracket(axis, value):
    lower = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


def lookup(tab, data_slew, clock_slew):
    index_1, index_2, rows = tab
    row, row_part = bracket(index_1, data_slew)
    column, column_part = bracket(index_2, clock_slew)
    low = rows[row][column] + column_part * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + column_part * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + row_part * (high - low)


def library_cells(path):
    body, _ = parse_group(tokens(Path(path).read_text()), 0)
    library = groups(body, "library")[0][1]
    return {arguments[0]: cell for arguments, cell in groups(library, "cell")}


def has_data_pin(cell):
    return any(arguments[0] == "D" for arguments, _ in groups(cell, "pin"))


def requirement(cell, check, data_slew, clock_slew):
    """Largest requirement of pin D over its rise, fall and conditional arcs."""
    found = []
    for arguments, pin in groups(cell, "pin"):
        if arguments[0] != "D":
            continue
        for _, timing in groups(pin, "timing"):
            if attribute(timing, "timing_type") != CHECKS[check]:
                continue
            if attribute(timing, "related_pin") != "CLK":
                continue
            for kind in ("rise_constraint", "fall_constraint"):
                for group in groups(timing, kind):
                    found.append(lookup(table(group), data_slew, clock_slew))
    if not found:
        sys.exit(f"no {check} table on pin D")
    return max(found)


def parse_point(text):
    """TT=DATA/CLOCK,SS=DATA/CLOCK,FF=DATA/CLOCK, slews in ps."""
    point = {}
    for part in text.split(","):
        match = re.fullmatch(r"\s*(TT|SS|FF)=([\d.]+)/([\d.]+)\s*", part, re.I)
        if not match:
            raise argparse.ArgumentTypeError(f"cannot read '{part}'")
        point[match.group(1).upper()] = (float(match.group(2)), float(match.group(3)))
    missing = [corner for corner in CORNERS if corner not in point]
    if missing:
        raise argparse.ArgumentTypeError(f"no slews for {' '.join(missing)}")
    return point


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--netlist", required=True, help="netlist whose flops are taken")
    parser.add_argument("--point", type=parse_point, action="append", required=True,
                        help="data and clock slews in ps at each corner, TT=D/C,SS=D/C,FF=D/C")
    options = parser.parse_args()

    cells = {}
    for vt in VT_SUFFIX:
        for corner in CORNERS:
            found = list(Path(options.lib_dir).glob(f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib"))
            if len(found) != 1:
                sys.exit(f"expected one SEQ {vt} {corner} library, found {len(found)}")
            cells[vt, corner] = library_cells(found[0])

    # Flops of the netlist, by base name and threshold voltage
    suffix_vt = {suffix: vt for vt, suffix in VT_SUFFIX.items()}
    used = sorted({(base, suffix_vt[suffix]) for base, suffix in CELL.findall(Path(options.netlist).read_text())})
    flops = [(base, vt) for base, vt in used
             if f"{base}_ASAP7_75t_{VT_SUFFIX[vt]}" in cells[vt, "TT"]
             and has_data_pin(cells[vt, "TT"][f"{base}_ASAP7_75t_{VT_SUFFIX[vt]}"])]
    if not flops:
        sys.exit(f"{options.netlist}: no flop of the SEQ libraries")

    print(f"{'slews (data/clock ps)':<34} {'flop':<10} {'vt':<4} {'check':<6} "
          f"{'TT':>6} {'SS':>6} {'FF':>6} {'SS-TT':>6} {'FF-TT':>6}")
    largest = {}
    for point in options.point:
        label = " ".join(f"{corner}={point[corner][0]:g}/{point[corner][1]:g}" for corner in CORNERS)
        for flop, vt in flops:
            name = f"{flop}_ASAP7_75t_{VT_SUFFIX[vt]}"
            for check in CHECKS:
                values = []
                for corner in CORNERS:
                    if name not in cells[vt, corner]:
                        sys.exit(f"no cell {name} in the SEQ {vt} {corner} library")
                    values.append(requirement(cells[vt, corner][name], check, *point[corner]))
                tt, ss, ff = values
                print(f"{label:<34} {flop:<10} {vt:<4} {check:<6} "
                      f"{tt:6.1f} {ss:6.1f} {ff:6.1f} {ss - tt:+6.1f} {ff - tt:+6.1f}")
                for corner, shift in (("SS", ss - tt), ("FF", ff - tt)):
                    key = (check, corner)
                    if key not in largest or shift > largest[key][0]:
                        largest[key] = (shift, f"{flop} {vt} at {label}")

    print()
    print(f"{'check':<6} {'corner':<6} {'largest shift':>13}  where")
    for (check, corner), (shift, where) in sorted(largest.items()):
        print(f"{check:<6} {corner:<6} {shift:+10.1f} ps  {where}")


if __name__ == "__main__":
    main()
