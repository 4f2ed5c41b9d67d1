#!/usr/bin/env python3
"""Print the cells that synthesis of a metal-only change must not use: every cell of the given
Liberty files but the kinds of combinational spare gate that the layout holds."""
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "signoff"))
from layout_def import Layout

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("layout", help="DEF of the layout that the change starts from")
parser.add_argument("libraries", nargs="+", help="Liberty files that synthesis reads")
arguments = parser.parse_args()

layout = Layout(arguments.layout)
kinds = set()
for name, component in layout.components.items():
    if re.match(r"^spare_\d+_", name) and not component["master"].startswith(("SDF", "ICG", "TIE")):
        kinds.add(component["master"])
if not kinds:
    sys.exit("no spare gates in %s" % arguments.layout)

cells = set()
for path in arguments.libraries:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cells.add(match.group(1))
missing = kinds - cells
if missing:
    sys.exit("the libraries lack the spare kinds %s" % ", ".join(sorted(missing)))
print("\n".join(sorted(cells - kinds)))
print("spare kinds: %s" % " ".join(sorted(kinds)), file=sys.stderr)
