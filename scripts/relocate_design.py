#!/usr/bin/env python3
# ============================================================================
# relocate_design.py   Design description of a patched source copy
# ============================================================================

"""Writes design.json for a copy of the sources kept below the project root.

The sources, bench files, case folders and constraints of the copy are
named from the project root, and the bench is pointed at the copy's cases.
The specification and the flow settings stay the project's own.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the copy")
    parser.add_argument("root", help="folder of the copy, from the project root")
    arguments = parser.parse_args()

    root = pathlib.PurePosixPath(arguments.root)
    design = json.loads(pathlib.Path(arguments.design).read_text())

    def moved(path):
        target = root / path
        if not pathlib.Path(target).exists():
            sys.exit(f"relocate_design: {target} does not exist")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = bench["data"][0].rstrip("/") + "/"
    bench["defines"] = bench.get("defines", []) + [f'PTC_CASE_ROOT="{cases}"']
    flow = design.get("flow")
    if flow and flow.get("sdc"):
        flow["sdc"] = [moved(path) for path in flow["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
