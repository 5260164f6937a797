#!/usr/bin/env python3
"""Copy an IR analysis' segment currents with one segment scaled, or with a broken line."""
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("target")
    parser.add_argument("--scale", nargs=3, action="append", default=[], metavar=("LAYER0", "LAYER1", "FACTOR"),
                        help="scale the largest VDD current between these layers")
    parser.add_argument("--break-line", action="store_true", help="cut the last VSS line short")
    args = parser.parse_args()

    os.makedirs(args.target, exist_ok=True)
    for net in ("VDD", "VSS"):
        with open(os.path.join(args.source, "%s.current.csv" % net)) as source:
            lines = source.read().splitlines()
        if net == "VDD":
            for first, second, factor in args.scale:
                rows = [index for index, line in enumerate(lines[1:], 1)
                        if line.split(",")[0] == first and line.split(",")[3] == second]
                if not rows:
                    sys.exit("no %s to %s segment" % (first, second))
                index = max(rows, key=lambda index: float(lines[index].split(",")[6]))
                fields = lines[index].split(",")
                fields[6] = "%.4e" % (float(fields[6]) * float(factor))
                print("%s line %d: %s" % (net, index + 1, ",".join(fields)))
                lines[index] = ",".join(fields)
        if net == "VSS" and args.break_line:
            lines[-1] = lines[-1].rsplit(",", 2)[0]
            print("%s line %d: %s" % (net, len(lines), lines[-1]))
        with open(os.path.join(args.target, "%s.current.csv" % net), "w") as target:
            target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
