#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Hold a part's abstract LEF to the released block's, so that a chip "
                                             "can take the part in the block's place without a change.")
parser.add_argument("part", help="the part's abstract LEF")
parser.add_argument("--reference", required=True, help="the released block's abstract LEF")
parser.add_argument("--tech", help="technology LEF, to give a moved shape in routing tracks")
arguments = parser.parse_args()

# what each block may hold, with ANTENNA for every ANTENNA* statement
GRAMMAR = {
    "LIBRARY": ({"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}, {"UNITS", "MACRO"}),
    "UNITS": ({"DATABASE"}, set()),
    "MACRO": ({"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}, {"PIN", "OBS"}),
    "PIN": ({"DIRECTION", "USE", "SHAPE", "ANTENNA"}, {"PORT"}),
    "PORT": ({"LAYER", "RECT", "POLYGON", "VIA", "CLASS"}, set()),
    "OBS": ({"LAYER", "RECT", "POLYGON", "VIA"}, set()),
}
MACRO_STATEMENTS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
SUPPLY = {("USE", "POWER"), ("USE", "GROUND")}
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)$")
SHOWN = 3

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-13s %s  %s" % (name, "PASS" if passed else "FAIL", detail))


def finish():
    passed = bool(results) and all(results)
    print("drop-in PASS" if passed else "drop-in FAIL")
    sys.exit(0 if passed else 1)


class LefError(Exception):
    pass


def parse(tokens, position, kind, name):
    node = {"kind": kind, "name": name, "statements": [], "blocks": []}
    statements, blocks = GRAMMAR[kind]
    closing = {"LIBRARY": ["LIBRARY"], "UNITS": ["UNITS"], "MACRO": [name], "PIN": [name]}.get(kind, [])
    while position < len(tokens):
        word, line = tokens[position]
        keyword = "ANTENNA" if word.startswith("ANTENNA") else word
        if word == "END":
            found = [token for token, _ in tokens[position + 1:position + 1 + len(closing)]]
            if found != closing:
                raise LefError("line %d: END %s where END %s was expected" % (line, " ".join(found), " ".join(closing)))
            return node, position + 1 + len(closing)
        if keyword in blocks:
            named = keyword in ("MACRO", "PIN")
            if named and position + 1 >= len(tokens):
                break
            block, position = parse(tokens, position + (2 if named else 1), keyword,
                                    tokens[position + 1][0] if named else "")
            node["blocks"].append(block)
        elif keyword in statements:
            end = next((index for index in range(position, len(tokens)) if tokens[index][0] == ";"), None)
            if end is None:
                break
            node["statements"].append(([token for token, _ in tokens[position:end]], line))
            position = end + 1
        else:
            raise LefError("line %d: '%s' in %s is not understood" % (line, word, (kind + " " + name).strip()))
    if kind != "LIBRARY":
        raise LefError("the file ends inside %s" % (kind + " " + name).strip())
    return node, position


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(error.strerror.lower())
    tokens = [(token, number) for number, line in enumerate(text.splitlines(), 1)
              for token in re.findall(r'"[^"]*"|#.*|;|[^\s;#]+', line) if not token.startswith("#")]
    if not tokens:
        raise LefError("empty")
    library, _ = parse(tokens, 0, "LIBRARY", "")
    units = [int(words[2]) for block in library["blocks"] if block["kind"] == "UNITS"
             for words, _ in block["statements"] if words[:2] == ["DATABASE", "MICRONS"]
             and len(words) == 3 and words[2].isdigit() and int(words[2]) > 0]
    macros = [block for block in library["blocks"] if block["kind"] == "MACRO"]
    if len(units) != 1:
        raise LefError("no UNITS DATABASE MICRONS")
    if len(macros) != 1:
        raise LefError("%d macros, not one" % len(macros))
    dbu = units[0]

    def scaled(words):
        return tuple(round(float(word) * dbu) if NUMBER.match(word) else word for word in words)

    def shapes(block):
        found, layer = set(), None
        for words, line in block["statements"]:
            kind, values = words[0], words[1:]
            if values[:1] == ["MASK"] and len(values) > 1:
                kind, values = " ".join(words[:3]), values[2:]
            numbers = [value for value in values if NUMBER.match(value)]
            if kind == "LAYER" and (len(values) == 1 or len(values) == 3 and NUMBER.match(values[2])):
                layer = " ".join(values)
            elif kind == "CLASS" and len(values) == 1:
                found.add(("", "CLASS", tuple(values)))
            elif kind.startswith("VIA") and len(values) == 3 and len(numbers) == 2:
                found.add((values[2], kind, scaled(values[:2])))
            elif layer and len(numbers) == len(values) and (
                    kind.startswith("RECT") and len(values) == 4 or
                    kind.startswith("POLYGON") and len(values) >= 6 and len(values) % 2 == 0):
                found.add((layer, kind, scaled(values)))
            else:
                raise LefError("line %d: '%s' in %s is not understood" % (line, " ".join(words), block["kind"]))
        return found

    macro = {"name": macros[0]["name"], "statements": {}, "pins": {}, "obs": set()}
    for words, _ in macros[0]["statements"]:
        macro["statements"].setdefault(words[0], []).append(scaled(words))
    macro["statements"].setdefault("ORIGIN", [("ORIGIN", 0, 0)])
    for block in macros[0]["blocks"]:
        if block["kind"] == "OBS":
            macro["obs"] |= {layer for layer, *_ in shapes(block)}
            continue
        if block["name"] in macro["pins"]:
            raise LefError("pin %s given twice" % block["name"])
        pin = {"attributes": Counter(), "ports": [frozenset(shapes(port)) for port in block["blocks"]]}
        for words, line in block["statements"]:
            if words[0] in ("USE", "SHAPE") and len(words) != 2 or words[0] == "DIRECTION" and len(words) not in (2, 3):
                raise LefError("line %d: '%s' in pin %s is not understood" % (line, " ".join(words), block["name"]))
            pin["attributes"][tuple(repr(float(word)) if NUMBER.match(word) else word for word in words)] += 1
        if not any(pin["ports"]):
            raise LefError("pin %s has no shape" % block["name"])
        macro["pins"][block["name"]] = pin
    if not macro["pins"]:
        raise LefError("macro %s has no pins" % macro["name"])
    return dbu, macro


def microns(value, dbu):
    return ("%.4f" % (value / dbu)).rstrip("0").rstrip(".")


def words_text(words, dbu):
    return " ".join(word if isinstance(word, str) else microns(word, dbu) for word in words)


def shapes_text(shapes, dbu):
    text = "; ".join(" ".join([layer, kind, words_text(values, dbu)]) for layer, kind, values in shapes[:2])
    return "%d shapes, first %s" % (len(shapes), text) if len(shapes) > 2 else text or "nothing"


def listed(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (" and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else "")


def moved(layer, move, axis, dbu):
    direction, pitch = layers.get(layer, (None, None))
    text = "%s um in %s" % (microns(move, dbu), axis)
    if pitch and (direction, axis) in (("VERTICAL", "x"), ("HORIZONTAL", "y")):
        count = ("%.2f" % (move / dbu / pitch)).rstrip("0").rstrip(".")
        text += " (%s %s track%s)" % (count, layer, "" if count in ("1", "-1") else "s")
    return text


def shape_text(shape, dbu):
    layer, kind, values = shape
    return " ".join([layer, kind, words_text(values, dbu)])


def paired(added, removed):
    """Rects of the part and the reference on one layer, alike across their length: a strap whose ends differ."""
    pairs, left = [], list(removed)
    for new in added:
        layer, kind, box = new
        match = None
        if kind.startswith("RECT"):
            vertical = box[2] - box[0] < box[3] - box[1]
            across = (0, 2) if vertical else (1, 3)
            match = next((old for old in left if old[:2] == new[:2]
                          and all(old[2][index] == box[index] for index in across)), None)
        if match:
            left.remove(match)
        pairs.append((new, match))
    return pairs + [(None, old) for old in left]


shape_details = []


def pin_faults(name, part, reference, dbu):
    faults = []
    for keyword in sorted({words[0] for words in (part["attributes"] - reference["attributes"]) +
                           (reference["attributes"] - part["attributes"])}):
        have, want = ([" ".join(words) for words in pin["attributes"] if words[0] == keyword] or ["no " + keyword]
                      for pin in (part, reference))
        faults.append("%s: %s, reference %s" % (name, ", ".join(have), ", ".join(want)))
    have, want = set().union(*part["ports"]), set().union(*reference["ports"])
    added, removed = sorted(have - want), sorted(want - have)
    for new, old in paired(added, removed):
        shape_details.append("%s: part %s, reference %s" % (name, shape_text(new, dbu) if new else "nothing",
                                                           shape_text(old, dbu) if old else "nothing"))
    if len(added) == len(removed) == 1 and added[0][:2] == removed[0][:2] and added[0][1].startswith("RECT"):
        new, old = added[0][2], removed[0][2]
        if (new[2] - new[0], new[3] - new[1]) == (old[2] - old[0], old[3] - old[1]):
            moves = [moved(added[0][0], move, axis, dbu)
                     for move, axis in ((new[0] - old[0], "x"), (new[1] - old[1], "y")) if move]
            return faults + ["%s: %s shape moved by %s" % (name, added[0][0], " and ".join(moves))]
    if added or removed:
        faults.append("%s: part has %s, reference %s" % (name, shapes_text(added, dbu), shapes_text(removed, dbu)))
    elif Counter(part["ports"]) != Counter(reference["ports"]):
        faults.append("%s: the same shapes in %d ports, reference in %d"
                      % (name, len(part["ports"]), len(reference["ports"])))
    return faults


# routing pitch and direction
layers = {}
if arguments.tech:
    try:
        with open(arguments.tech) as handle:
            tech = handle.read()
    except OSError as error:
        report("tech", False, "%s: %s" % (arguments.tech, error.strerror.lower()))
        finish()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", tech, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and direction and pitch:
            layers[name] = (direction.group(1), float(pitch.group(1)))
    report("tech", bool(layers), "%d routing layers with pitch and direction" % len(layers))

# both abstracts
views = {}
for label, path in (("part", arguments.part), ("reference", arguments.reference)):
    try:
        dbu, macro = views[label] = read_lef(path)
        report(label, True, "%s: macro %s, %d pins, %d dbu a micron" % (path, macro["name"], len(macro["pins"]), dbu))
    except LefError as error:
        report(label, False, "%s: %s" % (path, error))
if len(views) < 2:
    finish()
(dbu, part), (reference_dbu, reference) = views["part"], views["reference"]
report("units", dbu == reference_dbu, "DATABASE MICRONS %d, reference %d" % (dbu, reference_dbu))
if dbu != reference_dbu:
    finish()

# macro
report("macro", part["name"] == reference["name"], "name %s, reference %s" % (part["name"], reference["name"]))
for keyword in MACRO_STATEMENTS:
    have, want = (sorted(view["statements"].get(keyword, []), key=str) for view in (part, reference))
    if have or want or keyword in ("CLASS", "FOREIGN", "SIZE"):
        text = [", ".join(words_text(words, dbu) for words in found) or "no " + keyword for found in (have, want)]
        report(keyword.lower(), have == want and bool(want),
               text[0] if have == want else "%s, reference %s" % tuple(text))

# pin names
have, want = set(part["pins"]), set(reference["pins"])
faults = (["missing %s" % listed(want - have)] if want - have else []) + \
    (["extra %s" % listed(have - want)] if have - want else [])
report("pins", not faults, "; ".join(faults) or "%d pins alike" % len(want))

# signal and supply pins
supply = {name for view in (part, reference) for name, pin in view["pins"].items() if SUPPLY & set(pin["attributes"])}
for label, names in (("signal pins", sorted(want - supply)), ("supply pins", sorted(want & supply))):
    common = [name for name in names if name in have]
    differing = {name: pin_faults(name, part["pins"][name], reference["pins"][name], dbu) for name in common}
    differing = {name: found for name, found in differing.items() if found}
    faults = [fault for found in differing.values() for fault in found]
    if label == "supply pins" and have & supply != want & supply:
        faults.insert(0, "names %s, reference %s" % (listed(have & supply) or "none", listed(names) or "none"))
    if faults:
        named = " (%s)" % listed(differing) if differing else ""
        report(label, False, "%d of %d differ%s: %s" % (len(differing), len(names), named, "; ".join(faults[:SHOWN])))
    else:
        report(label, bool(common), "%d of %d alike in DIRECTION, USE, SHAPE, ANTENNA* and every port's LAYER, RECT, "
               "POLYGON, VIA and CLASS, in dbu" % (len(common), len(names)) if common else "none in the reference")

# every shape that differs
for detail in shape_details:
    print("%-13s %s" % ("shape", detail))

# obstructions follow the internal routing, so they are shown and not compared
print("%-13s note  part on %s, reference on %s" % ("obs", " ".join(sorted(part["obs"])) or "nothing",
                                                   " ".join(sorted(reference["obs"])) or "nothing"))
finish()
