#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed standard cells of a DEF, with and "
                                             "without the spare cells (specification, section Power).")
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent, of either count")
arguments = parser.parse_args()

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
STATUS = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)")


def fail(message):
    print("vt FAIL: " + message)
    sys.exit(1)


try:
    handle = open(arguments.def_file)
except OSError as error:
    fail(str(error))

declared = None
components = []
with handle:
    section = False
    current = None
    for number, line in enumerate(handle, 1):
        if not section:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line)
        if match:
            current = [match.group(1), match.group(2), None]
            components.append(current)
        elif current is None:
            fail("%s:%d: unparsed line in COMPONENTS" % (arguments.def_file, number))
        status = STATUS.search(line)
        if status and current is not None:
            current[2] = status.group(1)
    else:
        fail("no complete COMPONENTS section in %s" % arguments.def_file)

if declared != len(components):
    fail("COMPONENTS declares %s, %d read" % (declared, len(components)))

# the spare cells (spare_NN_kind_i, each cluster's tie cell included) are counted apart
SPARE = re.compile(r"^spare_\d+_")

excluded = Counter()
unplaced = []
by_vt = Counter()
function_vt = Counter()
for name, master, status in components:
    match = CELL.match(master)
    if not match:
        excluded["macro " + master] += 1
        continue
    kind = next((prefix for prefix in PHYSICAL if match.group(1).startswith(prefix)), None)
    if kind:
        excluded[kind.lower()] += 1
        continue
    if status not in ("PLACED", "FIXED"):
        unplaced.append(name)
        continue
    by_vt[match.group(2)] += 1
    if not SPARE.match(name):
        function_vt[match.group(2)] += 1

total = sum(by_vt.values())
function_total = sum(function_vt.values())
print("%s: %d components" % (arguments.def_file, len(components)))
print("excluded: " + ", ".join("%s %d" % (kind, number) for kind, number in sorted(excluded.items())))
if unplaced:
    fail("%d standard cells not placed, first %s" % (len(unplaced), unplaced[0]))
if total == 0 or function_total == 0:
    fail("no placed standard cells")

print("%-6s %8s %8s %10s %8s" % ("vt", "cells", "share", "no spares", "share"))
for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print("%-6s %8d %7.1f%% %10d %7.1f%%" % (label, by_vt[vt], 100.0 * by_vt[vt] / total,
                                           function_vt[vt], 100.0 * function_vt[vt] / function_total))
print("%-6s %8d %8s %10d" % ("total", total, "", function_total))

shares = (("of all placed standard cells", by_vt, total),
          ("of the function's own cells, without the %d spare cells" % (total - function_total), function_vt,
           function_total))
failed = False
for label, counts, count in shares:
    share = 100.0 * counts["SL"] / count
    verdict = "FAIL" if share > arguments.limit else "ok"
    failed = failed or share > arguments.limit
    print("%-4s SLVT %.1f%% of %d cells, %s, limit %.0f%%" % (verdict, share, count, label, arguments.limit))
if failed:
    print("vt FAIL")
    sys.exit(1)
print("vt PASS: SLVT %.1f%% of all %d placed cells and %.1f%% of the function's %d, limit %.0f%% each"
      % (100.0 * by_vt["SL"] / total, total, 100.0 * function_vt["SL"] / function_total, function_total,
         arguments.limit))
