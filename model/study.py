# ==========================================================================
# study.py   Fixed-point study of the geometry formats
# ==========================================================================

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import envelope
import geometry

BUDGET = 1.0 / 64
SHARE = BUDGET / 8
SEED = 20260
CASES = 32
PIXELS = 12000
MARGIN = 2.0
GUARD_BITS = 1
SIGNIFICANT_BITS = 50
REGISTER_LIMIT = 32

# study quantities: name, signed, values observed in the reference model
QUANTITIES = (
    ("AXY",       True,  ("AX", "AY")),
    ("AZ",        True,  ("AZ",)),
    ("BXY",       True,  ("BX", "BY")),
    ("BZ",        True,  ("BZ",)),
    ("CXY",       True,  ("CX", "CY")),
    ("CZ",        True,  ("CZ",)),
    ("TXY",       True,  ("TX", "TY")),
    ("TZ",        True,  ("TZ",)),
    ("K",         True,  ("KU", "KV")),
    ("VREF",      True,  ("VREF",)),
    ("VREF_STEP", True,  ("VREF_STEP",)),
    ("PRINCIPAL", True,  ("PRINCIPAL_U", "PRINCIPAL_V")),
    ("RXY",       True,  ("RX", "RY")),
    ("RZ_ROW",    True,  ("RZ",)),
    ("RAYXY",     True,  ("rX", "rY")),
    ("RAYZ",      True,  ("rZ",)),
    ("QXY",       True,  ("QX", "QY")),
    ("QZ",        True,  ("QZ",)),
    ("RECIP",     False, ("rz",)),
    ("UVP",       True,  ("up", "vp")),
    ("DV",        True,  ("dv",)),
    ("UVC",       True,  ("uc", "vc")),
)

REGISTERS = ("AXY", "AZ", "BXY", "BZ", "CXY", "CZ", "TXY", "TZ", "K",
             "VREF", "VREF_STEP", "PRINCIPAL")

# reciprocal parameters: name, value while others are searched, lowest value tried
RECIP_SEARCH = (("T", 12, 4), ("Y0", 26, 6), ("M", 34, 8), ("E", 34, 8), ("Y1", 30, 8))

# products of the pixel pipeline: (label, left operand, right operand)
PRODUCTS = (("A*x",      "AXY",   "X"),
            ("Az*x",     "AZ",    "X"),
            ("d*r",      "DEPTH", "RAYXY"),
            ("d*rz",     "DEPTH", "RAYZ"),
            ("Q*rz",     "QXY",   "RECIP"),
            ("K*dv",     "K",     "DV"),
            ("C*y",      "CXY",   "Y"),
            ("Cz*y",     "CZ",    "Y"))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, frame, x, y):
        self.frame = frame
        self.x = x
        self.y = y
        self.depth = geometry.frame_depth(frame, x, y)
        self.reference = geometry.frame_real(frame, x, y, depth=self.depth)
        u = self.reference["uc"]
        v = self.reference["vc"]
        self.inside = ((u >= -MARGIN) & (u < envelope.CAMERA_WIDTH + MARGIN)
                       & (v >= -MARGIN) & (v < frame.camera_rows + MARGIN))


def make_cases(count=CASES, pixels=PIXELS, seed=SEED):
    rng = np.random.default_rng(seed)
    cases = []
    for index in range(count):
        frame = envelope.random_frame(rng, index)
        x, y = envelope.sample_pixels(rng, pixels)
        cases.append(Case(frame, x, y))
    return cases


def observed(cases):
    """Largest magnitude of every quantity over the cases, in double precision."""
    peaks = {}
    for case in cases:
        values = dict(case.reference)
        frame = case.frame
        for name in geometry.POSE_NAMES:
            values[name] = np.concatenate([np.atleast_1d(values[name]),
                                           [frame.pose0[name], frame.pose1[name]]])
        values["VREF"] = np.concatenate([np.atleast_1d(values["VREF"]), [frame.vref_base]])
        values["VREF_STEP"] = np.array([frame.vref_step])
        values["PRINCIPAL_U"] = np.array([frame.principal_u])
        values["PRINCIPAL_V"] = np.array([frame.principal_v])
        for name, _, sources in QUANTITIES:
            for source in sources:
                peak = float(np.max(np.abs(values[source])))
                peaks[name] = max(peaks.get(name, 0.0), peak)
    return peaks


def integer_bits(peak, signed):
    magnitude = math.floor(math.log2(peak)) + 1 if peak > 0 else 0
    return magnitude + (1 if signed else 0) + GUARD_BITS


# ----------------------------------------------------------------------------
# Error measurement
# ----------------------------------------------------------------------------

