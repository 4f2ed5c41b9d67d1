#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Layout, lef_sizes, register_bit

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser(description="Check the lane registers against their bit slices.")
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--registers", default=os.path.join(here, "..", "flow", "slice_registers.txt"))
arguments = parser.parse_args()

layout = Layout(arguments.def_file)
sizes = lef_sizes()

stages = {}
with open(arguments.registers) as handle:
    for line in handle:
        if not line.strip() or line.startswith("#"):
            continue
        bus, stage, name, first_pin, bits = line.split()
        stages.setdefault(bus, {}).setdefault(int(stage), []).append((name, int(first_pin), int(bits)))

flops = {}
for name, component in layout.components.items():
    if component["master"].startswith(("SDF", "DFF")):
        register = register_bit(name)
        if register:
            flops["%s[%d]" % register] = name

failures = []
checked = 0
for bus, by_stage in sorted(stages.items()):
    pin_x = {}
    while "%s[%d]" % (bus, len(pin_x)) in layout.pins:
        pin_x[len(pin_x)] = layout.pin_center("%s[%d]" % (bus, len(pin_x)))[0]
    if len(pin_x) < 2:
        failures.append("%s: pins not found" % bus)
        continue
    pitch = (pin_x[len(pin_x) - 1] - pin_x[0]) / (len(pin_x) - 1)
    previous_top = None
    for stage in sorted(by_stage):
        centers = []
        bottoms = []
        tops = []
        for name, first_pin, bits in by_stage[stage]:
            for bit in range(bits):
                key = "%s[%d]" % (name, bit)
                pin = first_pin + bit
                if key not in flops:
                    failures.append("%s: not in the layout" % key)
                    continue
                component = flops[key]
                if layout.components[component]["x"] is None:
                    failures.append("%s: not placed" % key)
                    continue
                x0, y0, x1, y1 = layout.component_box(component, sizes)
                center = (x0 + x1) / 2
                checked += 1
                if abs(center - pin_x[pin]) > pitch / 2:
                    failures.append("%s: centre at x %.3f, column of %s[%d] is %.3f +- %.3f"
                                    % (key, center, bus, pin, pin_x[pin], pitch / 2))
                centers.append((pin, center, key))
                bottoms.append(y0)
                tops.append(y1)
        centers.sort()
        for (pin_a, center_a, key_a), (pin_b, center_b, key_b) in zip(centers, centers[1:]):
            if center_b <= center_a:
                failures.append("%s and %s out of bit order (x %.3f, %.3f)" % (key_a, key_b, center_a, center_b))
        if bottoms and previous_top is not None and min(bottoms) < previous_top:
            failures.append("%s stage %d starts at y %.3f, below the stage before it (top %.3f)"
                            % (bus, stage, min(bottoms), previous_top))
        if tops:
            previous_top = max(tops)
            print("%s stage %d: %d registers, y %.2f to %.2f um" % (bus, stage, len(centers), min(bottoms), max(tops)))

for failure in failures[:40]:
    print("  " + failure)
if len(failures) > 40:
    print("  and %d more" % (len(failures) - 40))
if failures or checked == 0:
    print("slices FAIL: %d faults, %d registers checked" % (len(failures), checked))
    sys.exit(1)
print("slices PASS: %d registers in their columns and in bit order" % checked)
