# ============================================================================
# rtl_points.py   First unproved registers of the RTL comparison
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TIE_VALUES = {"H": "1", "L": "0"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUF|INV|HB[0-9]|CKINV)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
COPY_SUFFIX = re.compile(r"_clone\d+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Scan inputs and enables are held by the comparison (scan_en = 0), and
# clocks are compared on their own, so cones follow the data pins alone.
UNTRACED_PINS = {"CLK", "SE", "SI"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{};\[\]:=]")
POINT = re.compile(r"^(\w+) (registers|outputs|macros|clocks|resets|ports|loops) (\S+)\s*$")
ONLY_IN = re.compile(r"^only in the ([\w ]+?): (\S+)\s*$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.base_cell = KIT_CELL.sub("", cell)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        kit = bool(KIT_CELL.search(cell))
        self.is_register = kit and bool(REGISTER_CELL.match(self.base_cell))
        self.is_clock_gate = kit and bool(CLOCK_GATE_CELL.match(self.base_cell))
        self.is_repeater = kit and bool(REPEATER_CELL.match(self.base_cell))
        self.is_macro = not kit


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        start = 0
        for end in [index for index, token in enumerate(tokens) if token == ";"] + [len(tokens)]:
            self.statement(tokens[start:end])
            start = end + 1
        self.connect()

    def statement(self, tokens):
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens or tokens[0] == "module":
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
            return
        if tokens[0] == "assign":
            sys.exit(f"assign statements are not read: {' '.join(tokens[:8])}")
        instance = Instance(tokens[1].lstrip("\\"), tokens[0])
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            side = instance.outputs if pin in OUTPUT_PINS else instance.inputs
            side[pin].extend(self.expression(tokens[position + 3:end]))
            position = end + 1
        self.instances[instance.name] = instance

    def declaration(self, tokens):
        width = None
        names = tokens[1:]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            width = (max(high, low), min(high, low))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width:
                self.widths[name] = width
            if tokens[0] == "input":
                self.inputs.update(self.expand(name, None))

    def expand(self, name, select):
        if select is None and name in self.widths:
            high, low = self.widths[name]
            select = range(high, low - 1, -1)
        if select is None:
            return [name]
        return [f"{name}[{index}]" for index in select]

    def expression(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "{},":
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                digits = bin(int(value[1:].replace("_", ""), base))[2:].zfill(int(size))[-int(size):]
                bits.extend(f"1'b{digit}" for digit in digits)
                continue
            select = None
            if position < len(tokens) and tokens[position] == "[":
                if tokens[position + 2] == ":":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    step = -1 if high >= low else 1
                    select = range(high, low + step, step)
                    position += 5
                else:
                    select = [int(tokens[position + 1])]
                    position += 3
            bits.extend(self.expand(token.lstrip("\\"), select))
        return bits

    def connect(self):
        for instance in self.instances.values():
            for pin, nets in instance.outputs.items():
                for position, net in enumerate(nets):
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers: {self.driver[net][0].name} and {instance.name}")
                    self.driver[net] = (instance, pin, len(nets) - 1 - position)
        for instance in self.instances.values():
            for pin, nets in instance.inputs.items():
                for net in nets:
                    if net not in self.driver and net not in self.inputs and not net.startswith("1'b"):
                        sys.exit(f"net {net} at {instance.name}/{pin} has no driver")
                    self.loads[net].append((instance, pin))

    def source(self, net):
        """Driver of a net through buffers and inverters."""
        while net in self.driver:
            instance, pin, bit = self.driver[net]
            if not instance.is_repeater:
                return self.driver[net]
            net = instance.inputs["A"][0]
        return None

    def cone(self, nets):
        """Fan-in of nets back to registers, clock gates, macros, ports and ties."""
        found = defaultdict(set)
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                found["constant"].add(net[-1])
                continue
            if net in self.inputs:
                found["port"].add(net)
                continue
            instance, pin, bit = self.driver[net]
            if instance.is_register:
                found["register"].add(instance.name)
            elif instance.is_clock_gate:
                found["clock gate"].add(instance.name)
            elif instance.is_macro:
                found["macro"].add((instance.name, pin, bit))
            elif pin in TIE_VALUES:
                found["constant"].add(TIE_VALUES[pin])
            else:
                for input_nets in instance.inputs.values():
                    stack.extend(input_nets)
        return found

    def data_nets(self, instance):
        return [net for pin, nets in instance.inputs.items() if pin not in UNTRACED_PINS for net in nets]

    def clock_gate_of(self, macro):
        for pin, nets in macro.inputs.items():
            for net in nets:
                driver = self.source(net)
                if driver and driver[0].is_clock_gate:
                    return pin, driver[0]
        return None, None


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

def read_points(path):
    points = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = POINT.match(line)
        if found:
            kind = found.group(1) if found.group(2) == "registers" else f"{found.group(1)} {found.group(2)}"
            points[kind].append(found.group(3))
            continue
        found = ONLY_IN.match(line)
        if found:
            points[f"only in the {found.group(1)}"].append(found.group(2))
            continue
        sys.exit(f"{path}:{number}: cannot read '{line}'")
    return points


def rtl_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


def original_of(copy_name):
    return COPY_SUFFIX.sub("", copy_name)


def bit_ranges(indices):
    indices = sorted(set(indices))
    ranges = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append(str(start) if start == previous else f"{previous}:{start}")
        start = previous = index
    return ",".join(reversed(ranges))


def bus_of(name):
    found = BIT.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def by_bus(names):
    """{bus: set of bit indices}, an empty set for a scalar."""
    buses = {}
    for name in names:
        bus, index = bus_of(name)
        buses.setdefault(bus, set())
        if index is not None:
            buses[bus].add(index)
    return buses


def bus_text(bus, indices):
    return f"{bus}[{bit_ranges(indices)}]" if indices else bus


# ----------------------------------------------------------------------------
# Cone summary
# ----------------------------------------------------------------------------

def cone_lines(netlist, cone, copy_names):
    lines = []
    copies = [name for name in cone["register"] if name in copy_names]
    originals = [rtl_name(original_of(name)) for name in copies]
    counts = defaultdict(int)
    for name in originals:
        counts[bus_of(name)[0]] += 1
    for bus, indices in sorted(by_bus(originals).items()):
        lines.append(f"copies      {counts[bus]:4d} of {bus_text(bus, indices)}")

    pins = defaultdict(list)
    for macro, pin, bit in cone["macro"]:
        pins[(macro, pin)].append(bit)
    for (macro, pin), bits in sorted(pins.items()):
        lines.append(f"macro            {macro}/{pin}[{bit_ranges(bits)}]")
        clock_pin, gate = netlist.clock_gate_of(netlist.instances[macro])
        if gate:
            enable = sorted(netlist.cone(gate.inputs["ENA"])["register"])
            marks = [f"{name} (copy)" if name in copy_names else name for name in enable]
            lines.append(f"clock gate       {gate.name}, enable from {', '.join(marks)}")

    for gate in sorted(cone["clock gate"]):
        lines.append(f"gated clock      {gate}/GCLK reaches a data pin")
    for bus, indices in sorted(by_bus(cone["port"]).items()):
        lines.append(f"port             {bus_text(bus, indices)}")
    for value in sorted(cone["constant"]):
        lines.append(f"constant         {value}")
    lines.append(f"registers   {len(cone['register']) - len(copies):4d} more, none unproved")
    return lines


def meeting_gates(netlist, copy_names):
    """Gates that read macro outputs and copies of two or more registers."""
    meetings = defaultdict(int)
    for instance in netlist.instances.values():
        if instance.is_register or instance.is_repeater or instance.is_macro or instance.is_clock_gate:
            continue
        sources = [netlist.source(net) for nets in instance.inputs.values() for net in nets]
        macros = {source[0].name for source in sources if source and source[0].is_macro}
        originals = {rtl_name(original_of(source[0].name)) for source in sources
                     if source and source[0].name in copy_names}
        if macros and len(originals) > 1:
            meetings[(tuple(sorted(originals)), tuple(sorted(macros)))] += 1
    return meetings


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="First unproved registers of the RTL comparison and their fan-in cones")
    parser.add_argument("points", help="points.txt of the register comparison")
    parser.add_argument("netlist", help="flat Verilog netlist of the compared layout")
    parser.add_argument("--each", action="store_true", help="an entry for each register rather than each bus")
    arguments = parser.parse_args()

    points = read_points(arguments.points)
    netlist = Netlist(arguments.netlist)
    registers = {name: instance for name, instance in netlist.instances.items() if instance.is_register}
    copy_names = {name for name in registers if COPY_SUFFIX.search(name)}
    by_rtl_name = defaultdict(list)
    for name in registers:
        if name not in copy_names:
            by_rtl_name[rtl_name(name)].append(name)

    # Unproved registers
    unproved = {}
    missing = []
    for kind in [kind for kind in points if " " not in kind]:
        for point in points[kind]:
            names = by_rtl_name.get(point, [point] if point in registers else [])
            if not names:
                missing.append(point)
            for name in names:
                unproved[name] = kind
    for kind, names in points.items():
        if kind.startswith("only in the final"):
            missing += [name for name in names if name not in registers]
    if missing:
        sys.exit(f"{len(missing)} registers of the points are not in the netlist: {', '.join(missing[:5])}")
    if not unproved:
        sys.exit("no unproved register in the points")

    # Frontier
    cones = {name: netlist.cone(netlist.data_nets(registers[name])) for name in unproved}
    frontier = [name for name in sorted(unproved) if not (cones[name]["register"] - {name}) & unproved.keys()]

    originals = {original_of(name) for name in copy_names}
    print(f"points      {', '.join(f'{len(names)} {kind}' for kind, names in points.items())}")
    print(f"netlist     {len(registers)} registers ({len(copy_names)} copies of {len(originals)}), "
          f"{sum(instance.is_clock_gate for instance in netlist.instances.values())} clock gates, "
          f"{sum(instance.is_macro for instance in netlist.instances.values())} macros")
    print(f"frontier    {len(frontier)} of {len(unproved)} unproved registers")
    for kind, names in points.items():
        if " " in kind and not kind.startswith("only in"):
            print(f"{kind:<11} {', '.join(names[:4])}" + (f" and {len(names) - 4} more" if len(names) > 4 else ""))
    print()

    groups = defaultdict(list)
    for name in frontier:
        key = rtl_name(name) if arguments.each else bus_of(rtl_name(name))[0]
        groups[(key, unproved[name])].append(name)
    for (key, kind), names in sorted(groups.items()):
        indices = by_bus(rtl_name(name) for name in names).get(key, set())
        print(f"{bus_text(key, indices)}   {len(names)} {kind}")
        cone = defaultdict(set)
        for name in names:
            for item, members in cones[name].items():
                cone[item] |= members
        cone["register"] -= set(names)
        for line in cone_lines(netlist, cone, copy_names):
            print(f"    {line}")
        print()

    # Copies
    loads = defaultdict(int)
    for name in copy_names:
        stack = [net for nets in registers[name].outputs.values() for net in nets]
        while stack:
            for instance, pin in netlist.loads[stack.pop()]:
                if instance.is_repeater:
                    stack.extend(instance.outputs["Y"])
                elif instance.is_register:
                    loads[f"register {pin}"] += 1
                elif instance.is_clock_gate:
                    loads[f"clock gate {pin}"] += 1
                elif instance.is_macro:
                    loads[f"macro {pin}"] += 1
                else:
                    loads["gate"] += 1
    print("Copies")
    print(f"    loads       {', '.join(f'{count} {kind}' for kind, count in sorted(loads.items()))}")
    print(f"    originals   {len(originals)}, {len(originals & unproved.keys())} of them unproved")
    meetings = meeting_gates(netlist, copy_names)
    if meetings:
        print("    gates that read macro outputs and copies of two or more registers:")
        for (names, macros), count in sorted(meetings.items()):
            print(f"    {count:6d}  {' + '.join(names)}  with {', '.join(macros)}")
    else:
        print("    no gate reads macro outputs and copies of two or more registers")
    print()

    # Macros
    print("Macros")
    for macro in sorted(name for name, instance in netlist.instances.items() if instance.is_macro):
        instance = netlist.instances[macro]
        clock_pin, gate = netlist.clock_gate_of(instance)
        print(f"    {macro}")
        print(f"        clock gate   {gate.name if gate else 'none'}")
        sources = {pin: netlist.cone(nets)["register"] for pin, nets in instance.inputs.items() if pin != clock_pin}
        if gate:
            sources["gate enable"] = netlist.cone(gate.inputs["ENA"])["register"]
        for pin in ("gate enable", "ce_in"):
            if pin in sources:
                print(f"        {pin:<12} {', '.join(sorted(sources[pin]))}")
        copied = [pin for pin, names in sorted(sources.items()) if names & copy_names]
        for pin in copied:
            print(f"        copies on {pin}: {', '.join(sorted(sources[pin] & copy_names))}")
        if not copied:
            print("        copies       none on its pins or its gate enable")


if __name__ == "__main__":
    main()
