#!/usr/bin/env python3
"""Copy a Liberty model with every value of one pin's setup arc moved by a delay."""
import re
import sys

source, target, pin, delay = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().split("\n")
start = next((number for number, line in enumerate(lines) if line.strip() == 'pin("%s") {' % pin), None)
if start is None:
    sys.exit("no pin %s in %s" % (pin, source))
arc = next((number for number in range(start, len(lines)) if "timing_type : setup_rising" in lines[number]), None)
if arc is None:
    sys.exit("pin %s has no setup arc" % pin)
changed = 0
depth = 1
number = arc + 1
while depth > 0 and number < len(lines):
    line = lines[number]
    if "values(" in line or line.startswith(' "'):
        lines[number] = re.sub(r"-?\d+\.\d+", lambda match: "%.5f" % (float(match.group()) + delay), line)
        changed += 1
    depth += line.count("{") - line.count("}")
    number += 1
if not changed:
    sys.exit("pin %s: no values moved" % pin)
open(target, "w").write("\n".join(lines))
print("moved %d value lines of %s's setup arc by %+.3f ns" % (changed, pin, delay))
