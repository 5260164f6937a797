#!/usr/bin/env python3
"""Write a copy of a DEF with the first wire point of one net moved along x."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("net")
    parser.add_argument("--by", type=int, default=480, help="DEF units")
    args = parser.parse_args()

    header = re.compile(r"^\s*- %s\s" % re.escape(args.net))
    point = re.compile(r"(\+ ROUTED \w+ \( )(\d+)")
    state = "before"
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if state == "before" and header.match(line):
                state = "net"
            if state == "net":
                match = point.search(line)
                if match:
                    moved = int(match.group(2)) + args.by
                    line = line[:match.start(2)] + str(moved) + line[match.end(2):]
                    print("%s: first wire point moved from x %s to %d" % (args.net, match.group(2), moved))
                    state = "done"
                elif line.rstrip().endswith(";"):
                    sys.exit("alter_route: %s has no routing" % args.net)
            target.write(line)
    if state != "done":
        sys.exit("alter_route: no net %s" % args.net)


if __name__ == "__main__":
    main()
