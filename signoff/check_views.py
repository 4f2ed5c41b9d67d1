#!/usr/bin/env python3
import argparse
import filecmp
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, macro_liberty_files, read_liberty as read_cell_liberty
from layout_def import Layout, ORIENT_NAMES, lef_library

parser = argparse.ArgumentParser(description="Hold the hand-off views to the final layout and to each other.")
parser.add_argument("views", help="folder of the hand-off views")
parser.add_argument("--design", default="tarawa_pnc")
parser.add_argument("--def", dest="layout_def", required=True, help="final DEF, for the die")
parser.add_argument("--gds", required=True, help="final GDS that the view copies")
parser.add_argument("--sdc", action="append", required=True, metavar="MODE=PATH",
                    help="a mode's own constraints, from which its hand-off SDC was written")
parser.add_argument("--pin-order", required=True)
parser.add_argument("--slice-file", action="append", default=[], help="slice script or check, copied under slices/")
parser.add_argument("--spare-map", required=True, help="name of the spare-cell map among the views")
parser.add_argument("--part", required=True, help="the part's name, which the manifest must give")
parser.add_argument("--clk-period-ps", type=float, required=True, help="clk's period of the part in mode func")
arguments = parser.parse_args()

# library conditions of the kit's corners (volts, degrees)
CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
CLOCKS = {"clk", "hclk"}
INPUT_STREAM = re.compile(r"^s_axis_(tdata|tuser|tvalid)\b")
OUTPUT_STREAM = re.compile(r"^m_axis_(tdata|tuser|tvalid)\b")
SIZE_TOLERANCE = 0.001

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-14s %s  %s" % (name, "PASS" if passed else "FAIL", detail))


def view(name):
    return os.path.join(arguments.views, name)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError("unreadable text at offset %d" % position)
        position = match.end()
        string, word, mark = match.groups()
        if string is not None:
            tokens.append(("value", string[1:-1]))
        elif word is not None:
            tokens.append(("value", word))
        elif mark is not None:
            tokens.append(("mark", mark))
    index = 0

    def peek():
        if index >= len(tokens):
            raise ValueError("unexpected end")
        return tokens[index]

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ValueError("expected %s, found '%s' at token %d" % (value or kind, token[1], index))
        index += 1
        return token[1]

    def statements(group, closing):
        while True:
            if closing and peek() == ("mark", "}"):
                take("mark", "}")
                return
            if not closing and index >= len(tokens):
                return
            name = take("value")
            mark = take("mark")
            if mark == ":":
                group.attributes.setdefault(name, []).append(take("value"))
                if index < len(tokens) and tokens[index] == ("mark", ";"):
                    take("mark", ";")
                continue
            if mark != "(":
                raise ValueError("unparsed statement '%s %s'" % (name, mark))
            values = []
            while peek() != ("mark", ")"):
                values.append(take("value"))
                if peek() == ("mark", ","):
                    take("mark", ",")
            take("mark", ")")
            if index < len(tokens) and tokens[index] == ("mark", "{"):
                take("mark", "{")
                child = Group(name, values)
                group.groups.append(child)
                statements(child, True)
            else:
                group.attributes.setdefault(name, []).append(values)
                take("mark", ";")

    top = Group("file", [])
    statements(top, False)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError("%d library groups" % len(libraries))
    return libraries[0]


def first_value(table):
    rows = table.attributes.get("values")
    if not rows:
        return None
    return float(rows[0][0].split(",")[0])


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.names[0]] = pin
        if not bus.find("pin"):
            pins[bus.names[0]] = bus
    return pins


def arcs(pin, timing_type):
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type", [""])[0] == timing_type:
            found.append(timing)
    return found


def related_to(timings, clock):
    return [timing for timing in timings if timing.attributes.get("related_pin", [""])[0] == clock]


def late_delay(pin):
    # the groups with an sdf_cond carry the early times, the others the late ones
    values = []
    for timing in related_to(arcs(pin, "rising_edge"), "clk"):
        if "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                value = first_value(table)
                if value is not None:
                    values.append(value)
    return max(values) if values else None


