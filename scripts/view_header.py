#!/usr/bin/env python3
"""Put the project's header line on a text view in place of the writer's own."""
import sys

path, header = sys.argv[1], sys.argv[2]
with open(path) as source:
    lines = source.readlines()
if not lines:
    sys.exit("%s is empty" % path)
if path.endswith(".lib"):
    line = "/* %s */\n" % header
else:
    line = "# %s\n" % header
if "generated-by:" in lines[0]:
    lines[0] = line
else:
    lines.insert(0, line)
with open(path, "w") as out:
    out.writelines(lines)
