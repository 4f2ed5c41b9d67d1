import glob
import gzip
import os
import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*\"?([A-Za-z_]+)")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class NetlistError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def register_word(instance):
    name = re.sub(r"\$.*$", "", plain_name(instance))
    name = re.sub(r"(?:\[\d+\]|_\d+_)$", "", name)
    return re.sub(r"_reg$", "", name)


def kit_liberty_folder():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def macro_liberty_files(cells):
    """The kit's own view of each cell named that is no standard cell, such as the SRAM that a
    netlist instantiates. The SRAMs have a typical view only."""
    paths = []
    for cell in sorted(set(cells)):
        path = os.path.join(kit_liberty_folder(), cell + ".lib")
        if not STANDARD_CELL.search(cell) and os.path.exists(path):
            paths.append(path)
    return paths


def liberty_files(corner="SS", cells=()):
    """The kit's standard cells at a corner, and the macros among cells."""
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += glob.glob(os.path.join(kit_liberty_folder(), "asap7sc7p5t_*_%s_%s_nldm_2*.lib*" % (vt, corner)))
    return paths + macro_liberty_files(cells)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            pin_depth = 0
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell" and depth == 1:
                        cell = {"pins": {}, "clocks": set(), "kind": "logic", "functions": {}, "memory": False}
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and depth == 2:
                        pin = name
                        pin_depth = depth
                        cell["pins"].setdefault(pin, "input")
                    elif kind in ("ff", "latch", "memory", "statetable") and cell is not None and depth == 2:
                        if cell["kind"] != "clock_gate":
                            cell["kind"] = "register"
                        if kind == "memory":
                            cell["memory"] = True
                function = LIBERTY_FUNCTION.match(line)
                if function and cell is not None and pin is not None:
                    cell["functions"][pin] = function.group(1).replace(" ", "")
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell["kind"] = "clock_gate"
                    elif key == "direction" and pin is not None and depth == pin_depth + 1:
                        cell["pins"][pin] = value
                    elif key == "clock" and value == "true" and pin is not None:
                        cell["clocks"].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1 and not (group and group.group(1) == "cell"):
                    cell = None
    if not cells:
        raise NetlistError("no Liberty cells read from %d files" % len(paths))
    return cells


class Netlist:
    """Flat gate-level Verilog: ports, instances and their pin nets, bit by bit."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        line = 1
        for match in TOKEN.finditer(text):
            escaped, word, number, other = match.groups()
            value = escaped or word or number or other
            if value:
                self.tokens.append((value, line))
            line += match.group(0).count("\n")
        self.position = 0
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("%s: unexpected end of file" % self.path)
        return self.tokens[self.position][0]

    def take(self, expected=None):
        value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError("%s:%d: expected '%s', found '%s'" % (self.path, line, expected, value))
        self.position += 1
        return value

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail("unparsed statement '%s' outside a module" % self.peek())
            modules += 1
            if modules > 1:
                self.fail("more than one module: only flat netlists are read")
            self.take("module")
            self.top = plain_name(self.take())
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise NetlistError("%s: no module" % self.path)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expand(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if re.match(r"^\d", value):
            if "'" not in value:
                self.fail("unsized constant '%s'" % value)
            width = int(value.split("'")[0])
            return ["const"] * width
        name = plain_name(value)
        if self.peek() == "[":
            bounds = self.range_or_index()
            if isinstance(bounds, int):
                return ["%s[%d]" % (name, bounds)]
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return self.expand(name)

    def range_or_index(self):
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            return first, second
        self.take("]")
        return first

    def statement(self):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            bounds = self.range()
            while True:
                name = plain_name(self.take())
                self.ranges[name] = bounds
                if word != "wire":
                    self.ports[name] = word
                separator = self.take()
                if separator == ";":
                    return
                if separator != ",":
                    self.fail("unparsed declaration near '%s'" % separator)
        if word == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                self.fail("assign of %d bits from %d" % (len(left), len(right)))
            self.aliases += list(zip(left, right))
            return
        if not re.match(r"^[A-Za-z_]", word):
            self.fail("unparsed statement starting '%s'" % word)
        cell = word
        name = plain_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def cells(self):
        return {cell for cell, _ in self.instances.values()}

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind == direction:
                bits += self.expand(name)
        return bits


class Graph:
    """Register-to-register graph: for each register, the registers in the cone of its data pins."""

    def __init__(self, netlist, cells, skip_pins=("SE", "SI")):
        self.registers = []
        self.clock_gates = []
        self.unknown = []
        drivers = {}
        register_data = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if any(bit for bits in pins.values() for bit in bits):
                    raise NetlistError("cell %s of %s is not in the Liberty files" % (cell, name))
                self.unknown.append(name)
                continue
            library = cells[cell]
            inputs = []
            outputs = []
            for pin, bits in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    raise NetlistError("%s has no pin %s in Liberty (instance %s)" % (cell, pin, name))
                if direction == "output":
                    outputs += [bit for bit in bits if bit != "const"]
                elif pin not in library["clocks"]:
                    inputs += [(pin, bit) for bit in bits if bit != "const"]
            if library["kind"] == "register":
                index = len(self.registers)
                self.registers.append(name)
                register_data[index] = [bit for pin, bit in inputs if pin not in skip_pins]
                for bit in outputs:
                    drivers[bit] = ("register", index)
            elif library["kind"] == "clock_gate":
                self.clock_gates.append(name)
            else:
                for bit in outputs:
                    drivers[bit] = ("logic", [bit for pin, bit in inputs])
        for left, right in netlist.aliases:
            drivers[left] = ("logic", [right] if right != "const" else [])

        sources = {}

        def cone(net):
            stack = [net]
            open_nets = set()
            while stack:
                current = stack[-1]
                if current in sources:
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if driver is None:
                    sources[current] = 0
                    stack.pop()
                    continue
                if driver[0] == "register":
                    sources[current] = 1 << driver[1]
                    stack.pop()
                    continue
                waiting = [bit for bit in driver[1] if bit not in sources]
                if waiting:
                    if current in open_nets:
                        raise NetlistError("combinational loop through net %s" % current)
                    open_nets.add(current)
                    stack += waiting
                    continue
                value = 0
                for bit in driver[1]:
                    value |= sources[bit]
                sources[current] = value
                open_nets.discard(current)
                stack.pop()
            return sources[net]

        self.predecessors = []
        for index in range(len(self.registers)):
            value = 0
            for bit in register_data[index]:
                value |= cone(bit)
            self.predecessors.append([bit for bit in range(value.bit_length()) if value >> bit & 1])
        self.successors = [[] for _ in self.registers]
        for index, before in enumerate(self.predecessors):
            for source in before:
                self.successors[source].append(index)
