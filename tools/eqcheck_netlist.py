# ==========================================================================
# eqcheck_netlist.py   Flow netlist prepared for the eqcheck job
# ==========================================================================

import argparse
import re
import sys


def remove_output(text, top, port):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"module {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def tie_open_pins(text, master_pattern, pin, value):
    instance = re.compile(r"^(\s*(%s)\s+(?:\\\S+\s|\S+)\s*\()(.*?)(\);)" % master_pattern,
                          re.M | re.S)
    tied = 0

    def tie(match):
        nonlocal tied
        connections = match.group(3)
        if re.search(r"\.%s\s*\(" % pin, connections):
            return match.group(0)
        tied += 1
        return match.group(1) + connections.rstrip() + f",\n    .{pin}({value})" + match.group(4)

    return instance.sub(tie, text), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-scan-input", metavar="MASTER_REGEX")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for port in args.remove_output:
        text = remove_output(text, args.top, port)
        print(f"removed output {port}", file=sys.stderr)

    # Unstitched scan flops have an open scan input, which the check refuses.
    # It is tied low, which changes nothing while the shift enable is held
    # low in the job.
    if args.tie_scan_input:
        text, tied = tie_open_pins(text, args.tie_scan_input, "SI", "1'b0")
        print(f"tied {tied} open scan inputs low", file=sys.stderr)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
