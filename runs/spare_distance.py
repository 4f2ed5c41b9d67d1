#!/usr/bin/env python3
"""Delay that a spare cell at a distance adds to a path at the slow corner.

A metal-only change that takes a gate from a spare cluster lengthens the wiring of the path that
it joins. If the spare is within D of the register that the new gate drives, the net from the
old driver to the spare is at most D longer than the net it replaces, and the spare's own net is
at most D long (triangle inequality, Manhattan distance). The added delay is what those two
wires and the spare's input pin add to the old driver, plus what the wire and the slower input
edge add to the spare, with the late derate of the sign-off constraints. A spare flip-flop starts
and ends paths of its own, so its own net is one hop.

Delays come from the kit's SS LVT Liberty tables. Each arc is taken with its own edges: the old
driver's rise or fall at its loaded output, its output slew into the spare, and the spare's edge
that follows from the arc's timing sense. The wire has the platform's signal RC per um
(setRC.tcl), as a lumped load plus its Elmore delay into the pin. The reference is the same
cells with no wire, a 0.6 fF load on the old driver and a 20 ps input slew. Only the kit's files
are read.
"""
import glob
import gzip
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBS = os.path.join(PLATFORM, "lib", "NLDM")
SLEW_PS = 20.0
PIN_FF = 0.6
REGISTER_PIN_FF = 0.533
LATE_DERATE = 1.05
DISTANCES = tuple(range(3, 17))

OLD = [("SDFHx1", "SEQ"), ("INVx1", "INVBUF")]
SPARE = [("INVx2", "INVBUF"), ("BUFx4", "INVBUF"), ("NAND2x2", "SIMPLE"), ("NOR2x2", "SIMPLE"),
         ("XOR2x2", "SIMPLE"), ("XNOR2x2", "SIMPLE"), ("AO22x2", "AO"), ("AOI21x1", "AO"),
         ("OAI21x1", "OA")]


