#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, liberty_files, read_liberty

parser = argparse.ArgumentParser(description="Check that each SRAM clock pin is gated by the same select that enables its port.")
parser.add_argument("netlist", help="flat gate-level Verilog (synthesized, placed or final)")
parser.add_argument("--scan-enable", default="scan_en")
arguments = parser.parse_args()

# the enable pin of the port that each SRAM clock pin clocks: the register file's read and write
# ports, and the single-port SRAM's one port
ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
BANKS = 4


def fail(message):
    print("sram gates FAIL: " + message)
    sys.exit(1)


try:
    netlist = Netlist(arguments.netlist)
    cells = read_liberty(liberty_files(cells=netlist.cells()))
except (NetlistError, OSError) as error:
    fail(str(error))

# drivers and loads of each net bit, with assigns followed
alias = {}
for left, right in netlist.aliases:
    alias[left] = right


def resolve(bit):
    seen = set()
    while bit in alias and bit not in seen:
        seen.add(bit)
        bit = alias[bit]
    return bit


driver = {}
loads = defaultdict(list)
for name, (cell, pins) in netlist.instances.items():
    if cell not in cells:
        fail("cell %s of %s is in no Liberty file read" % (cell, name))
    directions = cells[cell]["pins"]
    for pin, bits in pins.items():
        for bit in bits:
            bit = resolve(bit)
            if directions.get(pin) == "output":
                driver[bit] = (name, pin)
            else:
                loads[bit].append((name, pin))


def kind(name):
    cell = netlist.instances[name][0]
    if cells[cell]["kind"] == "clock_gate":
        return "clock_gate"
    functions = set(cells[cell]["functions"].values())
    if functions == {"A"}:
        return "buffer"
    if functions in ({"!A"}, {"(!A)"}):
        return "inverter"
    return "other"


def source(bit):
    """The first driver behind buffers and inverters, with the number of inversions on the way."""
    inversions = 0
    bit = resolve(bit)
    for _ in range(1000):
        if bit not in driver:
            return ("port or constant", bit), inversions
        name, pin = driver[bit]
        step = kind(name)
        if step not in ("buffer", "inverter"):
            return (name, pin), inversions
        if step == "inverter":
            inversions += 1
        inputs = [bits[0] for input_pin, bits in netlist.instances[name][1].items()
                  if cells[netlist.instances[name][0]]["pins"].get(input_pin) == "input"]
        if len(inputs) != 1:
            fail("%s has %d inputs" % (name, len(inputs)))
        bit = resolve(inputs[0])
    fail("no end behind %s" % bit)


def fanout(bit):
    """Loads behind buffers, inverters taken as loads."""
    found = []
    pending = [resolve(bit)]
    while pending:
        current = pending.pop()
        for name, pin in loads.get(current, []):
            if kind(name) == "buffer":
                cell, pins = netlist.instances[name]
                for output_pin, bits in pins.items():
                    if cells[cell]["pins"].get(output_pin) == "output":
                        pending.append(resolve(bits[0]))
            else:
                found.append((name, pin))
    return found


def same_signal(first, second, depth=8):
    """Whether two bits carry the same function: the same driver behind buffers and inverters, or
    copies of one gate whose inputs carry the same functions in turn."""
    (first_source, first_inversions), (second_source, second_inversions) = source(first), source(second)
    if first_inversions % 2 != second_inversions % 2:
        return False
    if first_source == second_source:
        return True
    if depth == 0 or "port or constant" in (first_source[0], second_source[0]):
        return False
    (first_cell, first_pins), (second_cell, second_pins) = (netlist.instances[first_source[0]],
                                                             netlist.instances[second_source[0]])
    first_function = cells[first_cell]["functions"].get(first_source[1])
    if first_function is None or first_function != cells[second_cell]["functions"].get(second_source[1]):
        return False
    inputs = [pin for pin in first_pins if cells[first_cell]["pins"].get(pin) == "input"]
    if sorted(inputs) != sorted(pin for pin in second_pins if cells[second_cell]["pins"].get(pin) == "input"):
        return False
    return all(same_signal(first_pins[pin][0], second_pins[pin][0], depth - 1) for pin in inputs)


# the SRAMs are the cells with a memory in their Liberty view
srams = sorted(name for name, (cell, _) in netlist.instances.items() if cells[cell]["memory"])
if len(srams) != BANKS:
    fail("%d SRAM instances (%s), not %d" % (len(srams), ", ".join(sorted({netlist.instances[name][0] for name in srams}))
                                              or "no cell with a memory", BANKS))
scan_enable = resolve(arguments.scan_enable)

clock_pins = 0
misses = 0
for sram in srams:
    cell, pins = netlist.instances[sram]
    ports = sorted(cells[cell]["clocks"])
    if not ports:
        fail("%s has no clock pin in Liberty" % cell)
    for clock_pin in ports:
        if clock_pin not in ENABLES:
            fail("no enable pin is known for the clock pin %s of %s" % (clock_pin, cell))
        enable_pin = ENABLES[clock_pin]
        if clock_pin not in pins or enable_pin not in pins:
            fail("%s has no connection on %s or %s" % (sram, clock_pin, enable_pin))
        clock_pins += 1
        verdict = "PASS"
        (gate, gate_pin), inversions = source(pins[clock_pin][0])
        if gate == "port or constant" or kind(gate) != "clock_gate" or inversions % 2:
            verdict = "FAIL (no clock gate ahead of it)"
            gate = "none"
        else:
            gate_pins = netlist.instances[gate][1]
            behind = fanout(gate_pins[gate_pin][0])
            enable_source, _ = source(gate_pins["ENA"][0])
            test_source, test_inversions = source(gate_pins["SE"][0])
            if behind != [(sram, clock_pin)]:
                verdict = "FAIL (%d loads behind its gate)" % len(behind)
            elif enable_source[0] == "port or constant" or not same_signal(gate_pins["ENA"][0], pins[enable_pin][0]):
                verdict = "FAIL (gate enable is not the %s select)" % enable_pin
            elif test_source != ("port or constant", scan_enable) or test_inversions % 2:
                verdict = "FAIL (gate test enable is not %s)" % arguments.scan_enable
        if verdict != "PASS":
            misses += 1
        print("%-32s %-5s gate %-40s %s" % (sram, clock_pin, gate, verdict))

if misses:
    fail("%d of %d SRAM clock pins are not gated by their own select" % (misses, clock_pins))
print("sram gates PASS: %d SRAM clock pins, each behind its own gate, enabled by the port's select, opened by %s"
      % (clock_pins, arguments.scan_enable))
