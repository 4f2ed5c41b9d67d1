#!/usr/bin/env python3
"""Which nets of a metal-only change lie inside the windows that sign-off DRC runs drew.

The sign-off DRC cuts the die into windows of about 10 um and checks a draw of them, each written as
a GDS of the shapes that touch it. A window's place in that grid is taken from the middle of its V8
cuts, which are small and spread over every window. The changed nets are the ones that the change's
log names as touched, and their wires are read from the final DEF. The GDS layers are looked up by
name in the platform's KLayout technology file.
"""
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("eco_log", help="the change's log, with its 'touched' lines")
parser.add_argument("layout", help="the final DEF")
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc folder")
parser.add_argument("--tech", help="the platform's KLayout technology file (default: the ASAP7 platform's under FLOW_HOME)")
parser.add_argument("--layer", default="V8", help="the layer whose shapes place a window")
parser.add_argument("--boundary", default="DIEAREA", help="the layer of the die's outline")
parser.add_argument("--window", type=float, default=10.0, help="the window's nominal size in um")
arguments = parser.parse_args()


# layer names from the technology's symbols and its LEF/DEF layer map
def technology_layers(path):
    if not os.path.isfile(path):
        sys.exit("no technology file %s" % path)
    root = ElementTree.parse(path).getroot()
    entries = []
    for symbol in root.iter("symbols"):
        found = re.fullmatch(r"\s*([\w.]+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if found:
            entries.append(found.groups())
    for layer_map in root.findall("./reader-options/lefdef/layer-map"):
        entries += re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or "")
    layers = {}
    for name, number, datatype in entries:
        pair = (int(number), int(datatype))
        if layers.setdefault(name, pair) != pair:
            sys.exit("%s gives layer %s as %d/%d and as %d/%d" % (path, name, *layers[name], *pair))
    return layers


if arguments.tech is None:
    if not os.environ.get("FLOW_HOME"):
        sys.exit("FLOW_HOME is not set, so give the technology file with --tech")
    arguments.tech = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
layers = technology_layers(arguments.tech)
for name in (arguments.layer, arguments.boundary):
    if name not in layers:
        sys.exit("%s holds no layer named %s (it names %s)" % (arguments.tech, name, " ".join(sorted(layers))))

# changed nets
touched = []
with open(arguments.eco_log) as handle:
    for line in handle:
        found = re.match(r"id eco: touched (\S+)$", line.strip())
        if found:
            touched.append(found.group(1))
if not touched:
    sys.exit("no touched net in %s" % arguments.eco_log)

# their route points in the final DEF, in um
points = {name: [] for name in touched}
lengths = {name: 0.0 for name in touched}
scale = None
with open(arguments.layout) as handle:
    text = handle.read()
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not found:
    sys.exit("no units in %s" % arguments.layout)
scale = float(found.group(1))
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.S | re.M)
if not section:
    sys.exit("no NETS section in %s" % arguments.layout)
for entry in section.group(1).split(";\n"):
    entry = entry.strip()
    if not entry.startswith("- "):
        continue
    name = entry.split()[1]
    if name not in points or "+ ROUTED" not in entry:
        continue
    for segment in re.split(r"\bNEW\b", entry.split("+ ROUTED", 1)[1]):
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            x = last[0] if x == "*" else float(x) / scale
            y = last[1] if y == "*" else float(y) / scale
            if last is not None:
                lengths[name] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            points[name].append(last)
for name in touched:
    if not points[name]:
        sys.exit("net %s has no routed point in %s" % (name, arguments.layout))


def layer_box(layout, name):
    index = layout.find_layer(*layers[name])
    region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
    if region.is_empty():
        return None
    return region.bbox().to_dtype(layout.dbu)


# drawn windows, by column and row
drawn = {}
for run in arguments.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        sys.exit("no window in %s" % run)
    for path in files:
        layout = db.Layout()
        layout.read(path)
        die, cuts = layer_box(layout, arguments.boundary), layer_box(layout, arguments.layer)
        if die is None or cuts is None:
            sys.exit("%s has no %s" % (path, arguments.boundary if die is None else arguments.layer))
        columns, rows = round(die.width() / arguments.window), round(die.height() / arguments.window)
        width, height = die.width() / columns, die.height() / rows
        cell = (int((cuts.left + cuts.right) / 2 // width), int((cuts.bottom + cuts.top) / 2 // height))
        drawn.setdefault(cell, []).append("%s/%s" % (os.path.basename(run.rstrip("/")), os.path.basename(path)[:-4]))

held = 0
for name in touched:
    cells = sorted({(int(x // width), int(y // height)) for x, y in points[name]})
    inside = [cell for cell in cells if cell in drawn]
    state = "whole" if len(inside) == len(cells) else "part" if inside else "none"
    held += state == "whole"
    print("%s: %.1f um of wire in %d windows, %d of them drawn (%s)%s"
          % (name, lengths[name], len(cells), len(inside), state,
             ": " + ", ".join(sorted({window for cell in inside for window in drawn[cell]})) if inside else ""))
print("%d of %d changed nets lie wholly in drawn windows, %d in part"
      % (held, len(touched), sum(1 for name in touched if any((int(x // width), int(y // height)) in drawn
                                                              for x, y in points[name])) - held))
