import glob
import os
import re

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def register_bit(name):
    match = re.match(r"^(.+?)(?:_reg)?(?:\[(\d+)\]|_(\d+)_)(?:\$.*)?$", plain_name(name))
    if not match:
        return None
    return match.group(1), int(match.group(2) if match.group(2) is not None else match.group(3))


def lef_library(extra=()):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    paths.append(os.path.join(platform, "fakeregfile_128x64.lef"))
    paths.extend(extra)
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    if not sizes:
        raise RuntimeError("no LEF macro sizes found under " + platform)
    return sizes, directions


def lef_sizes(extra=()):
    return lef_library(extra)[0]


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        tokens = text.split()
        index = 0
        section = None
        while index < len(tokens):
            word = tokens[index]
            if section is None:
                if word == "UNITS":
                    self.units = float(tokens[index + 3])
                    index += 4
                    continue
                if word == "DIEAREA":
                    numbers = []
                    index += 1
                    while tokens[index] != ";":
                        if tokens[index] not in "()":
                            numbers.append(int(tokens[index]))
                        index += 1
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = tuple(value / self.units for value in (min(xs), min(ys), max(xs), max(ys)))
                    continue
                if word == "ROW":
                    self.rows.append(self._row(tokens[index:index + 12]))
                    index += 12
                    continue
                if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index - 1] != "END":
                    section = word
                    index += 3
                    continue
                index += 1
                continue
            if word == "END" and tokens[index + 1] == section:
                section = None
                index += 2
                continue
            if word == "-":
                end = index
                while tokens[end] != ";":
                    end += 1
                getattr(self, "_" + section.lower())(tokens[index + 1:end])
                index = end + 1
                continue
            index += 1
        if self.die is None:
            raise RuntimeError(path + " has no DIEAREA")

    def _row(self, words):
        return {
            "site": words[2],
            "x": int(words[3]) / self.units,
            "y": int(words[4]) / self.units,
            "orient": words[5],
            "count": int(words[7]),
            "step": int(words[11]) / self.units,
        }

    def _components(self, words):
        name, master = words[0], words[1]
        status, x, y, orient = None, None, None, None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x = int(words[position + 2]) / self.units
                y = int(words[position + 3]) / self.units
                orient = words[position + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def _pins(self, words):
        pin = {"net": None, "direction": None, "use": None, "layers": [], "shapes": [], "status": None}
        position = 1
        rects = []
        while position < len(words):
            word = words[position]
            if word == "NET":
                pin["net"] = words[position + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[position + 1]
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "LAYER":
                numbers = []
                scan = position + 2
                while len(numbers) < 4:
                    if words[scan] not in "()":
                        numbers.append(int(words[scan]))
                    scan += 1
                pin["layers"].append(words[position + 1])
                rects.append((words[position + 1], numbers))
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                origin = (int(words[position + 2]), int(words[position + 3]))
                pin["status"] = word
                for layer, (x0, y0, x1, y1) in rects:
                    pin["shapes"].append((layer, (origin[0] + x0) / self.units, (origin[1] + y0) / self.units,
                                          (origin[0] + x1) / self.units, (origin[1] + y1) / self.units))
                rects = []
            position += 1
        self.pins[words[0]] = pin

    def _nets(self, words):
        connections = []
        position = 1
        while position < len(words) and words[position] != "+":
            if words[position] == "(":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            else:
                position += 1
        self.nets[words[0]] = connections

    def _specialnets(self, words):
        layers = self.special_layers.setdefault(words[0], set())
        starts = [position for position, word in enumerate(words)
                  if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words)
                  and re.match(r"^M\d+$", words[position + 1])]
        for start, end in zip(starts, starts[1:] + [len(words)]):
            segment = words[start:end]
            # via stacks carry small fill patches on the layers they pass
            if segment.count("(") >= 2 and "DRCFILL" not in segment:
                layers.add(words[start + 1])

    def core(self):
        if not self.rows:
            raise RuntimeError(self.path + " has no rows")
        x0 = min(row["x"] for row in self.rows)
        y0 = min(row["y"] for row in self.rows)
        x1 = max(row["x"] + row["count"] * row["step"] for row in self.rows)
        height = min(row["y"] for row in self.rows if row["y"] > y0) - y0
        y1 = max(row["y"] for row in self.rows) + height
        return x0, y0, x1, y1

    def pin_center(self, name):
        shapes = self.pins[name]["shapes"]
        if not shapes:
            raise RuntimeError("pin %s is not placed" % name)
        _, x0, y0, x1, y1 = shapes[0]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def component_box(self, name, sizes):
        component = self.components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height
