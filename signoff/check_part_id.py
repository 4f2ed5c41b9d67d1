#!/usr/bin/env python3
"""Hold a part's ID settings to the specification's section Identification."""
import argparse
import ast
import json
import re
import sys

# the flow's part, the specification's name for it, and the testbench's name for it
PARTS = {
    "block": ("block", "PART_BLOCK"),
    "compact": ("compact", "PART_COMPACT"),
    "fast": ("speed grade", "PART_SPEED_GRADE"),
    "sp": ("single-port", "PART_SINGLE_PORT"),
}
# the names in the PART field of the specification's table
TABLE_NAMES = {"block": "block", "compact derivative": "compact", "speed grade": "speed grade",
               "single-port derivative": "single-port"}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--part", required=True, choices=sorted(PARTS))
parser.add_argument("--design-file", required=True)
parser.add_argument("--flow-config", required=True, help="the part's flow configuration")
parser.add_argument("--sram", required=True, help="the part's SRAM macro")
parser.add_argument("--signoff-config", required=True, help="the part's sign-off configuration of the ID release")
parser.add_argument("--spec", required=True)
parser.add_argument("--rtl-header", required=True, help="the ID register's header, which gives BASE")
parser.add_argument("--id-rtl", required=True, help="folder of the patched slave, which the design file must name")
parser.add_argument("--bench", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--model-release", help="the release whose words the model's table gives, if not the current one")
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)


def read(path):
    with open(path) as handle:
        return handle.read()