def constraint(pin, timing_type):
    values = []
    for timing in related_to(arcs(pin, timing_type), "clk"):
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint"):
                value = first_value(table)
                if value is not None:
                    values.append(value)
    return max(values) if values else None


# top ports
try:
    netlist = Netlist(view(arguments.design + ".v"))
    ports = {}
    for name, direction in netlist.ports.items():
        for bit in netlist.expand(name):
            ports[bit] = direction
    report("netlist", netlist.top == arguments.design and len(ports) > 0,
           "module %s with %d port bits" % (netlist.top, len(ports)))
except (OSError, NetlistError) as error:
    report("netlist", False, str(error))
    ports = {}

# die of the final layout, and its SRAMs: the macros with a memory in their Liberty view
die = None
memories = set()
try:
    with open(arguments.layout_def) as handle:
        text = handle.read()
    header = text[:1 << 20]
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M).group(1))
    numbers = [int(value) for value in re.search(r"^DIEAREA ([^;]*);", header, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    die = ((max(numbers[0::2]) - min(numbers[0::2])) / units, (max(numbers[1::2]) - min(numbers[1::2])) / units)
    components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    memories = {name for name, cell in read_cell_liberty(macro_liberty_files(masters)).items() if cell["memory"]}
except (OSError, AttributeError, ValueError, NetlistError) as error:
    report("die", False, "%s: %s" % (arguments.layout_def, error))

# abstract
try:
    with open(view(arguments.design + ".lef")) as handle:
        lef = handle.read()
    macros = re.findall(r"^MACRO (\S+)", lef, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    size_ok = die is not None and abs(width - die[0]) < SIZE_TOLERANCE and abs(height - die[1]) < SIZE_TOLERANCE
    report("lef size", macros == [arguments.design] and size_ok,
           "macro %s %.3f x %.3f um, die %s" % (" ".join(macros), width, height,
                                                "%.3f x %.3f um" % die if die else "unknown"))
    signal = {}
    supply = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        layers = set(re.findall(r"LAYER (\w+) ;", body))
        rects = len(re.findall(r"RECT ", body))
        entry = (direction.group(1).lower() if direction else "", layers, rects)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply[name] = (use.group(1),) + entry
        else:
            signal[name] = entry
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signal) if signal[name][0] != ports[name])
    bare = sorted(name for name, entry in signal.items() if entry[2] == 0)
    report("lef pins", bool(ports) and not (missing or extra or wrong or bare),
           "%d signal pins for %d ports; missing %s, extra %s, wrong direction %s, without shape %s"
           % (len(signal), len(ports), missing[:4] or "none", extra[:4] or "none", wrong[:4] or "none", bare[:4] or "none"))
    supply_ok = (set(supply) == {"VDD", "VSS"} and supply["VDD"][0] == "POWER" and supply["VSS"][0] == "GROUND"
                 and all(entry[2] == {"M9"} and entry[3] > 0 for entry in supply.values()))
    report("lef supply", supply_ok, "; ".join("%s %s on %s, %d straps" % (name, entry[0], " ".join(sorted(entry[2])), entry[3])
                                             for name, entry in sorted(supply.items())) or "no supply pins")
except (OSError, AttributeError) as error:
    report("lef", False, str(error))

# timing models
delays = {}
for corner, (voltage, temperature) in CONDITIONS.items():
    path = view("%s_%s.lib" % (arguments.design, corner))
    try:
        library = read_liberty(path)
        cells = library.find("cell")
        if [cell.names[0] for cell in cells] != [arguments.design]:
            raise ValueError("cells %s" % [cell.names[0] for cell in cells])
        cell = cells[0]
        lib_voltage = float(library.attributes["nom_voltage"][0])
        lib_temperature = float(library.attributes["nom_temperature"][0])
        area = float(cell.attributes["area"][0])
    except (OSError, ValueError, KeyError, IndexError) as error:
        report("lib " + corner, False, "%s: %s" % (path, error))
        continue
    report("lib %s" % corner, abs(lib_voltage - voltage) < 1e-3 and abs(lib_temperature - temperature) < 1e-3,
           "%s, %.2f V, %.0f C, area %.1f um2" % (library.names[0], lib_voltage, lib_temperature, area))

    pins = liberty_pins(cell)
    directions = {name: pin.attributes.get("direction", [""])[0] for name, pin in pins.items()}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if directions[name] != ports[name])
    report("lib %s pins" % corner, bool(ports) and not (missing or extra or wrong),
           "%d pins; missing %s, extra %s, wrong direction %s"
           % (len(pins), missing[:4] or "none", extra[:4] or "none", wrong[:4] or "none"))

    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock", [""])[0] == "true"}
    report("lib %s clocks" % corner, clocks == CLOCKS, "clock pins %s" % (" ".join(sorted(clocks)) or "none"))

    inputs = sorted(name for name in pins if INPUT_STREAM.match(name))
    unchecked = [name for name in inputs
                 if not related_to(arcs(pins[name], "setup_rising"), "clk") or not related_to(arcs(pins[name], "hold_rising"), "clk")]
    setup = constraint(pins["s_axis_tdata[0]"], "setup_rising") if "s_axis_tdata[0]" in pins else None
    hold = constraint(pins["s_axis_tdata[0]"], "hold_rising") if "s_axis_tdata[0]" in pins else None
    report("lib %s inputs" % corner, len(inputs) == 51 and not unchecked and setup is not None and hold is not None,
           "%d s_axis inputs, %d without setup and hold to clk; s_axis_tdata[0] setup %s ps, hold %s ps"
           % (len(inputs), len(unchecked), setup, hold))

    outputs = sorted(name for name in pins if OUTPUT_STREAM.match(name))
    delays[corner] = {name: late_delay(pins[name]) for name in outputs}
    untimed = [name for name, delay in delays[corner].items() if delay is None]
    report("lib %s outputs" % corner, len(outputs) == 51 and not untimed,
           "%d m_axis outputs, %d without clock-to-output from clk; m_axis_tdata[0] %s ps, slowest %s ps"
           % (len(outputs), len(untimed), delays[corner].get("m_axis_tdata[0]"),
              max([delay for delay in delays[corner].values() if delay is not None], default=None)))

