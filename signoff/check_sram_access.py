#!/usr/bin/env python3
"""Hold the signal wiring at the SRAM pin edges of a routed layout to the M4 spacing rule
against the SRAMs' own M4 supply rects and obstructions (specification, sections Floorplan,
Compact outline and Single-port SRAMs). The SRAM's signal pins lie at its pin edge and its M4
supply rects begin 0.048 um inside it, so a via that lands on a pin more than 0.001 um inside the
edge brings its M4 pad too close to them. The M5 obstruction that the floorplan puts inside each
pin edge keeps the router off the M5 tracks that would do so; this check measures the result on
every M4 via pad and M4 wire of the signal nets near each SRAM. Wires are taken at the layer's
default width, and only the M4 spacing rule is measured."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import block_masters, macro_pins, pin_side, placed_box, placed_side

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
# shapes farther than this from a pin edge, inside or out, are not near the supply rects
BAND = 0.3
BANKS = 4

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("layout", help="routed DEF")
parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
arguments = parser.parse_args()


def fail(message):
    print("sram access FAIL: " + message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


RECT = r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)"

# the kit: M4 width and spacing, and the M4 shape of each via
tech = read(arguments.tech_lef)
layer = re.search(r"^LAYER M4\s*$(.*?)^END M4", tech, re.S | re.M)
if not layer:
    fail("no layer M4 in " + arguments.tech_lef)
m4_width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", layer.group(1), re.M).group(1))
m4_spacing = float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", layer.group(1), re.M).group(1))
via_m4 = {}
for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", tech, re.S | re.M):
    shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*" + RECT, match.group(2))
    for name, *box in shapes:
        if name == "M4":
            via_m4[match.group(1)] = tuple(float(value) for value in box)

# the layout
text = read(arguments.layout)
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
if not units:
    fail("no UNITS in " + arguments.layout)
dbu = float(units.group(1))
for match in re.finditer(r"^\s*-\s+(\S+)\s+(.*?);\s*$", text[text.find("\nVIAS "):text.find("\nEND VIAS")], re.M):
    rect = re.search(r"\+\s*RECT\s+M4\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
    if rect:
        via_m4[match.group(1)] = tuple(int(value) / dbu for value in rect.groups())

# the SRAMs: the placed macros that the kit's LEF gives as CLASS BLOCK
components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
placements = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        components, re.M)
masters = block_masters({master for _, master, *_ in placements})
macros = {}
for master in sorted(masters):
    try:
        macro = macro_pins(master)
    except RuntimeError as error:
        fail(str(error))
    side = pin_side(macro)
    if side is None:
        fail("the signal pins of %s are not all on one edge" % master)
    m4 = {kind: [shape[1:] for shape in macro[kind] if shape[0] == "M4"] for kind in ("supply", "obstruction")}
    if not m4["supply"] or not any(shape[0] == "M4" for shapes in macro["signal"].values() for shape in shapes):
        fail("no M4 supply rects or signal pins in %s" % master)
    # Some abstracts draw the M4 obstruction over the whole macro, pins included. An obstruction is
    # taken to begin no nearer the pin edge than the supply rects, the nearest metal drawn apart from
    # the pins, so that the rule stays the spacing to the supply rects there.
    width, height = macro["size"]
    inset = {"west": lambda box: box[0], "east": lambda box: width - box[2],
             "south": lambda box: box[1], "north": lambda box: height - box[3]}[side]
    depth = min(inset(box) for box in m4["supply"])
    trimmed = []
    for x0, y0, x1, y1 in m4["obstruction"]:
        if side == "west":
            x0 = max(x0, depth)
        elif side == "east":
            x1 = min(x1, width - depth)
        elif side == "south":
            y0 = max(y0, depth)
        else:
            y1 = min(y1, height - depth)
        if x0 < x1 and y0 < y1:
            trimmed.append((x0, y0, x1, y1))
    macros[master] = {"size": macro["size"], "side": side, "keep": m4["supply"] + trimmed}

srams = []
for name, master, x, y, orient in placements:
    if master not in macros:
        continue
    macro = macros[master]
    origin = (int(x) / dbu, int(y) / dbu)
    if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
        fail("orientation %s of %s is not handled" % (orient, name))
    box = placed_box((0.0, 0.0) + macro["size"], macro["size"], origin, orient)
    side = placed_side(macro["side"], orient)
    edge = {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[side]
    srams.append({"name": name, "box": box, "edge": edge, "vertical": side in ("west", "east"),
                  "keep": [placed_box(keep, macro["size"], origin, orient) for keep in macro["keep"]]})
if len(srams) != BANKS:
    fail("%d SRAMs placed (%s), not %d" % (len(srams), ", ".join(sorted(masters)) or "no CLASS BLOCK macro", BANKS))

start = text.find("\nNETS ")
end = text.find("\nEND NETS")
if start < 0 or end < 0:
    fail("no NETS section in " + arguments.layout)
nets = text[start:end]

# the M4 shapes of every signal net: via pads and wire segments
shapes = []
routed = 0
for statement in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
    name = statement.split()[0]
    body = statement[statement.find("ROUTED"):] if "ROUTED" in statement else ""
    if not body:
        continue
    routed += 1
    tokens = re.findall(r"\(|\)|[^\s()]+", body)
    layer_name = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer_name = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" and last else int(values[0]) / dbu
            y = last[1] if values[1] == "*" and last else int(values[1]) / dbu
            if layer_name == "M4" and last is not None:
                half = m4_width / 2
                shapes.append((name, "wire", (min(last[0], x) - half, min(last[1], y) - half,
                                              max(last[0], x) + half, max(last[1], y) + half)))
            last = (x, y)
            index = close + 1
            continue
        if token in via_m4 and last is not None:
            x0, y0, x1, y1 = via_m4[token]
            shapes.append((name, token, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
        elif token == "RECT" and last is not None and tokens[index + 1] == "(":
            close = tokens.index(")", index + 1)
            dx0, dy0, dx1, dy1 = (int(value) / dbu for value in tokens[index + 2:close])
            if layer_name == "M4":
                shapes.append((name, "patch", (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index = close + 1
            continue
        index += 1
if routed == 0:
    fail("no routed signal net in " + arguments.layout)


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
    return -1.0 if overlap else (dx * dx + dy * dy) ** 0.5


faults = []
checked = 0
closest = None
for sram in srams:
    x0, y0, x1, y1 = sram["box"]
    if sram["vertical"]:
        near = [shape for shape in shapes
                if abs((shape[2][0] + shape[2][2]) / 2 - sram["edge"]) < BAND and shape[2][3] > y0 and shape[2][1] < y1]
    else:
        near = [shape for shape in shapes
                if abs((shape[2][1] + shape[2][3]) / 2 - sram["edge"]) < BAND and shape[2][2] > x0 and shape[2][0] < x1]
    for net, kind, box in near:
        checked += 1
        for keep in sram["keep"]:
            distance = gap(box, keep)
            if closest is None or distance < closest[0]:
                closest = (distance, net, kind, sram["name"])
            if distance < m4_spacing - 1e-6:
                faults.append("%s %s of net %s at (%.3f, %.3f) is %s the M4 supply or obstruction of %s"
                              % (kind, "pad" if kind not in ("wire", "patch") else "", net, (box[0] + box[2]) / 2,
                                 (box[1] + box[3]) / 2,
                                 "on" if distance < 0 else "%.3f um from" % distance, sram["name"]))
                break
    print("%s: pin edge at %s %.3f, %d signal M4 shapes within %.1f um of it"
          % (sram["name"], "x" if sram["vertical"] else "y", sram["edge"], len(near), BAND))
if checked == 0:
    fail("no signal wiring at any SRAM pin edge; the layout is not routed")
for fault in faults[:20]:
    print("  " + fault)
if len(faults) > 20:
    print("  and %d more" % (len(faults) - 20))
if faults:
    print("sram access FAIL: %d of %d M4 shapes at the pin edges closer than the M4 spacing of %.3f um"
          % (len(faults), checked, m4_spacing))
    sys.exit(1)
print("sram access PASS: %d M4 shapes at the pin edges, the nearest %.3f um from an SRAM's M4 supply or "
      "obstruction (%s of %s), spacing %.3f um" % (checked, closest[0], closest[2], closest[1], m4_spacing))
