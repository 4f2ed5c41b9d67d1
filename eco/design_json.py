import json
import sys

# design.json of the patched copy, with its sources named from the project's root
source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(source))
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]

# the testbench reads its cases from the patched copy, since it runs from the project's root
bench.setdefault("defines", {})["CASE_DIR"] = '"%stests/cases/"' % prefix
json.dump(design, sys.stdout, indent=2)
print()
