#!/usr/bin/env python3
# Extraction rules of the updated kit for signoff's corners and the flow's extraction
#
# Usage: rcx_rules.py OUT_FILE
# Scales the coupling and fringe capacitance of every pattern of M1 to M7 in the platform's
# OpenRCX rules and keeps every resistance. RESOVER tables hold distances and resistance only.

import re
import sys

import kit
from layer_rc import CAPACITANCE_SCALE

HEADER = re.compile(r"^Metal\s+(\d+)\s+(\S+)")
DIST = re.compile(r"^DIST\s+count\s+(\d+)")


def scaled(lines):
    factor = 1.0
    scaled_rows = 0
    rows = 0
    for line in lines:
        fields = line.split()
        if match := HEADER.match(line):
            level = int(match[1])
            factor = 1.0 if match[2] == "RESOVER" else CAPACITANCE_SCALE.get(f"M{level}", 1.0)
        elif DIST.match(line):
            rows = int(DIST.match(line)[1])
        elif rows and len(fields) == 4:
            rows -= 1
            if factor != 1.0:
                distance, coupling, fringe, resistance = fields
                line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
                scaled_rows += 1
        yield line
    if scaled_rows == 0:
        raise SystemExit("no capacitance row found in the platform's rules")
    print(f"rcx_rules: {scaled_rows} capacitance rows scaled")


def main():
    source = kit.platform_file("rcx_patterns.rules")
    lines = list(scaled(kit.read_text(source).splitlines()))
    with open(sys.argv[1], "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
