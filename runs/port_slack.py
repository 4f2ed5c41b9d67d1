#!/usr/bin/env python3
"""Setup slack at SS and hold slack at FF, in mode func, at the named output ports and over a port
bus, from two sign-off runs of one part, such as a release and its metal-only change."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("before", help="sign-off output folder of the first run")
parser.add_argument("after", help="sign-off output folder of the second run")
parser.add_argument("ports", nargs="+", help="output ports, such as hrdata[0]")
parser.add_argument("--bus", default="hrdata", help="the bus whose worst slack is given too")
arguments = parser.parse_args()


def slacks(run, corner, kind):
    path = os.path.join(run, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        sys.exit("no timing table %s" % path)
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) > 5 and fields[2] == kind:
                found[fields[5]] = float(fields[4]) * 1000
    if not found:
        sys.exit("no %s slack in %s" % (kind, path))
    return found


print("%-12s %-6s %10s %10s" % ("port", "check", "before ps", "after ps"))
for corner, kind, label in (("SS", "output setup", "setup"), ("FF", "output hold", "hold")):
    before, after = slacks(arguments.before, corner, kind), slacks(arguments.after, corner, kind)
    for port in arguments.ports:
        if port not in before or port not in after:
            sys.exit("no %s slack at %s" % (label, port))
        print("%-12s %-6s %10.1f %10.1f" % (port, label, before[port], after[port]))
    bus = re.compile(r"^%s\[\d+\]$" % re.escape(arguments.bus))
    worst_before = min(value for name, value in before.items() if bus.match(name))
    worst_after = min(value for name, value in after.items() if bus.match(name))
    print("%-12s %-6s %10.1f %10.1f" % (arguments.bus + " worst", label, worst_before, worst_after))
