#!/usr/bin/env python3
"""Write a copy of a DEF with one component placed elsewhere."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("cell", help="component name without DEF escapes")
    parser.add_argument("x", type=float, help="um")
    parser.add_argument("y", type=float, help="um")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    escaped = re.escape(re.sub(r"([\[\]])", r"\\\1", args.cell))
    placement = re.compile(r"^(\s*- %s \S+ \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))" % escaped, re.M)
    text, count = placement.subn(r"\g<1>%d %d\g<2>" % (args.x * dbu, args.y * dbu), text)
    if count != 1:
        sys.exit("%s: %d placements of %s" % (args.source, count, args.cell))
    with open(args.target, "w") as target:
        target.write(text)
    print("moved %s to %.1f, %.1f um" % (args.cell, args.x, args.y))


if __name__ == "__main__":
    main()