try:
    # the specification: the words that its parts read, and the codes of the PART field
    spec = read(arguments.spec)
    section = re.search(r"\nIdentification\n-+\n(.*?)\n[^\n]+\n-+\n", spec, re.S)
    if not section:
        raise ValueError("%s has no section Identification" % arguments.spec)
    text = " ".join(section.group(1).split())
    sentence = re.search(r"So the parts of release ([0-9.]+) read (.*?)\.", text)
    if not sentence:
        raise ValueError("the section Identification gives no word of each part")

    def part_words(release, listed):
        found = {name: int(value.replace("_", ""), 16)
                 for value, name in re.findall(r"0x([0-9A-Fa-f_]{9}) \(([a-z -]+)\)", listed)}
        if sorted(found) != sorted(name for name, _ in PARTS.values()):
            raise ValueError("the section Identification gives words of release %s for %s"
                             % (release, ", ".join(sorted(found))))
        return found

    words = part_words(sentence.group(1), sentence.group(2))
    model_words = words
    if arguments.model_release and arguments.model_release != sentence.group(1):
        earlier = [listed for release, listed in re.findall(r"The parts of release ([0-9.]+) read (.*?)\.", text)
                   if release == arguments.model_release]
        if len(earlier) != 1:
            raise ValueError("the section Identification gives the words of release %s %d times"
                             % (arguments.model_release, len(earlier)))
        model_words = part_words(arguments.model_release, earlier[0])
    field = re.search(r"3:0 PART (.*?) 7:4 METAL", text)
    if not field:
        raise ValueError("the section Identification's table has no PART field")
    codes = {TABLE_NAMES[name]: int(code)
             for code, name in re.findall(r"(\d+) the (%s)\b" % "|".join(map(re.escape, TABLE_NAMES)), field.group(1))}
    for name, word in sorted(words.items()):
        if codes.get(name) != word & 0xF:
            fault("the specification's table gives %s code %s, its sentence 0x%08X" % (name, codes.get(name), word))

    spec_name, bench_name = PARTS[arguments.part]
    word = words[spec_name]

    # the design file of the part
    design = json.loads(read(arguments.design_file))
    defines = design.get("defines", {})
    for define, want in (("TARAWA_PART_CODE", word & 0xF), ("TARAWA_METAL_REVISION", word >> 4 & 0xF)):
        given = defines.get(define)
        if given is None or not re.fullmatch(r"\d+", str(given)) or int(given) != want:
            fault("%s gives %s=%s, the %s's is %d" % (arguments.design_file, define, given, spec_name, want))
    given_name = design.get("bench", {}).get("defines", {}).get("TARAWA_BENCH_PART")
    if given_name != bench_name:
        fault("%s names the part %s to the testbench, the %s is %s"
              % (arguments.design_file, given_name, spec_name, bench_name))
    if design.get("flow", {}).get("config") != arguments.flow_config:
        fault("%s names the flow configuration %s, the part's is %s"
              % (arguments.design_file, design.get("flow", {}).get("config"), arguments.flow_config))
    if design.get("macros") != [arguments.sram]:
        fault("%s names the macros %s, the part's SRAM is %s" % (arguments.design_file, design.get("macros"), arguments.sram))
    if design.get("spec") != arguments.spec or design.get("model") != arguments.model \
            or design.get("bench", {}).get("files") != [arguments.bench]:
        fault("%s names the specification %s, the model %s and the testbench %s, not those checked here"
              % (arguments.design_file, design.get("spec"), design.get("model"), design.get("bench", {}).get("files")))
    slaves = [path for path in design.get("files", []) if path.endswith("/tarawa_ahb_slave.v")]
    if slaves != ["%s/tarawa_ahb_slave.v" % arguments.id_rtl] or arguments.id_rtl not in design.get("inc", []):
        fault("%s names the slave %s and the includes %s, not the patched copy in %s"
              % (arguments.design_file, slaves, design.get("inc"), arguments.id_rtl))
    config_design = re.findall(r'^design\s*=\s*"([^"]+)"', read(arguments.signoff_config), re.M)
    if config_design != [arguments.design_file]:
        fault("%s names the design file %s, not %s" % (arguments.signoff_config, config_design, arguments.design_file))

    # BASE, which the RTL holds, and the code and metal revision taken from the defines
    header = read(arguments.rtl_header)
    base = re.findall(r"localparam \[3:0\] BASE_REVISION = 4'd(\d+);", header)
    if base != [str(word >> 8 & 0xF)]:
        fault("%s gives BASE_REVISION %s, the specification %d" % (arguments.rtl_header, base, word >> 8 & 0xF))
    for name, define in (("PART_CODE", "TARAWA_PART_CODE"), ("METAL_REVISION", "TARAWA_METAL_REVISION")):
        given = re.findall(r"\b%s\s*=\s*([^;]*);" % name, header)
        if given != ["`%s" % define]:
            fault("%s sets %s to %s, not once to `%s" % (arguments.rtl_header, name, given, define))

    # the testbench's table
    entries = re.findall(r"\b(PART_[A-Z_]+)\s*=\s*([^;,)]*)", read(arguments.bench))
    bench = {}
    for name, value in entries:
        match = re.fullmatch(r"32'h([0-9A-Fa-f_]+)", value.strip())
        if name in bench or not match:
            fault("%s sets %s more than once or not to a 32-bit constant" % (arguments.bench, name))
        elif match:
            bench[name] = match.group(1)
    if sorted(bench) != sorted(name for _, name in PARTS.values()):
        fault("%s names the parts %s" % (arguments.bench, ", ".join(sorted(bench)) or "none"))
    # the model's table
    model = {}
    names = ("PART_CODE", "METAL_REVISION", "BASE_REVISION")
    for node in ast.walk(ast.parse(read(arguments.model))):
        targets = node.targets if isinstance(node, ast.Assign) else \
            [node.target] if isinstance(node, (ast.AugAssign, ast.AnnAssign)) else []
        for target in targets:
            written = target.value if isinstance(target, (ast.Subscript, ast.Attribute)) else target
            if not (isinstance(written, ast.Name) and written.id in names):
                continue
            if written.id in model or target is not written or not isinstance(node, ast.Assign) \
                    or len(node.targets) != 1:
                fault("%s writes %s more than once" % (arguments.model, written.id))
            else:
                model[written.id] = ast.literal_eval(node.value)
    if sorted(model) != ["BASE_REVISION", "METAL_REVISION", "PART_CODE"]:
        raise ValueError("%s gives %s of PART_CODE, METAL_REVISION and BASE_REVISION" % (arguments.model, sorted(model)))
    if sorted(model["PART_CODE"]) != sorted(name for _, name in PARTS.values()):
        fault("%s names the parts %s" % (arguments.model, ", ".join(sorted(model["PART_CODE"]))))
    for spec_part, name in sorted(PARTS.values()):
        want = words[spec_part]
        if name in bench and int(bench[name].replace("_", ""), 16) != want:
            fault("%s gives %s 0x%s, the specification 0x%08X" % (arguments.bench, name, bench[name], want))
        if name in model["PART_CODE"]:
            have = model["PART_CODE"][name] | model["METAL_REVISION"] << 4 | model["BASE_REVISION"] << 8
            if have != model_words[spec_part]:
                fault("%s gives %s 0x%08X, the specification 0x%08X" % (arguments.model, name, have,
                                                                        model_words[spec_part]))
except (OSError, ValueError, KeyError, SyntaxError) as error:
    print("part id FAIL  %s" % error)
    sys.exit(1)

if faults:
    for text in faults:
        print("part id FAIL  %s" % text)
    sys.exit(1)
print("part id PASS  %s: %s reads 0x%08X; %s names %s, %s and %s; the bench's table of %d parts is the "
      "specification's, and the model's that of release %s" % (arguments.part, spec_name, word, arguments.design_file,
                                                               bench_name, arguments.flow_config, arguments.sram,
                                                               len(PARTS), arguments.model_release or sentence.group(1)))
