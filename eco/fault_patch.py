import difflib
import sys

# The fault takes the RTL part out of the release patch, so that the patched copy holds the 1.1
# testbench with the 1.0 RTL.
source, out = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
kept = []
skipping = False
for index, line in enumerate(lines):
    if line.startswith("--- a/"):
        skipping = line.startswith("--- a/rtl/")
    if not skipping:
        kept.append(line)
with open(out, "w") as text:
    text.write("deliberate test bug: the release patch without its RTL part, so that the 1.1 testbench runs on the 1.0 RTL\n\n")
    text.writelines(difflib.unified_diff(lines, kept, "a/" + source, "b/" + source, n=3))
