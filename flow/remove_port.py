#!/usr/bin/env python3
"""Print a flat netlist with one output port turned into an inner wire."""
import re
import sys

port, path = sys.argv[1], sys.argv[2]
text = open(path).read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{path}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{path}: no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{path}: no output declaration of {port}")

sys.stdout.write(text)
