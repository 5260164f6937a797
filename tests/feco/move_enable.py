#!/usr/bin/env python3
"""Write a copy of the functional ECO netlist with the enable of one macro's A_MEN gate taken from another macro."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
GATE_CELL = "sg13g2_nor2b_1"


def instances(text):
    for match in INSTANCE.finditer(text):
        if match.group(1) not in ("module", "input", "output", "wire"):
            yield match, dict(PIN.findall(match.group(3)))


def men_gate(text, macro):
    """The gate that drives the A_MEN pin of the named macro instance, and its pins."""
    name = "\\" + macro if "." in macro else macro
    pins = {match.group(2): pins for match, pins in instances(text)}
    if name not in pins:
        sys.exit("no instance %s" % macro)
    net = pins[name]["A_MEN"]
    drivers = [(match, pins) for match, pins in instances(text) if pins.get("Y") == net]
    if len(drivers) != 1 or drivers[0][0].group(1) != GATE_CELL:
        sys.exit("A_MEN of %s (net %s) is not driven by one %s" % (macro, net, GATE_CELL))
    return drivers[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("macro", help="macro whose gate gets the other enable, such as store.u_bank3.u_macro")
    parser.add_argument("other", help="macro whose enable it gets")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    gate, pins = men_gate(text, args.macro)
    other = men_gate(text, args.other)[1]["B_N"]
    if other == pins["B_N"]:
        sys.exit("%s and %s share the enable %s" % (args.macro, args.other, other))

    # An escaped name ends at white space, so it keeps one before the bracket.
    spaced = other + " " if other.startswith("\\") else other
    body = re.sub(r"\.B_N\(\s*%s\s*\)" % re.escape(pins["B_N"]), lambda match: ".B_N(%s)" % spaced, gate.group(3))
    text = text[:gate.start(3)] + body + text[gate.end(3):]
    with open(args.target, "w") as target:
        target.write(text)
    print("B_N of %s (A_MEN of %s) moved from %s to %s" % (gate.group(2), args.macro, pins["B_N"], other))


if __name__ == "__main__":
    main()
