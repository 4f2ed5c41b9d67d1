#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, liberty_files, read_liberty

parser = argparse.ArgumentParser(description="Check that each SRAM clock pin is gated by the same select that enables its port.")
parser.add_argument("netlist", help="flat gate-level Verilog (synthesized, placed or final)")
parser.add_argument("--macro", default="fakeregfile_128x64")
parser.add_argument("--scan-enable", default="scan_en")
arguments = parser.parse_args()

PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))


def fail(message):
    print("sram gates FAIL: " + message)
    sys.exit(1)


try:
    netlist = Netlist(arguments.netlist)
    cells = read_liberty(liberty_files())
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


srams = sorted(name for name, (cell, _) in netlist.instances.items() if cell == arguments.macro)
if len(srams) != 4:
    fail("%d instances of %s, not 4" % (len(srams), arguments.macro))
scan_enable = resolve(arguments.scan_enable)

misses = 0
for sram in srams:
    pins = netlist.instances[sram][1]
    for clock_pin, enable_pin in PORTS:
        verdict = "PASS"
        (gate, gate_pin), inversions = source(pins[clock_pin][0])
        if gate == "port or constant" or kind(gate) != "clock_gate" or inversions % 2:
            verdict = "FAIL (no clock gate ahead of it)"
            gate = "none"
        else:
            gate_pins = netlist.instances[gate][1]
            behind = fanout(gate_pins[gate_pin][0])
            enable_source, enable_inversions = source(gate_pins["ENA"][0])
            port_source, port_inversions = source(pins[enable_pin][0])
            test_source, test_inversions = source(gate_pins["SE"][0])
            if behind != [(sram, clock_pin)]:
                verdict = "FAIL (%d loads behind its gate)" % len(behind)
            elif (enable_source != port_source or enable_inversions % 2 != port_inversions % 2
                  or enable_source[0] == "port or constant"):
                verdict = "FAIL (gate enable is not the %s select)" % enable_pin
            elif test_source != ("port or constant", scan_enable) or test_inversions % 2:
                verdict = "FAIL (gate test enable is not %s)" % arguments.scan_enable
        if verdict != "PASS":
            misses += 1
        print("%-32s %-5s gate %-40s %s" % (sram, clock_pin, gate, verdict))

if misses:
    fail("%d of 8 SRAM clock pins are not gated by their own select" % misses)
print("sram gates PASS: 8 SRAM clock pins, each behind its own gate, enabled by the port's select, opened by %s"
      % arguments.scan_enable)
