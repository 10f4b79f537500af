# ==========================================================================
# check_formats.py   Geometry formats of ptc_pkg against model/formats.py
# ==========================================================================

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


def package_values(path):
    with open(path) as handle:
        text = handle.read()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text)}


def main():
    parser = argparse.ArgumentParser(description="Compare the package formats with the model's")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "ptc_pkg.sv"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model"))
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    import formats

    values = package_values(arguments.package)
    wanted = {}
    for name, (_, width, fraction) in formats.FORMATS.items():
        wanted[name + "_W"] = width
        wanted[name + "_F"] = fraction
    for name, value in formats.RECIP.items():
        wanted["RECIP_" + name] = value

    errors = 0
    for name, value in sorted(wanted.items()):
        if name not in values:
            print(f"{name}: missing from the package")
            errors += 1
        elif values[name] != value:
            print(f"{name}: package {values[name]}, model {value}")
            errors += 1
    print(f"{len(wanted) - errors} passed, {errors} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