# a fast view with slow delays would hide hold at the top
if set(delays) == set(CONDITIONS) and all(delays.values()):
    names = sorted(delays["SS"])
    ordered = [name for name in names
               if None not in (delays["FF"].get(name), delays["TT"].get(name), delays["SS"].get(name))
               and delays["FF"][name] < delays["TT"][name] < delays["SS"][name]]
    report("corner order", len(ordered) == len(names),
           "clock-to-output FF < TT < SS on %d of %d m_axis outputs" % (len(ordered), len(names)))
else:
    report("corner order", False, "not every corner's view was read")

# parasitics
try:
    with open(view(arguments.design + ".spef")) as handle:
        text = handle.read()
    design = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    section = re.search(r"^\*PORTS\n(.*?)\n\n", text, re.M | re.S)
    spef_ports = {line.split()[0] for line in section.group(1).splitlines()} if section else set()
    report("spef", design is not None and design.group(1) == arguments.design and nets > 0 and spef_ports == set(ports),
           "design %s, %d nets, %d of %d ports" % (design.group(1) if design else "none", nets,
                                                   len(spef_ports & set(ports)), len(ports)))
except OSError as error:
    report("spef", False, str(error))

# copies
copies = [(arguments.design + ".gds", arguments.gds), ("pin_order.txt", arguments.pin_order)]
copies += [(os.path.join("slices", path), path) for path in arguments.slice_file]
for name, source in copies:
    try:
        same = filecmp.cmp(view(name), source, shallow=False)
        report("copy", same, "%s %s %s" % (name, "equals" if same else "differs from", source))
    except OSError as error:
        report("copy", False, str(error))

# the shipped slice check, run from the views on the final layout
check = view(os.path.join("slices", "signoff", "check_slices.py"))
try:
    done = subprocess.run([sys.executable, "-B", check, arguments.layout_def], capture_output=True, text=True, timeout=600)
    verdict = [line for line in done.stdout.splitlines() if line.startswith("slices ")]
    report("slice check", done.returncode == 0 and bool(verdict) and verdict[-1].startswith("slices PASS"),
           verdict[-1] if verdict else "no verdict, exit %d: %s" % (done.returncode, done.stderr.strip()[-200:]))
