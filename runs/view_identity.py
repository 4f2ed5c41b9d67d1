#!/usr/bin/env python3
"""Compare the hand-off views of two builds of one part, file by file."""
import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def files(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


def gds_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("%s: a record header is cut at byte %d" % (path, offset))
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError("%s: a record of %d bytes at byte %d does not fit" % (path, length, offset))
        records.append((kind, data[offset:offset + length]))
        offset += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            break
    return records


def compare_gds(first, second):
    a, b = gds_records(first), gds_records(second)
    if len(a) != len(b):
        return "differs", "%d and %d records" % (len(a), len(b))
    dated = 0
    for index, ((kind_a, record_a), (kind_b, record_b)) in enumerate(zip(a, b)):
        if record_a == record_b:
            continue
        # the library and cell headers hold their write dates
        if kind_a == kind_b and kind_a in (BGNLIB, BGNSTR) and len(record_a) == len(record_b):
            dated += 1
            continue
        return "differs", "record %d (type 0x%02x) differs" % (index, kind_a)
    if dated:
        return "dates", "%d of %d records differ, all in the dates of BGNLIB or BGNSTR" % (dated, len(a))
    return "same", "%d records" % len(a)


def read_lines(path):
    with open(path, encoding="utf-8", errors="surrogateescape") as handle:
        return handle.read().splitlines()


def compare_spef(first, second):
    a, b = read_lines(first), read_lines(second)
    undated_a = [line for line in a if not line.startswith("*DATE")]
    undated_b = [line for line in b if not line.startswith("*DATE")]
    if undated_a != undated_b:
        return "differs", "%d and %d lines besides *DATE" % (len(undated_a), len(undated_b))
    if a != b:
        return "dates", "only the *DATE line differs"
    return "same", "%d lines" % len(a)


def compare_manifest(first, second, dated):
    def lines(path):
        kept = []
        for line in read_lines(path):
            if line.startswith("run:"):
                continue
            words = line.split()
            if words and words[0] in dated:
                line = line.rsplit(None, 1)[0]
            kept.append(line)
        return kept
    a, b = lines(first), lines(second)
    if a != b:
        return "differs", "; ".join("%r / %r" % pair for pair in zip(a, b) if pair[0] != pair[1])[:300] or \
            "%d and %d lines" % (len(a), len(b))
    return "same", "besides its run line%s" % ("" if not dated else " and the md5 of " + ", ".join(sorted(dated)))


def compare_file(name, first, second):
    try:
        if name.endswith(".gds"):
            return compare_gds(first, second)
        if name.endswith(".spef"):
            return compare_spef(first, second)
        with open(first, "rb") as one, open(second, "rb") as other:
            return ("same", "byte for byte") if one.read() == other.read() else ("differs", "bytes differ")
    except (OSError, ValueError) as error:
        return "differs", "not compared: %s" % error


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="views folder of one build, or one view")
    parser.add_argument("second", help="views folder of the other build, or the same view of it")
    arguments = parser.parse_args()

    # two files: one view of each build, compared under the first one's name
    if os.path.isfile(arguments.first) and os.path.isfile(arguments.second):
        name = os.path.basename(arguments.first)
        state, detail = compare_file(name, arguments.first, arguments.second)
        print("%-36s %-8s %s" % (name, {"same": "same", "dates": "dates", "differs": "DIFFERS"}[state], detail))
        print("view identity %s: %s" % ("FAIL" if state == "differs" else "PASS", name))
        return 1 if state == "differs" else 0
    for folder in (arguments.first, arguments.second):
        if not os.path.isdir(folder):
            sys.exit("no views folder %s" % folder)
    a, b = files(arguments.first), files(arguments.second)
    if not a or not b:
        sys.exit("a views folder is empty")
    results = {}
    for name in sorted(a ^ b):
        results[name] = ("differs", "only in %s" % (arguments.first if name in a else arguments.second))
    for name in sorted(a & b):
        if name == "MANIFEST.txt":
            continue
        results[name] = compare_file(name, os.path.join(arguments.first, name), os.path.join(arguments.second, name))
    if "MANIFEST.txt" in a & b:
        dated = {name for name, (state, _) in results.items() if state == "dates"}
        results["MANIFEST.txt"] = compare_manifest(os.path.join(arguments.first, "MANIFEST.txt"),
                                                   os.path.join(arguments.second, "MANIFEST.txt"), dated)
    for name in sorted(results):
        state, detail = results[name]
        print("%-36s %-8s %s" % (name, {"same": "same", "dates": "dates", "differs": "DIFFERS"}[state], detail))
    differ = sorted(name for name, (state, _) in results.items() if state == "differs")
    print("view identity %s: %d files, %d the same, %d differing only in dates, %d differing%s"
          % ("FAIL" if differ else "PASS", len(results), sum(1 for state, _ in results.values() if state == "same"),
             sum(1 for state, _ in results.values() if state == "dates"), len(differ),
             (" (%s)" % ", ".join(differ)) if differ else ""))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
