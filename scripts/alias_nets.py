#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*)\s*\(")
WIRE = re.compile(r"^\s*wire\s+([A-Za-z_][\w$]*)\s*;")


def main():
    parser = argparse.ArgumentParser(description="Copy of a flat netlist in which every net named as an instance is renamed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--suffix", default="_net")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    instances = set()
    wires = set()
    for line in lines:
        found = WIRE.match(line)
        if found:
            wires.add(found.group(1))
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.add(found.group(2))
    aliases = sorted(wires & instances)
    taken = [name + args.suffix for name in aliases if name + args.suffix in wires | instances]
    if taken:
        sys.exit(f"alias_nets: {len(taken)} new names are taken already, such as {taken[0]}")

    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, aliases)) + r")(?![\w$])") if aliases else None
    changed = 0
    out = []
    for line in lines:
        if pattern and pattern.search(line):
            found = INSTANCE.match(line)
            head = ""
            if found and found.group(2) in instances:
                head, line = line[:found.end()], line[found.end():]
            new = pattern.sub(lambda match: match.group(1) + args.suffix, line)
            changed += new != line
            line = head + new
        out.append(line)
    with open(args.output, "w") as copy:
        copy.write("\n".join(out))
    print(f"alias_nets: {len(aliases)} nets named as instances renamed with {args.suffix}, {changed} lines changed")


if __name__ == "__main__":
    main()