except (OSError, subprocess.TimeoutExpired) as error:
    report("slice check", False, str(error))


# stand-alone constraints: resolved port delays, nothing that needs the sign-off helper or this machine
def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def count(lines, name):
    return len([line for line in lines if line.split()[0] == name])


# the lib cells of a get_lib_cells command: a named cell, or the layout's SRAMs for a query of the
# memory cells
def lib_cells(command):
    if re.search(r"-filter\s+\"?\{?\s*is_memory", command):
        return sorted(memories)
    cells = re.search(r"get_lib_cells\s+([^\]]+)\]", command.replace("{", "").replace("}", ""))
    return [cells.group(1).strip().split("/")[-1]] if cells else []


# (target, early or late, delay kind, factor); a derate without a kind applies to cell and net delays
def derate_set(lines):
    found = set()
    variables = {}
    for line in lines:
        assignment = re.match(r"^set\s+(\w+)\s+(\[get_lib_cells\s.*\])$", line)
        if assignment:
            variables[assignment.group(1)] = lib_cells(assignment.group(2))
            continue
        words = line.replace("[", " [ ").replace("]", " ] ").replace("{", " ").replace("}", " ").split()
        if not words or words[0] != "set_timing_derate":
            continue
        reference = re.search(r"\$(\w+)", line)
        if reference:
            targets = variables.get(reference.group(1), ["$" + reference.group(1)])
        elif "get_lib_cells" in line:
            targets = lib_cells(line)
        else:
            targets = ["design"]
        side = "early" if "-early" in words else "late" if "-late" in words else "both"
        kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if "-" + kind in words] or ["cell_delay", "net_delay"]
        factor = float([word for word in words[1:] if re.match(r"^[0-9.]+$", word)][0])
        for target in targets:
            for kind in kinds:
                found.add((target, side, kind, factor))
    return sorted(found)


