import glob
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeregfile|fakeram7)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


WIDTH = 1024
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'^\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    expression = found.group(1)
                    expression = re.sub(r"!", "~", expression).replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = expression
    return functions


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.outputs = set()
        self.inputs = set()
        current = None
        with open(path) as text:
            for line in text:
                if current is None:
                    declared = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", line)
                    if declared:
                        names = [declared.group(5)]
                        if declared.group(2):
                            high, low = int(declared.group(3)), int(declared.group(4))
                            names = [f"{declared.group(5)}[{bit}]" for bit in range(low, high + 1)]
                        (self.inputs if declared.group(1) == "input" else self.outputs).update(names)
                        continue
                    found = INSTANCE.match(line)
                    if found and found.group(1) not in ("module",):
                        current = (found.group(1), found.group(2).lstrip("\\"), {})
                    continue
                if line.strip() == ");":
                    master, name, pins = current
                    self.cells[name] = (master, pins)
                    for pin, net in pins.items():
                        if is_output(pin):
                            self.driver[net] = (name, pin)
                        else:
                            self.loads.setdefault(net, []).append((name, pin))
                    current = None
                    continue
                pin = PIN.match(line)
                if pin:
                    net = pin.group(2).strip().replace("\\", "").replace(" ", "")
                    if net.startswith("{"):
                        bits = net.strip("{}").split(",")
                        for index, bit in enumerate(bits):
                            current[2][f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                    else:
                        current[2][pin.group(1)] = net
        self.memo = {}

    def register_name(self, cell):
        return cell.split("$")[0]

    def is_stop(self, cell):
        return SEQUENTIAL.match(self.cells[cell][0]) is not None

    def leaf(self, net):
        if net in self.inputs:
            return ("port", net)
        if re.match(r"^\d+'[bh]\d+$", net):
            return ("constant", net)
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        if self.is_stop(cell):
            return ("register", self.register_name(cell), pin)
        return None

    def value(self, net, functions, leaves):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                result = MASK if net.endswith("1") else 0
            else:
                key = "|".join(leaf)
                if key not in leaves:
                    leaves[key] = random.getrandbits(WIDTH)
                result = leaves[key]
        else:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            expression = functions[(master, pin)]
            names = {p: self.value(n, functions, leaves) for p, n in pins.items() if not is_output(p)}
            result = eval(expression, {}, names) & MASK
        self.memo[net] = result
        return result

    def sinks(self):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_stop(name):
                continue
            for pin, net in pins.items():
                if is_output(pin) or pin in ("CLK", "SE", "SI", "rclk", "wclk", "clk"):
                    continue
                found[(self.register_name(name), pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    def cone(self, net, cells):
        if self.leaf(net) is not None or net in cells:
            return
        cell, pin = self.driver[net]
        if cell in cells:
            return
        cells.add(cell)
        for p, n in self.cells[cell][1].items():
            if not is_output(p):
                self.cone(n, cells)


def changed_sinks(old, new, functions):
    random.seed(1)
    leaves = {}
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            changed.append(key)
        elif old.value(old_sinks[key], functions, leaves) != new.value(net, functions, leaves):
            changed.append(key)
    removed = sorted(set(old_sinks) - set(new_sinks))
    return changed, removed


def flop_master(master):
    return re.sub(r"^DFFHQNx\d+", "SDFHx1", master)


def write_edits(new, changed, new_registers, out):
    names = {}
    lines = []

    def net_of(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "register":
                return "{register {%s} %s}" % (new.driver[net][0], leaf[2])
            if leaf[0] == "port":
                return "{port {%s}}" % leaf[1]
            raise SystemExit(f"cone leaf {leaf} has no counterpart in the layout")
        if net not in names:
            cell, pin = new.driver[net]
            master, pins = new.cells[cell]
            # buffers that synthesis put on a shared net are not needed by the few new loads
            if master.startswith("BUF"):
                return net_of(pins["A"])
            inputs = [(p, net_of(n)) for p, n in sorted(pins.items()) if not is_output(p)]
            index = len(names)
            names[net] = "{net eco_net_%d}" % index
            connections = " ".join(f"{p} {n}" for p, n in inputs)
            lines.append(f"eco_cell eco_cell_{index} {master} {{{connections}}} {pin} eco_net_{index}")
        return names[net]

    registers = []
    sinks = []
    for name, pin in changed:
        if name == "port":
            raise SystemExit(f"output port {pin} changed, which the script does not handle")
        cell = next(c for c in new.cells if new.register_name(c) == name)
        master, pins = new.cells[cell]
        if name in new_registers:
            registers.append((cell, master, pins["CLK"]))
        sinks.append((cell, pin, net_of(pins[pin])))

    with open(out, "w") as text:
        text.write("# generated by eco/netlist_cones.py from the synthesized netlists of both releases\n")
        text.write("\n# new registers\n")
        for cell, master, clock in registers:
            text.write(f"eco_register {{{cell}}} {flop_master(master)} {clock}\n")
        text.write("\n# logic of the changed inputs\n")
        for line in lines:
            text.write(line + "\n")
        text.write("\n# changed inputs\n")
        for cell, pin, net in sinks:
            text.write(f"eco_sink {{{cell}}} {pin} {net}\n")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    old = Netlist(sys.argv[1])
    new = Netlist(sys.argv[2])
    functions = liberty_functions(sys.argv[4:])
    changed, removed = changed_sinks(old, new, functions)
    if removed:
        raise SystemExit(f"inputs removed by the change: {removed}")
    old_registers = {old.register_name(c) for c in old.cells if old.is_stop(c)}
    new_registers = {name for name, pin in changed if name not in old_registers}
    for name, pin in changed:
        print("changed", name, pin, "(new)" if name in new_registers else "")
    write_edits(new, changed, new_registers, sys.argv[3])
