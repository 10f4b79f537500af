# ============================================================================
# scan_shift.py   Scan shift simulation of a stage's netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# The kit's cell models are of the RVT cells alone, which behave as the LVT
# and SLVT cells of the same names.
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")
RESULT = re.compile(r"^scan shift: (\d+) passed, (\d+) failed\s*$", re.MULTILINE)


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        if len(chains.setdefault(chain, [])) != position:
            sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
        chains[chain].append(name)
    return chains


def escaped(name):
    return f"\\{name} "


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

def instance_span(text, name):
    found = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if found is None:
        sys.exit(f"instance {name} is not in the netlist")
    return found.start(), text.index(";", found.start())


def scan_input(text, name):
    start, end = instance_span(text, name)
    found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if found is None:
        sys.exit(f"instance {name} has no scan input")
    return start + found.start(1), start + found.end(1)


CHAIN_CLOCKS = re.compile(r"^set\s+chain_clocks\s*\{([^}]*)\}", re.MULTILINE)

# Clock of the damaged chain when the damage names none
DEFAULT_CLOCK = {"reorder": "clk", "break": "pclk"}


def read_chain_clocks(path):
    found = CHAIN_CLOCKS.search(path.read_text())
    if found is None:
        sys.exit(f"{path}: no chain_clocks")
    fields = found.group(1).split()
    if len(fields) % 2 != 0:
        sys.exit(f"{path}: chain_clocks is not a list of chain and clock pairs")
    return {int(chain): clock for chain, clock in zip(fields[::2], fields[1::2])}


def damaged_chain(chains, chain_clocks, kind, clock):
    """Returns the first chain of the clock that is long enough to damage."""
    for chain in sorted(chain_clocks):
        if chain_clocks[chain] == clock and len(chains.get(chain, [])) > 21:
            return chain
    sys.exit(f"no chain of {clock} to damage by {kind}")


def damage(text, names, kind):
    """Returns the netlist with elements 10 and 11 of the chain exchanged, or
    with element 20 cut off from its predecessor."""
    if kind == "reorder":
        spans = [scan_input(text, names[position]) for position in (10, 11, 12)]
        before, after_first, after_second = (text[slice(*span)] for span in spans)
        new_nets = {spans[0]: after_second, spans[1]: before, spans[2]: after_first}
        for span in sorted(new_nets, reverse=True):
            text = text[:span[0]] + new_nets[span] + text[span[1]:]
        return text
    start, end = scan_input(text, names[20])
    return text[:start] + "1'b0" + text[end:]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_chain_list(path, chains):
    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        sys.exit(f"chains {sorted(chains)} are not numbered from 0")
    lengths = [len(chains[chain]) for chain in range(count)]
    lines = [
        "// Written by scripts/scan_shift.py from the stage's chain order.",
        f"localparam int CHAIN_COUNT = {count};",
        f"localparam int LONGEST = {max(lengths)};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};",
        "",
        "task automatic check_cells();",
    ]
    for chain in range(count):
        for position, name in enumerate(chains[chain]):
            lines.append(f"  check_cell({chain}, {position}, dut.{escaped(name)}.QN);")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--damage", help="reorder or break, optionally :CLOCK (break:clk, say)")
    parser.add_argument("--settings", type=Path, default=PROJECT / "flow/settings.tcl",
                        help="layout settings that hold chain_clocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    command = os.environ.get("FOUR_STATE_SIM", "")
    if not command:
        sys.exit("FOUR_STATE_SIM names no simulator command")

    chains = read_chains(arguments.chains)
    chain_clocks = read_chain_clocks(arguments.settings)
    if sorted(chain_clocks) != sorted(chains):
        sys.exit(f"chains {sorted(chains)} differ from chain_clocks {sorted(chain_clocks)}")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    netlist = THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", arguments.netlist.read_text())
    if arguments.damage:
        kind, _, clock = arguments.damage.partition(":")
        if kind not in DEFAULT_CLOCK:
            sys.exit(f"unknown damage {kind}")
        clock = clock or DEFAULT_CLOCK[kind]
        chain = damaged_chain(chains, chain_clocks, kind, clock)
        netlist = damage(netlist, chains[chain], kind)
        print(f"damage: {kind} in chain {chain} ({clock})")
    (out / "netlist.v").write_text(netlist)
    write_chain_list(out / "scan_chains.svh", chains)

    models = sorted(arguments.cells.glob("asap7sc7p5t_*_RVT_*.v")) + [arguments.cells / "empty.v"]
    if len(models) < 6 or not all(model.exists() for model in models):
        sys.exit(f"the cell models in {arguments.cells} are incomplete")
    files = [str(model) for model in models]
    files += [str(PROJECT / "tb/models/fakeram7_256x256.v"), str(PROJECT / "tb/models/fakeram_256x64.v")]
    files += [str(out / "netlist.v"), str(PROJECT / "scripts/scan_shift_tb.sv")]
    (out / "files.f").write_text(f"+incdir+{out}\n" + "\n".join(files) + "\n")

    run = f"{command} -f {shlex.quote(str(out / 'files.f'))} --top scan_shift_tb +seed={arguments.seed}"
    print(f"running {run}")
    try:
        result = subprocess.run(run, shell=True, cwd=out, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL scan shift: no result after {arguments.timeout} s")
        sys.exit(1)
    log = result.stdout + result.stderr
    (out / "sim.log").write_text(log)
    found = RESULT.findall(log)
    for line in log.splitlines():
        if line.startswith(("scan shift", "FAIL")):
            print(line)

    if result.returncode != 0 or len(found) != 1 or int(found[0][1]) != 0 or int(found[0][0]) == 0:
        print(f"FAIL scan shift: exit code {result.returncode}, log in {out / 'sim.log'}")
        sys.exit(1)
    longest = max(len(names) for names in chains.values())
    print(f"PASS scan shift: {sum(len(names) for names in chains.values())} flops in {len(chains)} chains, "
          f"longest {longest}")


if __name__ == "__main__":
    main()
