#!/usr/bin/env python3
"""Tables of the specification's section Speed grade from the report of runs/grade_paths.tcl.

Counts the setup endpoints of each unit that miss, and those within 20 ps of zero, with their
worst and total negative slack, and gives the structure of each unit's worst path: logic depth,
clock-to-output, cell and wire delay, the largest fanout on it and the share of SLVT cells.
Times are in ps.
"""
import re
import sys

NEAR_PS = 20.0
PIN = re.compile(r"^\s*(?:(\d+)\s+-?\d+\.\d+\s+)?-?\d+\.\d+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)$")


def fail(message):
    print("grade paths FAIL: " + message)
    sys.exit(1)


def unit(instance):
    name = instance.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") else "top"


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        found = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if not found or not slack or not group:
            fail("a path without endpoint, group or slack after " + start)
        arrival = block.split("data arrival time")[0]
        pins = [match.groups() for match in (PIN.match(line) for line in arrival.splitlines()) if match]
        if not pins:
            fail("no pins on the path from " + start)
        cells = [(int(fanout or 0), float(delay), instance, pin, cell)
                 for fanout, delay, _, instance, pin, cell in pins]
        outputs = [entry for entry in cells if entry[0] or entry[3] in ("Y", "QN", "Q", "CON", "SN", "GCLK")]
        inputs = [entry for entry in cells if entry not in outputs]
        launch = outputs[0] if outputs and outputs[0][2] == start.split("/")[0] else None
        logic = [entry for entry in outputs if entry is not launch]
        paths.append({
            "start": start, "end": found.group(1), "group": group.group(1), "slack": float(slack.group(1)),
            "depth": len(logic), "clock_to_output": launch[1] if launch else 0.0,
            "cell": sum(entry[1] for entry in logic), "wire": sum(entry[1] for entry in inputs),
            "fanout": max([entry[0] for entry in logic] or [0]),
            "slvt": sum(1 for entry in logic if entry[4].endswith("_SL")),
        })
    return paths


def endpoints(path, named=False):
    slacks, group = [], None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^max_delay/setup group (\S+)", line)
            if found:
                group = found.group(1)
                continue
            found = re.match(r"^(\S+) \(\S+\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
            if found and group == "clk":
                slacks.append((found.group(1), float(found.group(2))) if named else float(found.group(2)))
    if not slacks:
        fail("no clk endpoints in " + path)
    return slacks


def shares(path, needed, shift):
    slacks = endpoints(path)
    print("clk setup endpoints: %d; share with at least the slack that a spare at D needs" % len(slacks))
    print("needed ps  at the grade's period  at %+.0f ps" % shift)
    for value in needed:
        print("%9.1f  %20.1f%%  %9.1f%%" % (value, 100.0 * sum(1 for slack in slacks if slack >= value) / len(slacks),
                                           100.0 * sum(1 for slack in slacks if slack + shift >= value) / len(slacks)))


def units(path):
    worst, near = {}, {}
    for name, slack in endpoints(path, named=True):
        key = unit(name)
        worst[key] = min(worst.get(key, slack), slack)
        near[key] = near.get(key, 0) + (slack < NEAR_PS)
    print("unit                 worst ps  within 20 ps")
    for key in sorted(worst, key=worst.get):
        print("%-20s %8.1f  %4d" % (key, worst[key], near[key]))


def thresholds(path):
    buckets = [("missing", None, 0.0), ("0 to 20 ps", 0.0, 20.0), ("20 to 40 ps", 20.0, 40.0), ("40 ps or more", 40.0, None)]
    counts, unconstrained, total = {name: 0 for name, _, _ in buckets}, 0, 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[2] not in ("L", "SL"):
                fail("unparsed line in %s: %s" % (path, line.strip()))
            if words[2] != "SL":
                continue
            total += 1
            if words[3] == "none":
                unconstrained += 1
                continue
            slack = float(words[3])
            for name, low, high in buckets:
                if (low is None or slack >= low) and (high is None or slack < high):
                    counts[name] += 1
    if not total:
        fail("no SLVT cells in " + path)
    print("SLVT cells: %d, by the worst setup slack through them" % total)
    for name, _, _ in buckets:
        print("%-14s %6d" % (name, counts[name]))
    print("%-14s %6d" % ("no path", unconstrained))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--units":
        units(sys.argv[2])
        return
    if len(sys.argv) == 3 and sys.argv[1] == "--vt":
        thresholds(sys.argv[2])
        return
    if len(sys.argv) == 5 and sys.argv[1] == "--spares":
        shares(sys.argv[2], [float(value) for value in sys.argv[3].split(",")], float(sys.argv[4]))
        return
    if len(sys.argv) != 2:
        fail("usage: grade_paths.py REPORT, grade_paths.py --units REPORT.ends, grade_paths.py --vt REPORT.vt, or grade_paths.py --spares REPORT.ends NEEDED_PS,... SHIFT_PS")
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    paths = parse(text)
    internal = [path for path in paths if path["group"] == "clk"]
    if not internal:
        fail("no clk paths in " + sys.argv[1])
    worst = {}
    for path in internal:
        if not path["end"].startswith("u_ring_buffer.u_sram") and path["slack"] < NEAR_PS:
            worst.setdefault(unit(path["end"]), []).append(path)

    print("unit                 miss  WNS     TNS      within 20 ps")
    for name, group in sorted(worst.items(), key=lambda item: min(path["slack"] for path in item[1])):
        missed = [path["slack"] for path in group if path["slack"] < 0]
        print("%-20s %4d  %6.1f  %7.1f  %4d" % (name, len(missed), min(path["slack"] for path in group),
                                              sum(missed), len(group)))
    print()
    print("unit                 slack  depth  clk-q  cells  wires  fanout  SLVT  start -> end")
    for name, group in sorted(worst.items(), key=lambda item: min(path["slack"] for path in item[1])):
        path = min(group, key=lambda path: path["slack"])
        print("%-20s %6.1f  %4d  %5.1f  %5.1f  %5.1f  %4d  %3d/%-3d %s -> %s" % (
            name, path["slack"], path["depth"], path["clock_to_output"], path["cell"], path["wire"],
            path["fanout"], path["slvt"], path["depth"], path["start"], path["end"]))
    print()
    for path in paths:
        if "u_ring_buffer.u_sram" in path["start"] + path["end"] and path not in sum(worst.values(), []):
            print("SRAM path %s -> %s: slack %.1f, depth %d, cells %.1f, wires %.1f" % (
                path["start"], path["end"], path["slack"], path["depth"], path["cell"], path["wire"]))


main()