def emulated_error(cases, formats, recip=None):
    worst = 0.0
    for case in cases:
        result = geometry.frame_real(case.frame, case.x, case.y, geometry.Emulated(formats, recip),
                                     depth=case.depth)
        for axis in ("uc", "vc"):
            error = np.abs(result[axis] - case.reference[axis])[case.inside]
            worst = max(worst, float(np.max(error)))
    return worst


def fixed_error(cases, formats, recip):
    """Bit-exact model against double precision: worst error and rounded mismatches."""
    table = geometry.reciprocal_table(recip)
    worst = 0.0
    mismatched = 0
    counted = 0
    for case in cases:
        result = geometry.frame_fixed(case.frame, case.x, case.y, formats, recip, table=table,
                                       depth=case.depth)
        scale = 2.0 ** -formats["UVC"][2]
        differs = np.zeros(case.x.size, dtype=bool)
        for axis, final in (("uc", "u"), ("vc", "v")):
            error = np.abs(result[axis] * scale - case.reference[axis])[case.inside]
            worst = max(worst, float(np.max(error)))
            rounded = np.clip(np.floor(case.reference[axis] * 64 + 0.5), -(1 << 18), (1 << 18) - 1)
            differs |= rounded != result[final]
        mismatched += int(np.count_nonzero(differs[case.inside]))
        counted += int(np.count_nonzero(case.inside))
    return worst, mismatched / max(counted, 1), counted


def check(cases, formats, recip):
    """Raise when the bit-exact model misses the budget or a register is too wide."""
    worst, fraction, counted = fixed_error(cases, formats, recip)
    if counted == 0:
        raise RuntimeError("no pixel of the study lands in the camera image")
    if not worst <= BUDGET:
        raise AssertionError(f"camera coordinate error {worst:.5f} px exceeds {BUDGET:.5f} px")
    for name in REGISTERS:
        if formats[name][1] > REGISTER_LIMIT:
            raise AssertionError(f"{name} needs {formats[name][1]} bits, above {REGISTER_LIMIT}")
    return worst, fraction, counted


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def smallest_fraction(cases, name, signed, integer, target):
    """Fewest fractional bits of one quantity, others exact, meeting the target."""
    def error(fraction):
        return emulated_error(cases, {name: (signed, integer + fraction, fraction)})

    low, high = -integer + 2, SIGNIFICANT_BITS - integer
    if error(high) > target:
        raise RuntimeError(f"{name} misses the target even with {high} fractional bits")
    while high - low > 1:
        middle = (low + high) // 2
        if error(middle) <= target:
            high = middle
        else:
            low = middle
    return high, error(high)


def smallest_recip(cases, target):
    recip = {name: start for name, start, _ in RECIP_SEARCH}
    chosen = {}
    for name, start, lowest in RECIP_SEARCH:
        value = start
        while value > lowest:
            trial = dict(recip, **chosen, **{name: value - 1})
            if emulated_error(cases, {}, trial) > target:
                break
            value -= 1
        chosen[name] = value
    recip.update(chosen)
    return recip


def recip_valid(recip):
    return (recip["M"] - 1 + recip["Y0"] >= recip["E"]
            and recip["Y0"] + recip["E"] >= recip["Y1"]
            and recip["T"] <= recip["M"] - 1)


def run_study(cases, log=print):
    peaks = observed(cases)
    formats = dict(geometry.FIXED_FORMATS)
    integers = {}
    alone = {}
    for name, signed, _ in QUANTITIES:
        integers[name] = integer_bits(peaks[name], signed)
        fraction, error = smallest_fraction(cases, name, signed, integers[name], SHARE)
        formats[name] = (signed, integers[name] + fraction, fraction)
        alone[name] = error
        log(f"  {name:<10} I {integers[name]:>3}  F {fraction:>3}  error {error:.6f}")

    recip = smallest_recip(cases, SHARE)
    if not recip_valid(recip):
        raise RuntimeError(f"reciprocal parameters {recip} are inconsistent")
    log(f"  reciprocal {recip}")

    # widen the worst contributor until the combined error fits
    while True:
        total = emulated_error(cases, formats, recip)
        log(f"  combined error {total:.6f}")
        if total <= BUDGET * 0.9:
            break
        name = max(alone, key=alone.get)
        signed, width, fraction = formats[name]
        formats[name] = (signed, width + 1, fraction + 1)
        alone[name] = emulated_error(cases, {name: formats[name]})
        log(f"  widen {name} to F {fraction + 1}")

    worst, fraction, counted = check(cases, formats, recip)
    return formats, recip, peaks, alone, (worst, fraction, counted)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def format_name(fmt):
    signed, width, fraction = fmt
    return f"{'s' if signed else 'u'}{width - fraction}.{fraction}"


