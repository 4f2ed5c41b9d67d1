#!/usr/bin/env python3
"""Which changed strap ends of the supply-pin ECO lie inside a window that a sign-off DRC run drew.

The sign-off DRC cuts the die into windows of about 10 um and checks a draw of them, each written as
a GDS of the shapes that touch it. A window's place in that grid is taken from the middle of its V8
cuts, which are small and spread over every window, and the strap ends from the ECO's log. The GDS
layers are looked up by name in the platform's KLayout technology file.
"""
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("eco_log", help="the ECO's log, with its ECO-0110 lines")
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

ends = []
with open(arguments.eco_log) as handle:
    for line in handle:
        found = re.search(r"ECO-0110\] (\S+) strap x ([\d.]+) to ([\d.]+): y [\d.]+ to ([\d.]+) becomes [\d.]+ to ([\d.]+)", line)
        if found:
            net, left, right, old, new = found.groups()
            ends.append((net, float(left), float(right), float(old), float(new)))
if not ends:
    sys.exit("no changed strap in %s" % arguments.eco_log)


def layer_box(layout, name):
    index = layout.find_layer(*layers[name])
    region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
    if region.is_empty():
        return None
    return region.bbox().to_dtype(layout.dbu)


covered = {end: [] for end in ends}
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
        column = int((cuts.left + cuts.right) / 2 // width)
        row = int((cuts.bottom + cuts.top) / 2 // height)
        for end in ends:
            _, left, right, old, new = end
            middle = (left + right) / 2
            if int(middle // width) == column and int(max(old, new) // height) == row:
                covered[end].append("%s/%s" % (os.path.basename(run.rstrip("/")), os.path.basename(path)[:-4]))

for end in sorted(ends, key=lambda item: item[1]):
    net, left, right, old, new = end
    print("%s strap x %.3f to %.3f, end %.3f to %.3f: %s" % (net, left, right, old, new, ", ".join(covered[end]) or "not drawn"))
drawn = sum(1 for end in ends if covered[end])
print("%d of %d changed strap ends lie in a drawn window" % (drawn, len(ends)))
