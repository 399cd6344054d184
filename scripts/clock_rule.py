#!/usr/bin/env python3
"""Clock nets above the leaves that lost the clock rule in a routed DEF."""

import argparse
import re
import sys

RULE = "clock_double"
# Below this length a net is only pin access, which the router tapers.
SHORT_UM = 2.0
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW)\s+(M\d+)\s+(TAPER\s+)?(.*)")


def segment_length(text):
    total, last = 0, None
    for x, y in POINT.findall(text):
        if last is None:
            last = (int(x), int(y))
            continue
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        total += abs(point[0] - last[0]) + abs(point[1] - last[1])
        last = point
    return total


def read_def(path):
    units, masters, nets = None, {}, {}
    section, name = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif re.match(r"(COMPONENTS|NETS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1]
                    nets[name] = {"pins": [], "clock": False, "rule": False, "ruled": 0, "tapered": 0}
                if name is None:
                    continue
                net = nets[name]
                net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                net["clock"] |= "USE CLOCK" in text
                net["rule"] |= f"NONDEFAULTRULE {RULE}" in text
                match = SEGMENT.search(text)
                if match:
                    net["tapered" if match.group(2) else "ruled"] += segment_length(match.group(3))
    if units is None or not nets:
        sys.exit(f"FAIL clock rule: {path} has no units or no nets")
    return units, masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/results/6_final.def")
    args = parser.parse_args()
    units, masters, nets = read_def(args.def_file)

    trunk, lost = 0, []
    for name, net in nets.items():
        if not net["clock"]:
            continue
        if not any(pin == "A" and masters.get(inst, "").startswith("BUF") for inst, pin in net["pins"]):
            continue
        trunk += 1
        length = (net["ruled"] + net["tapered"]) / units
        if not net["rule"]:
            lost.append(f"{name} (no {RULE} rule, {length:.1f} um)")
        elif length > SHORT_UM and net["tapered"] > net["ruled"]:
            lost.append(f"{name} ({net['tapered'] / units:.1f} of {length:.1f} um tapered)")
    if not trunk:
        sys.exit("FAIL clock rule: no clock net feeds a buffer")
    for entry in lost:
        print(f"LOST {entry}")
    verdict = "PASS" if not lost else "FAIL"
    print(f"{verdict} clock rule: {trunk} clock nets above the leaves, {len(lost)} without the {RULE} rule "
          f"over most of their length")
    return 0 if not lost else 1


if __name__ == "__main__":
    sys.exit(main())