for entry in arguments.sdc:
    mode, _, source = entry.partition("=")
    name = "%s_%s.sdc" % (arguments.design, mode)
    try:
        with open(view(name)) as handle:
            written = handle.read()
        with open(source) as handle:
            own = commands(handle.read())
    except OSError as error:
        report("sdc " + mode, False, str(error))
        continue
    lines = commands(written)
    build = os.path.realpath(os.path.join(arguments.views, os.pardir, os.pardir))
    foreign = [line for line in written.splitlines()
               if re.search(r"(^|[\s{\"'\[])(source|proc|namespace)\s|at_mean_arrival|/opt/|(^|[\s{\"'])/[A-Za-z]|build/", line)
               or build in line]
    report("sdc %s alone" % mode, not foreign and bool(lines),
           "%d commands; %s" % (len(lines), "no source, proc, helper or path" if not foreign else "first offender: " + foreign[0][:100]))

    if mode == "func":
        periods = re.findall(r"^create_clock -name clk -period (\S+) ", written, re.M)
        report("sdc func period", len(periods) == 1 and abs(float(periods[0]) - arguments.clk_period_ps) < 0.001,
               "clk at %s ps, the part's %.0f ps" % (periods[0] if len(periods) == 1 else "%d clocks" % len(periods),
                                                      arguments.clk_period_ps))
    clocks = re.findall(r"^create_clock -name (\S+) ", written, re.M)
    propagated = re.findall(r"^set_propagated_clock \[get_clocks \{(\S+)\}\]", written, re.M)
    report("sdc %s clocks" % mode, sorted(clocks) == sorted(CLOCKS) and sorted(propagated) == sorted(CLOCKS),
           "created %s, propagated %s" % (" ".join(sorted(clocks)) or "none", " ".join(sorted(propagated)) or "none"))

    delays = [line for line in lines if line.split()[0] in ("set_input_delay", "set_output_delay")]
    unreferenced = [line for line in delays if "-reference_pin" not in line]
    report("sdc %s delays" % mode, bool(delays) and not unreferenced,
           "%d port delays, %d without a reference pin" % (len(delays), len(unreferenced)))

    cases = sorted(re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", written, re.M))
    own_cases = sorted((value, port.strip()) for value, port in
                       (re.match(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", line).groups()
                        for line in own if line.startswith("set_case_analysis")))
    report("sdc %s cases" % mode, cases == own_cases and bool(cases),
           "%s; the mode sets %s" % (", ".join("%s=%s" % (port, value) for value, port in cases) or "none",
                                     ", ".join("%s=%s" % (port, value) for value, port in own_cases) or "none"))

    exceptions = {kind: (count(lines, kind), count(own, kind)) for kind in ("set_max_delay", "set_false_path", "set_multicycle_path")}
    report("sdc %s exceptions" % mode, all(written_count == own_count for written_count, own_count in exceptions.values()),
           ", ".join("%s %d of %d" % (kind, counts[0], counts[1]) for kind, counts in exceptions.items()))

    derates = derate_set(lines)
    own_derates = derate_set(own)
    report("sdc %s derates" % mode, derates == own_derates and any(target != "design" for target, *_ in derates),
           "%s; the mode sets %s" % (", ".join("%s %s %s %.2f" % entry for entry in derates) or "none",
                                     "the same" if derates == own_derates else
                                     ", ".join("%s %s %s %.2f" % entry for entry in own_derates) or "none"))

# spare-cell map: every spare and tie cell of the final layout, with its cell, place, what its
# outputs drive and what drives its inputs; a spare that drives a net is one that a change has taken,
# and the map must say so in its header and give the pins on each of its output nets
try:
    layout = Layout(arguments.layout_def)
    sizes, directions = lef_library(masters=layout.masters())
    with open(view(arguments.spare_map)) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    body = [line for line in lines if line and not line.startswith("#")]
    columns = body[0].split() if body else []
    if columns[:5] != ["instance", "cell", "x", "y", "orient"] or columns[5:] not in (["inputs"], ["outputs", "inputs"]):
        raise ValueError("unparsed column line '%s'" % (body[0] if body else ""))
    has_outputs = "outputs" in columns
    first_input = 6 if has_outputs else 5
    entries = {}
    repeated = []
    for line in body[1:]:
        words = line.split()
        if len(words) < first_input + 1:
            raise ValueError("unparsed line '%s'" % line)
        if words[0] in entries:
            repeated.append(words[0])
        entries[words[0]] = (words[1], float(words[2]), float(words[3]), words[4],
                             words[5] if has_outputs else None,
                             sorted(words[first_input:]) if words[first_input:] != ["-"] else [])
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    driver_of = {net: component for net, connections in layout.nets.items() for component, pin in connections
                 if component != "PIN" and directions.get(layout.components[component]["master"], {}).get(pin) == "OUTPUT"}
    faults = ["%s is listed more than once" % name for name in repeated]
    spares = {name: component for name, component in layout.components.items() if re.match(r"^spare_\d+_", name)}
    ties = {name for name in spares if re.match(r"^spare_\d+_tie_\d+$", name)}

    def driven(name):
        """each output pin of a spare that has other pins on its net: pin -> (net, set of instance/pin)"""
        pins = {}
        for pin, direction in directions.get(spares[name]["master"], {}).items():
            net = net_of.get((name, pin))
            if direction != "OUTPUT" or pin in ("VDD", "VSS") or not net:
                continue
            others = {"%s/%s" % connection for connection in layout.nets[net] if connection != (name, pin)}
            if others:
                pins[pin] = (net, others)
        return pins

    def outputs_fault(name, given):
        have = driven(name)
        if given == "open":
            return None if not have else "%s's outputs are called open, but %s" % (
                name, "; ".join("%s drives %s" % (pin, ", ".join(sorted(loads))) for pin, (_, loads) in sorted(have.items())))
        if given == "ties":
            spare_inputs = all(re.match(r"^spare_\d+_", load.split("/")[0]) and load.split("/")[0] not in ties
                               for _, loads in have.values() for load in loads)
            return None if name in ties and have and spare_inputs else "%s is called a tie cell of spare inputs only" % name
        stated = {}
        for part in given.split(";"):
            match = re.match(r"^([^=]+)=([^>]+)>(.+)$", part)
            if not match:
                return "%s: unparsed outputs '%s'" % (name, given)
            stated[match.group(1)] = (match.group(2), set(match.group(3).split(",")))
        return None if stated == have else "%s's outputs differ from the layout" % name

    taken = sorted(name for name in spares if name not in ties and driven(name))
    for name, component in sorted(spares.items()):
        inputs = sorted("%s=%s" % (pin, driver_of.get(net_of.get((name, pin)), "open"))
                        for pin, direction in directions.get(component["master"], {}).items()
                        if direction == "INPUT" and pin not in ("VDD", "VSS"))
        want = (component["master"], component["x"], component["y"], ORIENT_NAMES.get(component["orient"], component["orient"]), inputs)
        have = entries.get(name)
        if have is None:
            faults.append("%s missing" % name)
            continue
        if have[0] != want[0] or abs(have[1] - want[1]) > 0.0005 or abs(have[2] - want[2]) > 0.0005 or \
                have[3] != want[3] or have[5] != want[4]:
            faults.append("%s differs from the layout" % name)
        if has_outputs:
            fault = outputs_fault(name, have[4])
            if fault:
                faults.append(fault)
    faults.extend("%s is no spare of the layout" % name for name in sorted(set(entries) - set(spares)))
    text = " ".join(line.lstrip("# ") for line in header)
    if not has_outputs and taken:
        faults.append("the map gives no outputs, but %d spares drive nets (%s)" % (len(taken), " ".join(taken)))
    if "outputs are left open" in text and taken:
        faults.append("the header calls every output open, but %d spares drive nets" % len(taken))
    stated_taken = re.search(r"taken by .*?: (\d+) of (\d+) spares(?: \(([^)]*)\))?", text)
    if has_outputs and (not stated_taken or int(stated_taken.group(1)) != len(taken)
                        or int(stated_taken.group(2)) != len(spares) - len(ties)
                        or sorted((stated_taken.group(3) or "").split()) != taken):
        faults.append("the header's spares taken are not the layout's %d (%s)" % (len(taken), " ".join(taken) or "none"))
    generated = "generated by flow/views_spares.py" in (header[0] if header else "")
    report("spare map", bool(spares) and not faults and generated,
           "; ".join(faults[:5]) if faults else "%d spare and tie cells with cell, place, outputs and input drivers, %d taken%s"
           % (len(spares), len(taken), "" if generated else "; the header does not name its generator"))
except (OSError, ValueError, IndexError, KeyError) as error:
    report("spare map", False, str(error))

# manifest: the part, every view listed once with its md5, and nothing else in the folder
try:
    with open(view("MANIFEST.txt")) as handle:
        manifest = handle.read().splitlines()
    run = [line for line in manifest if line.startswith("run: ")]
    part = [line for line in manifest if line.startswith("part: ")]
    rows = [line.split() for line in manifest[3:] if line.strip()][1:]
    listed = [row[0] for row in rows]
    present = sorted(os.path.relpath(os.path.join(folder, file), arguments.views)
                     for folder, _, files in os.walk(arguments.views) for file in files if file != "MANIFEST.txt")
    report("manifest", len(run) == 1 and len(run[0]) > 5 and sorted(listed) == present and len(set(listed)) == len(listed),
           "%s; %d files listed, %d in the folder%s" % (run[0] if run else "no run line", len(listed), len(present),
                                                       "" if sorted(listed) == present else ", unlisted %s, missing %s"
                                                       % (sorted(set(present) - set(listed))[:3], sorted(set(listed) - set(present))[:3])))
    named = [word.rstrip(",") for word in part[0].split()[1:2]] if len(part) == 1 else []
    report("manifest part", named == [arguments.part],
           part[0] if named else "%d part lines naming a part, the part is %s" % (len(named), arguments.part))
    wrong = []
    for row in rows:
        if not re.match(r"^[0-9a-f]{32}$", row[-1]):
            wrong.append("%s has no md5" % row[0])
        elif row[0] in present:
            with open(view(row[0]), "rb") as handle:
                if hashlib.md5(handle.read()).hexdigest() != row[-1]:
                    wrong.append("%s differs from its md5" % row[0])
    report("manifest md5", bool(rows) and not wrong,
           "; ".join(wrong[:3]) if wrong else "%d views match their md5" % len(rows))
except (OSError, IndexError) as error:
    report("manifest", False, str(error))

if not results or not all(results):
    print("views FAIL")
    sys.exit(1)
print("views PASS")
