#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Layout, ORIENT_NAMES, block_masters, lef_library, macro_pins, pin_side, placed_side, plain_name

here = os.path.dirname(os.path.abspath(__file__))
flow = os.path.join(here, "..", "flow")
parser = argparse.ArgumentParser(description="Hold the floorplan and the placed design to the block's targets.")
parser.add_argument("placed_def", help="DEF after global placement or later")
parser.add_argument("--floorplan", required=True, help="DEF at the end of the floorplan, for utilization")
parser.add_argument("--config", default=os.path.join(flow, "config.mk"),
                    help="the outline's flow configuration; an include in it is read first")
parser.add_argument("--utilization", type=float, default=53.0,
                    help="the outline's utilization at the floorplan in percent (specification, sections Floorplan "
                         "and Compact outline)")
parser.add_argument("--pin-order", default=os.path.join(flow, "pin_order.txt"))
parser.add_argument("--used-spares", default=os.path.join(flow, "spares_used.txt"),
                    help="spare cells that a metal-only change has taken, one a line")
arguments = parser.parse_args()

TARGET_UTILIZATION = arguments.utilization
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
MIN_MACRO_ROW = 14.0
MAX_CHAIN = 500
CHAINS = {"clk": range(0, 8), "hclk": range(8, 9)}
SRAM_ORIENTATION = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
SIGNAL_LAYERS = {"M%d" % n for n in range(2, 8)}
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-12s %s  %s" % (name, "PASS" if passed else "FAIL", detail))


def make_settings(path, settings, keep):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        include = re.match(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            make_settings(os.path.join(os.path.dirname(path), include.group(1)), settings, keep)
            continue
        if re.match(r"^\s*-?include\b", line):
            sys.exit("floorplan FAIL: %s: cannot read the include '%s'" % (path, line.strip()))
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=|\+=)\s*(.*?)\s*(#.*)?$", line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), match.group(3)
        if keep and name in settings:
            continue
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        else:
            settings[name] = value


placed = Layout(arguments.placed_def)
floorplan = Layout(arguments.floorplan)
sizes, directions = lef_library(masters=placed.masters() | floorplan.masters())
settings = {}
make_settings(arguments.config, settings, keep=False)
make_settings(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "config.mk"),
              settings, keep=True)


def area(component):
    width, height = sizes[component["master"]]
    return width * height


# utilization at the floorplan
core = floorplan.core()
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum(area(component) for component in floorplan.components.values()
           if not component["master"].startswith(("FILLER", "DECAP")))
utilization = 100 * used / core_area
report("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
       "%.2f%% of a %.2f x %.2f um core at the floorplan (target %.0f%% +- %.1f)"
       % (utilization, core[2] - core[0], core[3] - core[1], TARGET_UTILIZATION, UTILIZATION_TOLERANCE))

# outline
die = placed.die
core = placed.core()
die_aspect = (die[2] - die[0]) / (die[3] - die[1])
core_aspect = (core[2] - core[0]) / (core[3] - core[1])
# the outline is the configuration's input, and the layout must have it
outline_faults = []
for key, box in (("DIE_AREA", die), ("CORE_AREA", core)):
    try:
        wanted = [float(value) for value in settings.get(key, "").split()]
    except ValueError:
        wanted = []
    if len(wanted) != 4:
        outline_faults.append("%s not set in %s" % (key, arguments.config))
    elif max(abs(a - b) for a, b in zip(wanted, box)) > 0.0005:
        outline_faults.append("%s is %s, the layout has %s" % (key, " ".join("%.3f" % v for v in wanted),
                                                              " ".join("%.3f" % v for v in box)))
report("outline", abs(die_aspect - ASPECT) < 0.01 and abs(core_aspect - ASPECT) < 0.01 and not outline_faults,
       "die %.3f x %.3f um (%.3f, %.2f um2), core %.3f x %.3f um (%.3f), long edge south%s"
       % (die[2] - die[0], die[3] - die[1], die_aspect, (die[2] - die[0]) * (die[3] - die[1]),
          core[2] - core[0], core[3] - core[1], core_aspect,
          "; " + "; ".join(outline_faults) if outline_faults else ", as configured"))

# macros, their orientation and keep-outs
halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
macro_masters = block_masters(placed.masters())
srams = {}
for name, component in placed.components.items():
    if component["master"] in macro_masters:
        match = re.search(r"u_sram_(\d+)", plain_name(name))
        srams[int(match.group(1)) if match else name] = name
faults = []
if sorted(srams) != [0, 1, 2, 3]:
    faults.append("banks found: %s" % sorted(srams, key=str))
pin_sides = {}
for master in sorted(macro_masters):
    try:
        pin_sides[master] = pin_side(macro_pins(master))
    except RuntimeError as error:
        faults.append(str(error))
# the columns that a part's configuration gives for the banks, in bank order
columns = settings.get("SRAM_COLUMNS", "").split()
try:
    columns = [float(value) for value in columns]
