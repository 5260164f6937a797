#!/usr/bin/env python3
"""Tie one input pin of every instance of the given cells in a flat gate netlist to a constant."""
import argparse
import re
import sys


def tie_pin(text, cells, pin, value):
    instance = re.compile(r"^(\s*(?:%s)\s+(?:\\\S+|\S+)\s*\()(.*?)(\);)" % "|".join(map(re.escape, cells)),
                          re.M | re.S)
    connection = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin))
    tied = []

    def replace(match):
        body, count = connection.subn(".%s(1'b%d)" % (pin, value), match.group(2))
        if count != 1:
            sys.exit("%s: %d connections of pin %s" % (match.group(1).split()[1], count, pin))
        tied.append(match.group(1).split()[1])
        return match.group(1) + body + match.group(3)

    return instance.sub(replace, text), tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("pin")
    parser.add_argument("value", type=int, choices=(0, 1))
    parser.add_argument("cells", nargs="+")
    parser.add_argument("--expect", type=int, required=True, help="number of instances that must be found")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text, tied = tie_pin(source.read(), args.cells, args.pin, args.value)
    if len(tied) != args.expect:
        sys.exit("found %d instances of %s, expected %d" % (len(tied), " ".join(args.cells), args.expect))
    with open(args.output, "w") as target:
        target.write(text)
    print("%s tied to %d on %d instances" % (args.pin, args.value, len(tied)))


if __name__ == "__main__":
    main()
