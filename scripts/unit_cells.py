#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by unit.

Registers and macros carry their unit in the first part of their name. Gates
with made-up names are counted with the first named cell that they feed.
"""
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("_") or "." not in name:
        return None
    return name.split(".")[0]


def count(netlist):
    cells = []
    readers = collections.defaultdict(list)
    for match in INSTANCE.finditer(netlist):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        index = len(cells)
        outputs = []
        for pin, net in CONNECTION.findall(body):
            if pin.split("[")[0] in OUTPUT_PINS:
                outputs.append(net)
            else:
                readers[net].append(index)
        cells.append((master, name, outputs))

    units = [unit_of(name) for _, name, _ in cells]
    # Breadth-first from the named cells backwards through their drivers.
    driven_by = collections.defaultdict(list)
    for index, (_, _, outputs) in enumerate(cells):
        for net in outputs:
            for reader in readers.get(net, []):
                driven_by[reader].append(index)
    queue = collections.deque(i for i, unit in enumerate(units) if unit)
    while queue:
        reader = queue.popleft()
        for driver in driven_by[reader]:
            if units[driver] is None:
                units[driver] = units[reader]
                queue.append(driver)

    per_unit = collections.Counter()
    macros = collections.Counter()
    for (master, _, _), unit in zip(cells, units):
        unit = unit or "(top)"
        if master.startswith("RM_"):
            macros[unit] += 1
        else:
            per_unit[unit] += 1
    return per_unit, macros


def main():
    with open(sys.argv[1]) as source:
        per_unit, macros = count(source.read())
    total = sum(per_unit.values())
    print("%-20s %8s %7s %7s" % ("unit", "cells", "share", "macros"))
    for unit, cells in per_unit.most_common():
        print("%-20s %8d %6.1f%% %7d" % (unit, cells, 100.0 * cells / total, macros[unit]))
    print("%-20s %8d %6.1f%% %7d" % ("total", total, 100.0, sum(macros.values())))


if __name__ == "__main__":
    main()
