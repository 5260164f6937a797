#!/usr/bin/env python3
"""Tie cells of the revision marker in a flat gate netlist.

Each marker bit must have its tie-high and its tie-low cell under their RTL
names. The cell that the marker value selects must drive logic that reaches
the bit's read-data register, and the other must drive nothing, so that a
metal change can swap the two.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
TIES = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("marker_ties: can't read %s (%s)" % (path, error))
    cells = {}
    readers = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                readers[net].append(name)
    if not cells:
        sys.exit("marker_ties: no cells read in %s" % path)
    return cells, readers


def registers_reached(net, cells, readers):
    """Registers whose data logic reads the net, through gates alone."""
    reached = set()
    seen = {net}
    queue = [net]
    while queue:
        for name in readers.get(queue.pop(), []):
            master, pins = cells[name]
            outputs = [value for pin, value in pins.items() if pin in OUTPUT_PINS]
            if "Q" in pins:
                reached.add(name)
                continue
            for output in outputs:
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--value", required=True, help="the marker in hex, such as B1")
    parser.add_argument("--instance", default="registers.marker")
    parser.add_argument("--register", default="registers.reg_read_data[%d]")
    parser.add_argument("--first-bit", type=int, default=24)
    args = parser.parse_args()

    value = int(args.value, 16)
    cells, readers = read_netlist(args.netlist)
    problems = []
    print("bit  value  cell in use                        net                              readers  spare cell"
          "                         net (unread)")
    for bit in range(8):
        found = {}
        for kind, (master, pin) in TIES.items():
            name = "%s.g_bit[%d].u_%s" % (args.instance, bit, kind)
            if name not in cells:
                problems.append("no instance %s" % name)
                continue
            if cells[name][0] != master:
                problems.append("%s is a %s, not a %s" % (name, cells[name][0], master))
                continue
            net = cells[name][1].get(pin, "").lstrip("\\")
            if not net:
                problems.append("%s has no net on %s" % (name, pin))
                continue
            found[kind] = (name, cells[name][1][pin])
        if len(found) != 2:
            continue

        used, spare = ("high", "low") if value >> bit & 1 else ("low", "high")
        used_name, used_net = found[used]
        spare_name, spare_net = found[spare]
        register = args.register % (args.first_bit + bit)
        reached = registers_reached(used_net, cells, readers)
        if not any(name == register or name.startswith(register + "$") for name in reached):
            problems.append("%s drives no logic of %s (reaches %s)" % (used_name, register, sorted(reached) or "nothing"))
        if readers.get(spare_net):
            problems.append("%s, which the value leaves unused, drives %s" % (spare_name, ", ".join(readers[spare_net])))
        print("%3d  %5d  %-33s  %-31s  %7d  %-33s  %s" % (bit, value >> bit & 1, used_name, used_net.lstrip("\\"),
                                                       len(readers.get(used_net, [])), spare_name, spare_net.lstrip("\\")))

    for problem in problems:
        print("marker_ties: " + problem)
    if problems:
        print("marker_ties: %d problems in %s" % (len(problems), args.netlist))
        return 1
    print("marker_ties: 16 tie cells of marker 0x%02X in %s, each bit read through its cell in use" % (value, args.netlist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
