#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Hold the read-back of the hand-off SDCs to the sign-off run's slack.")
parser.add_argument("logs", nargs="*", help="read-back logs, one a mode and corner")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--record", required=True, help="runs/signoff.csv")
parser.add_argument("--design", default="tarawa_pnc")
parser.add_argument("--record-name", help="the configuration's name in the record, by default the design's")
parser.add_argument("--def", dest="layout_def", required=True, help="final DEF that the views were made from")
parser.add_argument("--sdc", action="append", default=[], help="a mode's own constraints, named DESIGN_MODE.sdc")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--tolerance", type=float, default=0.02, help="share of the clock period")
arguments = parser.parse_args()

NUMBER = r"(-?\d+\.\d+)"
READBACK = re.compile(r"^readback (\S+) (\S+) period_ns %s setup_slack_ns %s hold_slack_ns %s unconstrained (\d+)$"
                      % (NUMBER, NUMBER, NUMBER))

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-24s %s  %s" % (name, "PASS" if passed else "FAIL", detail))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


modes = []
for path in arguments.sdc:
    match = re.match(re.escape(arguments.design) + r"_(\w+)\.sdc$", os.path.basename(path))
    if not match:
        report("modes", False, "%s is not named %s_MODE.sdc" % (path, arguments.design))
        continue
    modes.append((match.group(1), path))
if not modes:
    report("modes", False, "no mode's constraints given")

# sign-off run, and that it judged this layout and these constraints
figures = {}
try:
    with open(arguments.report) as handle:
        run = json.load(handle)
    figures = run["figures"]
    inputs = run["inputs"]
    report("sign-off run", isinstance(figures, dict), "%s, verdict %s" % (arguments.report, run["verdict"]))
    for path in [arguments.layout_def] + [path for mode, path in modes]:
        # the ECO's run reads the start layout too, which has the same file name
        recorded = [digest for name, digest in inputs.items() if os.path.realpath(name) == os.path.realpath(path)]
        same = len(recorded) == 1 and recorded[0] == sha256(path)
        report("sign-off input", same, "%s %s" % (path, "is the file that sign-off read" if same
                                                   else "differs from the file that sign-off read" if recorded
                                                   else "is not among the run's inputs"))
except (OSError, ValueError, KeyError, TypeError) as error:
    report("sign-off run", False, "%s: %s" % (arguments.report, error))

# read-back figures
readback = {}
for path in arguments.logs:
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report("read-back", False, str(error))
        continue
    messages = [line for line in lines if line.startswith(("Warning", "Error"))]
    found = [READBACK.match(line) for line in lines if line.startswith("readback ")]
    if messages or len(found) != 1 or not found[0]:
        report("read-back", False, "%s: %s" % (path, messages[0] if messages else "%d readback lines, %d parsed"
                                                 % (len(found), len([match for match in found if match]))))
        continue
    mode, corner, period, setup, hold, unconstrained = found[0].groups()
    readback[(mode, corner)] = {"period": float(period), "setup": float(setup), "hold": float(hold),
                                "unconstrained": int(unconstrained)}

# each mode and corner against the run's figures, within a share of that mode's clock period
for mode, path in modes:
    for corner in arguments.corners:
        name = "%s %s" % (mode, corner)
        if (mode, corner) not in readback:
            report(name, False, "no read-back figures")
            continue
        read = readback[(mode, corner)]
        report(name + " endpoints", read["unconstrained"] == 0, "%d unconstrained" % read["unconstrained"])
        tolerance = arguments.tolerance * read["period"]
        for kind in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (kind, mode, corner)
            if not isinstance(figures.get(key), (int, float)):
                report("%s %s" % (name, kind), False, "the run has no figure %s" % key)
                continue
            difference = read[kind] - figures[key]
            report("%s %s" % (name, kind), abs(difference) <= tolerance,
                   "%.1f ps read back, %.1f ps signed off, %+.1f ps (tolerance %.1f ps)"
                   % (read[kind] * 1e3, figures[key] * 1e3, difference * 1e3, tolerance * 1e3))

# headline slack against the recorded run, within a share of the recorded period
record = {}
try:
    with open(arguments.record) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == (arguments.record_name or arguments.design):
                record[row["figure"]] = float(row["value"])
except (OSError, KeyError, ValueError) as error:
    report("record", False, "%s: %s" % (arguments.record, error))
expected = [(mode, corner) for mode, path in modes for corner in arguments.corners]
if record and expected and all(key in readback for key in expected):
    for kind in ("setup", "hold"):
        key = "%s_slack_ns" % kind
        if key not in record or "period_ns" not in record:
            report("record " + kind, False, "%s has no %s or period_ns for %s" % (arguments.record, key, arguments.design))
            continue
        worst = min(readback[case][kind] for case in expected)
        difference = worst - record[key]
        tolerance = arguments.tolerance * record["period_ns"]
        report("record " + kind, abs(difference) <= tolerance,
               "worst %.1f ps read back, %.1f ps recorded, %+.1f ps (tolerance %.1f ps)"
               % (worst * 1e3, record[key] * 1e3, difference * 1e3, tolerance * 1e3))
elif record:
    report("record", False, "not every mode and corner was read back")

if not results or not all(results):
    print("views timing FAIL")
    sys.exit(1)
print("views timing PASS")
