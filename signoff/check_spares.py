#!/usr/bin/env python3
"""Hold the spare cells of a placed or final layout to the plan of the specification's section
Spare cells: count and kinds, tied inputs, open outputs, no spare in a scan chain or on a clock
tree, fixed placement, and the largest distance from a register to the nearest spare of each
kind. Reads the DEF, the kit's LEF for pin directions and sizes, and optionally the scan chain
list."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Layout, lef_library

# the plan: one cluster's cells by kind, and the distances in um. The number of clusters follows
# from the distances and the outline, and is given for each outline.
CLUSTER = {
    "sdfh_0": "SDFHx1_ASAP7_75t_L",
    "sdfh_1": "SDFHx1_ASAP7_75t_L",
    "icg_0": "ICGx1_ASAP7_75t_L",
    "nand2_0": "NAND2x2_ASAP7_75t_L",
    "nor2_0": "NOR2x2_ASAP7_75t_L",
    "aoi21_0": "AOI21x1_ASAP7_75t_L",
    "oai21_0": "OAI21x1_ASAP7_75t_L",
    "inv_0": "INVx2_ASAP7_75t_L",
    "inv_1": "INVx2_ASAP7_75t_L",
    "inv_2": "INVx2_ASAP7_75t_L",
    "inv_3": "INVx2_ASAP7_75t_L",
    "xor2_0": "XOR2x2_ASAP7_75t_L",
    "xnor2_0": "XNOR2x2_ASAP7_75t_L",
    "ao22_0": "AO22x2_ASAP7_75t_L",
    "ao22_1": "AO22x2_ASAP7_75t_L",
    "buf_0": "BUFx4_ASAP7_75t_L",
    "tie_0": "TIELOx1_ASAP7_75t_L",
}
TIE = "tie_0"
TIE_PIN = "L"
REACH_NEAR = 11.0
REACH_FAR = 15.0
NEAR_MARGIN = 4.0
SUPPLY_PINS = {"VDD", "VSS"}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("layout", help="placed or final DEF")
parser.add_argument("--chains", help="scan_chains.txt of the same run")
parser.add_argument("--clusters", type=int, required=True,
                    help="the outline's number of clusters (specification, sections Spare cells and Compact outline)")
parser.add_argument("--used", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow",
                                                   "spares_used.txt"),
                    help="spare cells that a metal-only change has taken, one a line")
arguments = parser.parse_args()
CLUSTERS = arguments.clusters

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-10s %s  %s" % (name, "PASS" if passed else "FAIL", detail))


def finish():
    if not results or not all(results):
        print("spares FAIL")
        sys.exit(1)
    print("spares PASS")
    sys.exit(0)


try:
    layout = Layout(arguments.layout)
    sizes, directions = lef_library(masters=layout.masters())
except (OSError, RuntimeError, ValueError, IndexError) as error:
    report("read", False, str(error))
    finish()

try:
    with open(arguments.used) as handle:
        used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
except OSError as error:
    report("used", False, str(error))
    finish()

connections_of = collections.defaultdict(list)
net_of = {}
for net, connections in layout.nets.items():
    for connection in connections:
        net_of[connection] = net
        connections_of[net].append(connection)


def center(name):
    x0, y0, x1, y1 = layout.component_box(name, sizes)
    return (x0 + x1) / 2, (y0 + y1) / 2


# count and kinds
clusters = collections.defaultdict(dict)
strays = []
for name, component in layout.components.items():
    if not name.startswith("spare"):
        continue
    match = re.match(r"^spare_(\d+)_([a-z0-9]+_\d+)$", name)
    if not match:
        strays.append(name)
        continue
    clusters[int(match.group(1))][match.group(2)] = name
faults = []
for index, members in sorted(clusters.items()):
    for kind, master in CLUSTER.items():
        if kind not in members:
            faults.append("cluster %d has no %s" % (index, kind))
        elif layout.components[members[kind]]["master"] != master:
            faults.append("%s is %s, not %s" % (members[kind], layout.components[members[kind]]["master"], master))
    for kind in sorted(set(members) - set(CLUSTER)):
        faults.append("cluster %d has an unplanned %s" % (index, kind))
if strays:
    faults.append("%d cells named spare outside the plan's names, such as %s" % (len(strays), strays[0]))
if len(clusters) != CLUSTERS:
    faults.append("%d clusters, the plan has %d" % (len(clusters), CLUSTERS))
faults.extend("%s is listed as used but is no spare of the layout" % name for name in sorted(used)
              if name not in layout.components or not name.startswith("spare_"))
all_spares = {name: component for name, component in layout.components.items() if name.startswith("spare")}
spares = {name: component for name, component in all_spares.items() if name not in used}
spare_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in all_spares.values()
                 if component["master"] in sizes)
report("count", not faults, "; ".join(faults[:8]) if faults else
       "%d clusters of %d cells (%d spares and a tie cell each): %d cells, %.1f um2, %d taken by a change"
       % (len(clusters), len(CLUSTER), len(CLUSTER) - 1, len(all_spares), spare_area, len(used)))

# every input tied to the cluster's own tie cell, whose net holds nothing else
faults = []
tied = 0
for index, members in sorted(clusters.items()):
    tie = members.get(TIE)
    tie_net = net_of.get((tie, TIE_PIN)) if tie else None
    if tie_net is None:
        faults.append("cluster %d: no tie net" % index)
        continue
    for other, pin in connections_of[tie_net]:
        if other == "PIN" or not other.startswith("spare_%02d_" % index):
            faults.append("tie net %s reaches %s/%s outside its cluster" % (tie_net, other, pin))
    for kind, name in members.items():
        if kind == TIE or name not in layout.components or name in used:
            continue
        master = layout.components[name]["master"]
        for pin, direction in directions.get(master, {}).items():
            if direction != "INPUT" or pin in SUPPLY_PINS:
                continue
            net = net_of.get((name, pin))
            if net != tie_net:
                faults.append("%s/%s is %s" % (name, pin, "floating" if net is None else "on " + net))
            else:
                tied += 1
report("tied", not faults, "; ".join(faults[:8]) if faults else
       "%d spare inputs, each on its cluster's tie-low net" % tied)

# no spare output loaded
faults = []
outputs = 0
for name, component in spares.items():
    if name.endswith("_" + TIE):
        continue
    for pin, direction in directions.get(component["master"], {}).items():
        if direction != "OUTPUT":
            continue
        outputs += 1
        net = net_of.get((name, pin))
        if net is not None and len(connections_of[net]) > 1:
            faults.append("%s/%s drives %s" % (name, pin, net))
report("open", not faults, "; ".join(faults[:8]) if faults else "%d spare outputs, none loaded" % outputs)

# no spare in a chain or on a clock tree: flip-flops and clock gates take clock, scan and
# enable inputs from the tie (held above), and no spare name is in the chain list
faults = []
for name, component in spares.items():
    for pin in ("CLK", "SI", "SE", "ENA"):
        net = net_of.get((name, pin))
        if net is not None and not net.startswith("spare_"):
            faults.append("%s/%s is on %s" % (name, pin, net))
if arguments.chains:
    try:
        with open(arguments.chains) as handle:
            chained = {line.strip().replace("\\", "") for line in handle if line.startswith("  ")}
    except OSError as error:
        chained = set()
        faults.append(str(error))
    if not chained:
        faults.append("no chain members in %s" % arguments.chains)
    faults.extend("%s is in a scan chain" % name for name in sorted(chained & set(spares)))
flops = [name for name, component in spares.items() if component["master"].startswith("SDF")]
gates = [name for name, component in spares.items() if component["master"].startswith("ICG")]
report("apart", not faults, "; ".join(faults[:8]) if faults else
       "%d spare flip-flops and %d spare clock gates clocked and enabled from ties, %s"
       % (len(flops), len(gates), "none in the %s chain list" % os.path.basename(arguments.chains)
          if arguments.chains else "no chain list given"))

# fixed placement
faults = ["%s is %s" % (name, component["status"]) for name, component in sorted(all_spares.items())
          if component["status"] != "FIXED"]
report("fixed", not faults, "; ".join(faults[:8]) if faults else "%d spare and tie cells FIXED" % len(all_spares))

# largest distance from a register to the nearest spare of each kind, by zone
registers = [name for name, component in layout.components.items()
             if component["master"].startswith(("SDF", "DFF")) and not name.startswith("spare")]
slice_tops = [layout.component_box(name, sizes)[3] for name in registers
              if layout.components[name]["status"] == "FIXED"]
faults = []
if not registers:
    faults.append("no registers")
if not slice_tops:
    faults.append("no fixed slice registers, so the near zone is not known")
kinds = collections.defaultdict(list)
for name, component in spares.items():
    kind = re.sub(r"_\d+$", "", name.split("_", 2)[2])
    if kind != TIE.rsplit("_", 1)[0]:
        kinds[kind].append(center(name))
near_top = max(slice_tops) + NEAR_MARGIN if slice_tops else 0.0
worst = {}
for register in registers:
    x, y = center(register)
    zone = "near" if y < near_top else "far"
    for kind, places in kinds.items():
        distance = min(abs(x - px) + abs(y - py) for px, py in places)
        if distance > worst.get((zone, kind), (-1.0, ""))[0]:
            worst[(zone, kind)] = (distance, register)
for zone, limit in (("near", REACH_NEAR), ("far", REACH_FAR)):
    for kind in sorted(kinds):
        if (zone, kind) in worst and worst[(zone, kind)][0] > limit:
            faults.append("%s %s %.2f um from %s (allowed %.1f)" % (zone, kind, worst[(zone, kind)][0],
                                                                    worst[(zone, kind)][1], limit))
summary = []
for zone, limit in (("near", REACH_NEAR), ("far", REACH_FAR)):
    values = [worst[(zone, kind)][0] for kind in kinds if (zone, kind) in worst]
    if values:
        summary.append("%s zone (y %s %.2f um) largest %.2f um, allowed %.1f"
                       % (zone, "<" if zone == "near" else ">=", near_top, max(values), limit))
report("distance", not faults and bool(kinds), "; ".join(faults[:8]) if faults else
       "%d registers; %s" % (len(registers), "; ".join(summary)))
for kind in sorted(kinds):
    near = sum(1 for _, py in kinds[kind] if py < near_top)
    print("    %-6s %3d spares, %3d near and %3d far, largest distance near %5.2f um, far %5.2f um"
          % (kind, len(kinds[kind]), near, len(kinds[kind]) - near, worst.get(("near", kind), (0.0, ""))[0],
             worst.get(("far", kind), (0.0, ""))[0]))
if used:
    print("    taken by a change: %s" % " ".join(sorted(used)))
finish()