except ValueError:
    faults.append("SRAM_COLUMNS is '%s'" % settings.get("SRAM_COLUMNS"))
    columns = []
if columns and len(columns) != len(SRAM_ORIENTATION):
    faults.append("SRAM_COLUMNS gives %d columns" % len(columns))
row_boxes = [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 0.27) for row in placed.rows]
bank_boxes = {}
for bank, name in sorted(srams.items(), key=lambda item: str(item[0])):
    component = placed.components[name]
    x0, y0, x1, y1 = bank_boxes[bank] = placed.component_box(name, sizes)
    orientation = ORIENT_NAMES.get(component["orient"], component["orient"])
    if component["status"] != "FIXED":
        faults.append("%s is %s, not FIXED" % (name, component["status"]))
    if SRAM_ORIENTATION.get(bank) != orientation:
        faults.append("bank %s is %s, not %s" % (bank, orientation, SRAM_ORIENTATION.get(bank)))
    # even banks face east across their channel, odd banks west
    side = pin_sides.get(component["master"])
    facing = placed_side(side, component["orient"]) if side and component["orient"] in ORIENT_NAMES else None
    if bank in SRAM_ORIENTATION and facing != ("east" if bank % 2 == 0 else "west"):
        faults.append("bank %s has its pins on its %s edge, not facing its channel" % (bank, facing or "unknown"))
    if columns and len(columns) == len(SRAM_ORIENTATION) and bank in SRAM_ORIENTATION and abs(x0 - columns[bank]) > 0.0005:
        faults.append("bank %s at x %.3f, SRAM_COLUMNS gives %.3f" % (bank, x0, columns[bank]))
    if core[3] - y1 > 0.1 or y1 > core[3] + 1e-6:
        faults.append("bank %s top at %.3f, core top at %.3f" % (bank, y1, core[3]))
    for rx0, ry0, rx1, ry1 in row_boxes:
        if rx0 < x1 + halo_x - 1e-6 and rx1 > x0 - halo_x + 1e-6 and ry0 < y1 + halo_y - 1e-6 and ry1 > y0 - halo_y + 1e-6:
            faults.append("a row at (%.3f, %.3f) lies in the keep-out of bank %s" % (rx0, ry0, bank))
            break
        beside = ry1 > y0 and ry0 < y1 and (abs(rx1 - x0) < halo_x + 1 or abs(rx0 - x1) < halo_x + 1)
        if beside and rx1 - rx0 < MIN_MACRO_ROW:
            faults.append("a row of %.2f um at (%.3f, %.3f) beside bank %s" % (rx1 - rx0, rx0, ry0, bank))
            break
# two equal channels between facing pin edges, banks 1 and 2 back to back
if sorted(bank_boxes, key=str) == [0, 1, 2, 3]:
    channels = [bank_boxes[1][0] - bank_boxes[0][2], bank_boxes[3][0] - bank_boxes[2][2]]
    if abs(channels[0] - channels[1]) > 0.0005 or min(channels) <= 0:
        faults.append("channels of %.3f and %.3f um" % tuple(channels))
    if abs(bank_boxes[2][0] - bank_boxes[1][2]) > 0.0005:
        faults.append("banks 1 and 2 %.3f um apart, not back to back" % (bank_boxes[2][0] - bank_boxes[1][2]))
if not halo_x > 0 or not halo_y > 0:
    faults.append("MACRO_ROWS_HALO_X/Y not set above zero")
report("macros", not faults, "; ".join(faults) if faults else
       "four banks, MY R0 MY R0, flush north, keep-out %.2f x %.2f um, rows beside them at least %.0f um%s"
       % (halo_x, halo_y, MIN_MACRO_ROW, ", at SRAM_COLUMNS %s" % " ".join("%.3f" % x for x in columns) if columns else ""))

# pins
order = {"south": [], "west": []}
with open(arguments.pin_order) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        order.setdefault(words[0], []).append(words[1])
faults = []
for edge, names in order.items():
    for name in names:
        stream = name.startswith(("s_axis_", "m_axis_"))
        if (edge == "south") != stream:
            faults.append("pin_order.txt puts %s on the %s edge" % (name, edge))
