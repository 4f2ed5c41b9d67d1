"""Power of a sign-off run broken down by kind of cell and by unit.

Reads the sign-off command's power/instances.tsv and report.json of a run, and the final
netlist of the layout that the run judged. Prints reStructuredText tables for a run record.

Synthesis flattens the design, so most logic cells have no hierarchical name. Each such cell is
given to the units of the named cells (registers, clock gates, SRAMs) that its output reaches
through other unnamed cells; a cell that reaches more than one unit is counted as shared. Clock
buffers, whose names the tree builder makes, are counted apart as the clock tree.

    python3 runs/power_breakdown.py RUN_DIR FINAL_NETLIST [--macro-mw CELL=MW ...]
"""
import argparse
import collections
import csv
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff"))
from netlist import Netlist, liberty_files, read_liberty  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("run", help="the sign-off run's folder, holding report.json and power/instances.tsv")
parser.add_argument("netlist", help="the final netlist of the layout that the run judged")
parser.add_argument("--macro-mw", action="append", default=[],
                    help="the specification's allowance for each instance of a macro, CELL=MW")
arguments = parser.parse_args()

report = json.load(open(os.path.join(arguments.run, "report.json")))
figures = report["figures"]
rows = list(csv.DictReader(open(os.path.join(arguments.run, "power", "instances.tsv")), delimiter="\t"))
if not rows:
    sys.exit("power breakdown FAIL: no instances in power/instances.tsv")
allowance = {}
for entry in arguments.macro_mw:
    cell, value = entry.split("=")
    allowance[cell] = float(value)

netlist = Netlist(arguments.netlist)
cells = read_liberty(liberty_files(cells=netlist.cells()))
missing = sorted(netlist.cells() - set(cells))
if missing:
    sys.exit("power breakdown FAIL: no Liberty view of %s" % ", ".join(missing))

# loads of each net
loads = collections.defaultdict(list)
outputs = {}
for name, (cell, pins) in netlist.instances.items():
    for pin, bits in pins.items():
        for bit in bits:
            if cells[cell]["pins"].get(pin) == "output":
                outputs.setdefault(name, []).append(bit)
            else:
                loads[bit].append(name)
for left, right in netlist.aliases:
    loads[right] += loads.get(left, [])


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def kind_of(name, cell):
    if cells.get(cell, {}).get("memory"):
        return "SRAM"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "flip-flops and latches"
    if name.startswith("clkbuf_") or name.startswith("eco_clkbuf"):
        return "clock buffers"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    return "combinational"


reached_cache = {}


def units_reached(name):
    """The units of the named cells that this cell's outputs reach through unnamed cells."""
    if name in reached_cache:
        return reached_cache[name]
    units = set()
    seen = {name}
    stack = [name]
    while stack:
        current = stack.pop()
        for bit in outputs.get(current, []):
            for load in loads.get(bit, []):
                if load in seen:
                    continue
                seen.add(load)
                unit = unit_of(load)
                if unit is not None:
                    units.add(unit)
                else:
                    stack.append(load)
    reached_cache[name] = units
    return units


by_kind = collections.Counter()
by_unit = collections.Counter()
count_unit = collections.Counter()
unannotated = 0
for row in rows:
    name, cell = row["instance"], row["cell"]
    total = float(row["total_w"]) * 1e3
    kind = kind_of(name, cell)
    by_kind[kind] += total
    if kind == "fill and taps":
        continue
    if kind == "clock buffers":
        unit = "clock tree"
    else:
        unit = unit_of(name)
        if unit is None:
            if name not in netlist.instances:
                unannotated += 1
                unit = "(not in the netlist)"
            else:
                reached = units_reached(name)
                unit = next(iter(reached)) if len(reached) == 1 else (
                    "shared by several units" if reached else "(drives no named cell)")
    by_unit[unit] += total
    count_unit[unit] += 1

macro_allowance = 0.0
macro_count = collections.Counter(row["cell"] for row in rows if row["cell"] in allowance)
for cell, count in macro_count.items():
    macro_allowance += count * allowance[cell]
instances_total = sum(by_kind.values())
total = figures["power_mw"]
if abs(instances_total + macro_allowance - total) > 0.01 * total:
    sys.exit("power breakdown FAIL: instances %.3f mW and allowance %.3f mW do not add up to power_mw %.3f"
             % (instances_total, macro_allowance, total))


def table(title, entries, note_total=True):
    print(title)
    print()
    width = max(len(entry[0]) for entry in entries)
    print("=" * width + "  " + "=" * 9 + "  " + "=" * 6)
    print("%-*s  %9s  %6s" % (width, "part", "mW", "share"))
    print("=" * width + "  " + "=" * 9 + "  " + "=" * 6)
    for label, value in entries:
        print("%-*s  %9.3f  %5.1f%%" % (width, label, value, 100.0 * value / total))
    print("=" * width + "  " + "=" * 9 + "  " + "=" * 6)
    print()


print("run %s: power_mw %.3f (internal %.3f, switching %.3f, leakage %.3f)" % (
    report.get("name"), total, figures["internal_power_mw"], figures["switching_power_mw"],
    figures["leakage_power_mw"]))
print()
entries = [(kind, value) for kind, value in by_kind.most_common() if kind != "fill and taps"]
if macro_allowance:
    entries.insert(1, ("SRAM allowance of the specification", macro_allowance))
table("By kind", entries)
entries = [("%s (%d cells)" % (unit, count_unit[unit]), value) for unit, value in by_unit.most_common()]
if macro_allowance:
    entries.append(("SRAM allowance of the specification", macro_allowance))
table("By unit (SRAMs under u_ring_buffer)", entries)
if unannotated:
    print("%d instances of the power table are not in the netlist" % unannotated)
