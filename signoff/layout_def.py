import glob
import os
import re

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


# DEF orientations as maps of a macro's own coordinates, before the shift that puts its box at the
# placed origin
ORIENT_MAPS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SIDES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def placed_box(box, size, origin, orient):
    """A box in a macro's own coordinates, in the layout's, for the macro placed at origin in orient."""
    turn = ORIENT_MAPS[orient]
    corners = [turn(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    outline = [turn(x, y) for x in (0.0, size[0]) for y in (0.0, size[1])]
    dx = origin[0] - min(x for x, _ in outline)
    dy = origin[1] - min(y for _, y in outline)
    return (min(x for x, _ in corners) + dx, min(y for _, y in corners) + dy,
            max(x for x, _ in corners) + dx, max(y for _, y in corners) + dy)


def placed_side(side, orient):
    """The edge of the layout that a macro's own edge faces once placed in orient."""
    normal = ORIENT_MAPS[orient](*SIDES[side])
    return next(name for name, vector in SIDES.items() if vector == normal)


def register_bit(name):
    match = re.match(r"^(.+?)(?:_reg)?(?:\[(\d+)\]|_(\d+)_)(?:\$.*)?$", plain_name(name))
    if not match:
        return None
    return match.group(1), int(match.group(2) if match.group(2) is not None else match.group(3))


def kit_lef_folder():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def macro_lefs(masters):
    """The kit's own LEF of each master that is no standard cell, such as the SRAM that a layout places."""
    paths = []
    for master in sorted(set(masters)):
        path = os.path.join(kit_lef_folder(), master + ".lef")
        if not STANDARD_CELL.search(master) and os.path.exists(path):
            paths.append(path)
    return paths


def read_lef(paths):
    sizes = {}
    directions = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    directions[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and not pin and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1].rstrip(";")
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return sizes, directions, classes


def lef_library(extra=(), masters=()):
    """Sizes and pin directions of the kit's standard cells, of the macros among masters and of extra LEFs."""
    platform = kit_lef_folder()
    paths = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    paths.extend(macro_lefs(masters))
    paths.extend(extra)
    sizes, directions, _ = read_lef(paths)
    if not sizes:
        raise RuntimeError("no LEF macro sizes found under " + platform)
    return sizes, directions


def lef_sizes(extra=(), masters=()):
    return lef_library(extra, masters)[0]


def macro_pins(master):
    """Size, signal pin shapes and supply shapes of a macro, from its LEF in the kit, each shape as
    (layer, x0, y0, x1, y1) in the macro's own coordinates."""
    paths = macro_lefs([master])
    if not paths:
        raise RuntimeError("no LEF of %s in %s" % (master, kit_lef_folder()))
    with open(paths[0]) as handle:
        text = handle.read()
    body = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(master), re.escape(master)), text, re.S | re.M)
    if not body:
        raise RuntimeError("no MACRO %s in %s" % (master, paths[0]))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1), re.M)
    if not size:
        raise RuntimeError("no SIZE of %s in %s" % (master, paths[0]))
    macro = {"size": (float(size.group(1)), float(size.group(2))), "signal": {}, "supply": [], "obstruction": []}

    def shapes(text):
        found = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", text):
            for box in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", rects):
                found.append((layer,) + tuple(float(value) for value in box))
        return found

    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            macro["supply"] += shapes(match.group(2))
        else:
            macro["signal"][match.group(1)] = shapes(match.group(2))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body.group(1), re.S | re.M)
    if obstruction:
        macro["obstruction"] = shapes(obstruction.group(1))
    return macro


def pin_side(macro):
    """The macro's own edge that every signal pin touches, or None."""
    width, height = macro["size"]
    boxes = [shape[1:] for shapes in macro["signal"].values() for shape in shapes]
    if not boxes:
        return None
    touches = {
        "west": all(abs(box[0]) < 1e-6 for box in boxes),
        "east": all(abs(box[2] - width) < 1e-6 for box in boxes),
        "south": all(abs(box[1]) < 1e-6 for box in boxes),
        "north": all(abs(box[3] - height) < 1e-6 for box in boxes),
    }
    sides = [side for side, touched in touches.items() if touched]
    return sides[0] if len(sides) == 1 else None


def block_masters(masters):
    """The masters among these that the kit's LEF gives as CLASS BLOCK, the SRAMs of this design."""
    _, _, classes = read_lef(macro_lefs(masters))
    return {master for master, kind in classes.items() if kind == "BLOCK"}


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

    def masters(self):
        return {component["master"] for component in self.components.values()}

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