def table_lines(formats, recip, peaks, alone, result):
    worst, fraction, counted = result
    lines = []
    lines.append(f"{'Quantity':<11}{'Peak':>12}{'Format':>10}{'W':>5}{'F':>5}{'Error alone':>14}")
    for name, _, _ in QUANTITIES:
        fmt = formats[name]
        lines.append(f"{name:<11}{peaks[name]:>12.5g}{format_name(fmt):>10}{fmt[1]:>5}{fmt[2]:>5}"
                     f"{alone[name]:>14.6f}")
    lines.append("")
    lines.append("Reciprocal: " + ", ".join(f"{key} = {recip[key]}" for key in ("M", "T", "Y0", "E", "Y1")))
    lines.append("Products: " + ", ".join(
        f"{label} {formats[left][1]}x{formats[right][1]}" for label, left, right in PRODUCTS))
    lines.append(f"Pixels in the camera image: {counted}")
    lines.append(f"Largest coordinate error: {worst:.6f} px ({worst * 64:.3f} LSB)")
    lines.append(f"Rounded coordinates differing from double precision: {fraction * 100:.4f} %")
    return lines


DESCRIPTIONS = {
    "TAU": "pose fraction ``tau``", "X": "pixel column ``x``", "Y": "display row ``y``",
    "DEPTH": "node depths and ``d`` (metres)", "WEIGHT": "mesh weights ``wx``, ``wy``",
    "AXY": "``AX``, ``AY``", "AZ": "``AZ``", "BXY": "``BX``, ``BY``", "BZ": "``BZ``",
    "CXY": "``CX``, ``CY``", "CZ": "``CZ``", "TXY": "``TX``, ``TY``", "TZ": "``TZ``",
    "K": "``KU``, ``KV``", "VREF": "``VREF_BASE``, ``VREF``", "VREF_STEP": "``VREF_STEP``",
    "PRINCIPAL": "``PRINCIPAL_U``, ``PRINCIPAL_V``", "RXY": "``R_x``, ``R_y``", "RZ_ROW": "``R_z``",
    "RAYXY": "``r_x``, ``r_y``", "RAYZ": "``r_z``", "QXY": "``Q_x``, ``Q_y``", "QZ": "``Q_z``",
    "RECIP": "``rz``", "UVP": "``u_p``, ``v_p``", "DV": "``dv``", "UVC": "``u_c``, ``v_c``",
    "UV": "``u``, ``v``",
}


def rst_table(formats, peaks):
    """The format table of the specification."""
    names = [name for name in geometry.FIXED_FORMATS if name != "UV"]
    names += [name for name, _, _ in QUANTITIES] + ["UV"]
    rows = []
    for name in names:
        signed, width, fraction = formats[name]
        peak = f"{peaks[name]:.4g}" if name in peaks else ""
        rows.append((f"``{name}``", DESCRIPTIONS[name], "s" if signed else "u", str(width), str(fraction), peak))
    headings = ("Format", "Quantities", "Sign", "W", "F", "Peak")
    sizes = [max(len(row[k]) for row in rows + [headings]) for k in range(6)]
    rule = "  ".join("=" * size for size in sizes)
    lines = [rule, "  ".join(heading.ljust(size) for heading, size in zip(headings, sizes)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return lines


def write_formats(path, formats, recip):
    rule = "# " + "=" * 74
    lines = [rule,
             "# formats.py   Geometry formats, generated by study.py",
             rule,
             "# Generated by python3 model/study.py from the fixed-point study. Do not edit.",
             "",
             "FORMATS = {"]
    for name in list(geometry.FIXED_FORMATS) + [name for name, _, _ in QUANTITIES]:
        signed, width, fraction = formats[name]
        key = f'"{name}":'
        lines.append(f"    {key:<13}({str(signed) + ',':<7}{width:>3},{fraction:>3}),")
    lines.append("}")
    lines.append("")
    lines.append("RECIP = {" + ", ".join(f'"{key}": {recip[key]}' for key in ("M", "T", "Y0", "E", "Y1")) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Fixed-point study of the geometry formats")
    parser.add_argument("--cases", type=int, default=CASES)
    parser.add_argument("--pixels", type=int, default=PIXELS)
    parser.add_argument("--check", action="store_true", help="check model/formats.py only")
    parser.add_argument("--rst", action="store_true", help="also print the table for the specification")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "formats.py"))
    arguments = parser.parse_args()

    start = time.time()
    cases = make_cases(arguments.cases, arguments.pixels)
    if arguments.check:
        import formats as current
        worst, fraction, counted = check(cases, current.FORMATS, current.RECIP)
        print(f"formats.py: error {worst:.6f} px, rounded mismatch {fraction * 100:.4f} % of {counted}")
        return 0

    formats, recip, peaks, alone, result = run_study(cases)
    print()
    for line in table_lines(formats, recip, peaks, alone, result):
        print(line)
    if arguments.rst:
        print()
        for line in rst_table(formats, peaks):
            print(line)
    write_formats(arguments.output, formats, recip)
    print(f"\nWrote {arguments.output} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