def fail(message):
    print("spare distance FAIL: " + message)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, start):
    """The text between the brace that follows start and its match."""
    index = text.index("{", start)
    depth = 0
    for end in range(index, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[index + 1:end]
    fail("unbalanced braces")


def groups(text, keyword):
    """Each group 'keyword (name) { ... }' directly in text, as (name, body)."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % keyword, text):
        found.append((match.group(1), block(text, match.start())))
    return found


def table(body, kind):
    match = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                      r'\s*values\s*\(([^;]*)\);', body, re.S)
    if not match:
        return None
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, values


def lookup(data, slew, load):
    slews, loads, values = data

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    fx = (slew - slews[i]) / (slews[i + 1] - slews[i])
    fy = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (values[i][j] * (1 - fx) * (1 - fy) + values[i + 1][j] * fx * (1 - fy)
            + values[i][j + 1] * (1 - fx) * fy + values[i + 1][j + 1] * fx * fy)


cells = {}


def cell(name, group):
    """Input capacitances and output arcs of a cell: {related pin: (sense, tables)}."""
    if name in cells:
        return cells[name]
    paths = glob.glob(os.path.join(LIBS, "asap7sc7p5t_%s_LVT_SS_nldm_*.lib*" % group))
    if len(paths) != 1:
        fail("%d Liberty files for %s" % (len(paths), group))
    text = read(paths[0])
    start = text.find("cell (%s_ASAP7_75t_L)" % name)
    if start < 0:
        fail("no cell %s" % name)
    body = block(text, start)
    capacitance = {}
    arcs = {}
    for pin, pin_body in groups(body, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if direction and direction.group(1) == "input":
            value = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_body)
            if value:
                capacitance[pin] = float(value.group(1))
        elif direction and direction.group(1) == "output":
            for _, timing in groups(pin_body, "timing"):
                related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing).group(1)
                sense = re.search(r"timing_sense\s*:\s*(\w+)", timing)
                tables = {kind: table(timing, kind) for kind in
                          ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                if all(tables.values()):
                    arcs[related] = (sense.group(1) if sense else "non_unate", tables)
    if not arcs:
        fail("no arcs in %s" % name)
    cells[name] = (capacitance, arcs)
    return cells[name]


def wire(resistance, capacitance, length, pin):
    return resistance * length * (capacitance * length / 2 + pin)


def rc():
    text = read(os.path.join(PLATFORM, "setRC.tcl"))
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        fail("no signal wire RC in setRC.tcl")
    return float(match.group(1)), float(match.group(2))


resistance, capacitance = rc()
OTHER = {"rise": "fall", "fall": "rise"}


def old_hop(old, length, load):
    """Added delay and output slew of the old driver's worst arc and edge, by its output edge."""
    _, arcs = cell(*old)
    result = {}
    for related, (sense, tables) in arcs.items():
        for edge in ("rise", "fall"):
            delay = (lookup(tables["cell_" + edge], SLEW_PS, load + capacitance * length)
                     - lookup(tables["cell_" + edge], SLEW_PS, PIN_FF) + wire(resistance, capacitance, length, load))
            slew = lookup(tables[edge + "_transition"], SLEW_PS, load + capacitance * length)
            if edge not in result or delay > result[edge][0]:
                result[edge] = (delay, slew)
    return result


def two_hops(old, spare, length):
    """Worst derated added delay of old driver, wire, spare gate and wire, edges paired."""
    capacitance_in, arcs = cell(*spare)
    worst = 0.0
    for related, (sense, tables) in arcs.items():
        first = old_hop(old, length, capacitance_in[related])
        for edge_in, (delay_in, slew_in) in first.items():
            if sense == "negative_unate":
                edges = [OTHER[edge_in]]
            elif sense == "positive_unate":
                edges = [edge_in]
            else:
                edges = ["rise", "fall"]
            for edge in edges:
                delay = (lookup(tables["cell_" + edge], slew_in, REGISTER_PIN_FF + capacitance * length)
                         - lookup(tables["cell_" + edge], SLEW_PS, PIN_FF)
                         + wire(resistance, capacitance, length, REGISTER_PIN_FF))
                worst = max(worst, LATE_DERATE * (delay_in + delay))
    return worst


def one_hop(old, length):
    return LATE_DERATE * max(delay for delay, _ in old_hop(old, length, REGISTER_PIN_FF).values())


slack = float(sys.argv[1]) if len(sys.argv) > 1 else None
print("# generated by runs/spare_distance.py from the kit's SS LVT Liberty and setRC.tcl")
print("# wire: %.4f kohm/um, %.4f fF/um; input slew %.0f ps; late derate %.2f; edges paired, slew "
      "carried into the spare, the spare's own input capacitance" % (resistance, capacitance, SLEW_PS, LATE_DERATE))
print()
print("derated added delay, ps: two hops (old driver + spare gate), or one hop (a flip-flop's own net)")
header = "%-22s" % "D um" + "".join("%6d" % d for d in DISTANCES)
if slack:
    header += "   largest D within %.1f ps" % slack
print(header)
rows = []
for old in OLD:
    for spare in SPARE:
        rows.append(("%s + %s" % (old[0], spare[0]), [two_hops(old, spare, d) for d in DISTANCES]))
rows.append(("%s alone" % OLD[0][0], [one_hop(OLD[0], d) for d in DISTANCES]))
for label, values in rows:
    line = "%-22s" % label + "".join("%6.1f" % value for value in values)
    if slack:
        within = [d for d, value in zip(DISTANCES, values) if value <= slack]
        line += "   %s" % (("%d um" % max(within)) if within else "none")
    print(line)
print()
print("setup slack that a path needs to take any spare gate at D, ps (worst of the rows above)")
for old in OLD:
    worst = [max(two_hops(old, spare, d) for spare in SPARE) for d in DISTANCES]
    print("%-22s" % ("from " + old[0]) + "".join("%6.1f" % value for value in worst))
