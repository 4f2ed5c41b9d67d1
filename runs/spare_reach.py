#!/usr/bin/env python3
"""Spare clusters wholly within reach of the tracking loop's registers, for the specification's
plan (section Spare cells: a 1.1-sized change in the tracking loop needs 5 clusters within 11 um).
A cluster counts when the centre of each of its cells lies within D, Manhattan, of the centre of
one of the loop's registers. python3 runs/spare_reach.py FINAL.def ..."""
import collections
import os
import re
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from layout_def import lef_library
def load(path):
    text = open(path).read()
    comps = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M)
    return comps
sizes, _ = lef_library()
for path in sys.argv[1:]:
    comps = load(path)
    regs = []; clusters = collections.defaultdict(list)
    for name, master, x, y, o in comps:
        w, h = sizes.get(master, (0, 0))
        cx, cy = int(x)/1000 + w/2, int(y)/1000 + h/2
        if name.startswith("u_tracking_loop.") and re.match(r"^(SDF|DFF)", master):
            regs.append((cx, cy))
        m = re.match(r"^spare_(\d+)_", name)
        if m:
            clusters[m.group(1)].append((cx, cy))
    for D in (11, 15):
        n = sum(1 for cells in clusters.values() if all(min(abs(cx-rx)+abs(cy-ry) for rx, ry in regs) <= D for cx, cy in cells))
        print(path, "loop registers", len(regs), "y %.1f-%.1f" % (min(r[1] for r in regs), max(r[1] for r in regs)), "D", D, "clusters wholly within", n)