listed = {name for names in order.values() for name in names}
signal_pins = {name for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(signal_pins ^ listed):
    faults.append("%s is %s" % (name, "not in pin_order.txt" if name in signal_pins else "not a port"))
edge_of = {}
for name in signal_pins & listed:
    pin = placed.pins[name]
    if not pin["shapes"]:
        faults.append("%s is not placed" % name)
        continue
    for layer in pin["layers"]:
        if layer not in SIGNAL_LAYERS:
            faults.append("%s on %s" % (name, layer))
    x, y = placed.pin_center(name)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge_of[name] = (min(distances, key=distances.get), x, y)
for edge, names in order.items():
    present = [name for name in names if name in edge_of]
    for name in present:
        if edge_of[name][0] != edge:
            faults.append("%s is on the %s edge" % (name, edge_of[name][0]))
    along = 1 if edge == "south" else 2
    actual = sorted(present, key=lambda name: edge_of[name][along])
    if actual != present:
        first = next(index for index, (a, b) in enumerate(zip(actual, present)) if a != b)
        faults.append("%s edge out of order at %s" % (edge, present[first]))
report("pins", not faults, "; ".join(faults[:10]) if faults else
       "%d pins south and %d west in the order of pin_order.txt, on M2 to M7"
       % (len(order["south"]), len(order["west"])))

# scan chains
net_of = {}
for net, connections in placed.nets.items():
    for connection in connections:
        net_of[connection] = net


def is_output(connection):
    component, pin = connection
    if component == "PIN":
        return placed.pins.get(pin, {}).get("direction") == "INPUT"
    master = placed.components[component]["master"]
    return directions.get(master, {}).get(pin) == "OUTPUT"


def driver_of(net):
    for connection in placed.nets.get(net, []):
        if is_output(connection):
            return connection
    return None


def clock_root(component):
    net = net_of.get((component, "CLK"))
    for _ in range(32):
        driver = driver_of(net) if net else None
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = placed.components[driver[0]]["master"]
        if master.startswith("ICG"):
            net = net_of.get((driver[0], "CLK"))
        elif master.startswith(("BUF", "INV", "HB", "CKINV")):
            net = net_of.get((driver[0], "A"))
        else:
            return None
    return None


def scan_loads(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in placed.nets.get(current, []):
            if component == "PIN":
                if pin.startswith("scan_out["):
                    found.append((component, pin))
                continue
            master = placed.components[component]["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append((component, pin))
            # repair after placement can put buffers or inverter pairs into a link
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                output = net_of.get((component, "Y"))
                if output:
                    pending.append(output)
    return found


scan_flops = {name for name, component in placed.components.items() if component["master"].startswith("SDF")}
faults = []
lengths = {}
stitched = set()
for domain, indices in CHAINS.items():
    for index in indices:
        start = net_of.get(("PIN", "scan_in[%d]" % index))
        if start is None:
            faults.append("scan_in[%d] drives nothing" % index)
            continue
        net = start
        length = 0
        last = None
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                faults.append("chain %d: %d scan loads after %s" % (index, len(loads), last or "scan_in"))
                break
            component, pin = loads[0]
            if component == "PIN":
                if pin != "scan_out[%d]" % index:
                    faults.append("chain %d ends at %s" % (index, pin))
                break
            if component in stitched:
                faults.append("chain %d loops at %s" % (index, component))
                break
            stitched.add(component)
            length += 1
            last = component
            if clock_root(component) != domain:
                faults.append("chain %d: %s is clocked from %s" % (index, component, clock_root(component)))
            net = net_of.get((component, "QN"))
        lengths[index] = length
        if length > MAX_CHAIN:
            faults.append("chain %d has %d flops" % (index, length))
        if last and re.search(r"\.stage_1(\[\d+\]|_\d+_)?(\$.*)?$", plain_name(last)):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, last))
# the unused spare flip-flops are counted apart, and none may be in a chain
with open(arguments.used_spares) as handle:
    used_spares = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
spare_flops = {name for name in scan_flops if name.startswith("spare_") and name not in used_spares}
unchained = scan_flops - stitched - spare_flops
if unchained:
    faults.append("%d scan flops in no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
for name in sorted(spare_flops & stitched):
    faults.append("spare %s is in a chain" % name)
report("scan", not faults, "; ".join(faults[:10]) if faults else
       "%d chains, lengths %s; %d spare flip-flops apart"
       % (len(lengths), " ".join(str(lengths[index]) for index in sorted(lengths)), len(spare_flops)))

# routing and supply layers
faults = []
low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
if (low, high) != ("M2", "M7"):
    faults.append("signal layers %s to %s" % (low, high))
for net in ("VDD", "VSS"):
    layers = placed.special_layers.get(net)
    if not layers:
        faults.append("no %s grid" % net)
        continue
    if not layers <= SUPPLY_LAYERS or not {"M8", "M9"} <= layers:
        faults.append("%s on %s" % (net, " ".join(sorted(layers))))
    pins = [name for name, pin in placed.pins.items() if pin["net"] == net]
    pin_layers = {layer for name in pins for layer in placed.pins[name]["layers"]}
    if pin_layers != {"M9"}:
        faults.append("%s pins on %s" % (net, " ".join(sorted(pin_layers)) or "nothing"))
report("layers", not faults, "; ".join(faults) if faults else
       "signals M2 to M7, supply on M1 M2 M8 M9 with pins on M9")

if not all(results) or not results:
    print("floorplan FAIL")
    sys.exit(1)
print("floorplan PASS")
