#!/usr/bin/env python3
"""Which GDS layers differ between two layouts of one part, such as a release and its metal-only
change: for each layer and datatype, the area that either layout has and the other lacks, with the
cells' own shapes flattened in. Layer names come from the platform's KLayout technology file."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("start", help="GDS of the layout before the change")
parser.add_argument("final", help="GDS of the layout after it")
parser.add_argument("--tech", help="the platform's KLayout technology file (default: the ASAP7 platform's under FLOW_HOME)")
arguments = parser.parse_args()

if arguments.tech is None:
    if not os.environ.get("FLOW_HOME"):
        sys.exit("FLOW_HOME is not set, so give the technology file with --tech")
    arguments.tech = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
if not os.path.isfile(arguments.tech):
    sys.exit("no technology file %s" % arguments.tech)
names = {}
root = ElementTree.parse(arguments.tech).getroot()
for layer_map in root.findall("./reader-options/lefdef/layer-map"):
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
        names.setdefault((int(number), int(datatype)), name)


def read(path):
    if not os.path.isfile(path):
        sys.exit("no layout %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%s has %d top cells" % (path, len(tops)))
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(tops[0].begin_shapes_rec(index))
    return layout, regions


# the layouts stay open while their regions are compared
start_layout, start = read(arguments.start)
final_layout, final = read(arguments.final)
start_dbu, final_dbu = start_layout.dbu, final_layout.dbu
if start_dbu != final_dbu:
    sys.exit("the layouts have different units")
changed = 0
for key in sorted(set(start) | set(final)):
    before = start.get(key, db.Region())
    after = final.get(key, db.Region())
    gone = (before - after).area() * start_dbu * start_dbu
    new = (after - before).area() * start_dbu * start_dbu
    name = names.get(key, "-")
    if gone or new:
        changed += 1
        print("%3d/%-3d %-10s changed: %.4f um2 added, %.4f um2 removed" % (key[0], key[1], name, new, gone))
    else:
        print("%3d/%-3d %-10s same" % (key[0], key[1], name))
print("%d of %d layers differ" % (changed, len(set(start) | set(final))))
