#!/usr/bin/env python3
"""Count the logic between the SRAM macros' pins and the nearest flops, latches and ports."""
import argparse
import collections
import re
import sys
import time

SCAN_PREFIX = "sg13g2_sdf"
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
BUFFERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
SEQUENTIAL = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
START_KINDS = ("scan flop", "non-scan", "input port", "macro output", "constant")
END_KINDS = ("scan flop", "non-scan", "output port", "macro input", "unloaded")
Group = collections.namedtuple("Group", "kind args attrs children")
Cell = collections.namedtuple("Cell", "name pins buses role")


def error(path, text, offset, what):
    return ValueError("%s:%d: %s" % (path, text.count("\n", 0, offset) + 1, what))


def tile(pattern, text, path, whole=None, offset=0):
    """Matches that cover text from end to end. A gap is an error, never skipped."""
    found, position = [], 0
    while position < len(text):
        found.append(pattern.match(text, position))
        if not found[-1]:
            raise error(path, whole or text, offset + position, "cannot read %r" % text[position:position + 40])
        position = found[-1].end()
    return found


def span(first, last):
    first, last = int(first), int(last)
    return list(range(first, last - 1, -1) if first >= last else range(first, last + 1))


# LIBERTY
LIB_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


def read_groups(path):
    with open(path) as source:
        text = source.read()
    found = [match for match in tile(LIB_TOKEN, text, path) if not re.match(r"/\*|\\\n|\s", match.group())]
    raw = [match.group() for match in found] + ["", "", ""]
    stack, index = [Group("file", [], {}, [])], 0
    while index < len(found):
        word, after = raw[index], raw[index + 1]
        if word == "}" and len(stack) > 1:
            stack.pop()
            index += 1
        elif word in "{}();:," or after not in (":", "("):
            raise error(path, text, found[index].start(), "unexpected %r" % word)
        elif after == ":":
            stack[-1].attrs[word] = raw[index + 2].strip('"')
            index += 4 if raw[index + 3] == ";" else 3
        else:
            close = raw.index(")", index)
            args = [raw[i].strip('"') for i in range(index + 2, close) if raw[i] != ","]
            index = close + 1
            if raw[index] == "{":
                stack[-1].children.append(Group(word, args, {}, []))
                stack.append(stack[-1].children[-1])
            index += raw[index] in ("{", ";")
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    return stack[0]


def read_liberty(path, macro):
    cells = {}
    for library in read_groups(path).children:
        types = {group.args[0]: group.attrs for group in library.children if group.kind == "type"}
        for group in (group for group in library.children if group.kind == "cell"):
            name, pins, buses = group.args[0], {}, {}
            for child in (child for child in group.children if child.kind in ("pin", "bus")):
                direction, shape = child.attrs.get("direction"), types.get(child.attrs.get("bus_type"), {})
                clock = "true" in [child.attrs.get("clock")] + [pin.attrs.get("clock") for pin in child.children]
                if direction is None or (child.kind == "bus" and not {"bit_from", "bit_to"} <= set(shape)):
                    raise ValueError("%s: %s/%s has no direction or no known bus_type" % (path, name, child.args[0]))
                if child.kind == "bus":
                    buses[child.args[0]] = ["%s[%d]" % (child.args[0], i) for i in span(shape["bit_from"], shape["bit_to"])]
                pins.update((bit, (direction, clock)) for bit in buses.get(child.args[0], [child.args[0]]))
            # Clock gates describe their latch with a statetable, so they count as latches.
            role = "macro" if macro else "tie" if name.startswith(TIE_CELLS) else "logic"
            if role == "logic" and SEQUENTIAL & {child.kind for child in group.children}:
                role = "scan flop" if name.startswith(SCAN_PREFIX) else "non-scan"
            cells[name] = Cell(name, pins, buses, role)
    return cells


# NETLIST
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"[^;]*;|\s+$")
DECLARATION = re.compile(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s+(.*)$", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(%s)\s*\((.*)\)$" % NAME, re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)")
BIT = re.compile(r"(%s)\s*(?:\[(\d+)(?::(\d+))?\])?$" % NAME)


class Netlist:
    """One flat module of declarations and instances with named pins. Anything else, assign included, fails."""
    def __init__(self, path, cells):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda m: re.sub(r"[^\n]", " ", m.group()), source.read(), flags=re.S)
        self.path, self.text, self.ranges, self.instances = path, text, {}, {}
        self.loads = collections.defaultdict(list)
        self.drivers = {net: ("constant", net) for net in ("1'b0", "1'b1")}
        end = re.search(r"\bendmodule\s*$", text)
        if not re.match(r"\s*module\b", text) or not end:
            raise ValueError("%s: not one module from 'module' to 'endmodule'" % path)
        for statement in tile(STATEMENT, text[:end.start()], path)[1:]:
            body, offset = statement.group()[:-1].strip(), statement.start()
            declaration, instance = DECLARATION.match(body), INSTANCE.match(body)
            if declaration:
                self.declare(*declaration.groups(), offset)
            elif instance and instance.group(1) in cells:
                self.place(cells[instance.group(1)], instance, offset)
            elif body:
                raise error(path, text, offset, "unknown master %s" % instance.group(1) if instance
                            else "cannot read %r" % body[:60])

    def connect(self, point, net, direction, offset):
        if direction == "input":
            self.loads[net].append(point)
        elif direction == "output" and net not in self.drivers:
            self.drivers[net] = point
        else:
            problem = "a second driver of net %s" % net if direction == "output" else "of direction %s" % direction
            raise error(self.path, self.text, offset, "%s is %s" % ("/".join(point), problem))

    def declare(self, kind, first, last, names, offset):
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(NAME, name):
                raise error(self.path, self.text, offset, "cannot read declared name %r" % name)
            name = name.lstrip("\\")
            indices = self.ranges[name] = span(first, last) if first else None
            if kind != "wire":
                for bit in ["%s[%d]" % (name, index) for index in indices] if indices else [name]:
                    self.connect(("port", bit), bit, "input" if kind == "output" else "output", offset)

    def place(self, cell, instance, offset):
        name, connections = instance.group(2), {}
        for match in tile(CONNECTION, instance.group(3), self.path, self.text, offset + instance.start(3)):
            pin, nets = match.group(1), self.bits(match.group(2), offset) if match.group(2) else []
            bits = cell.buses.get(pin, [pin] if pin in cell.pins else None)
            if bits is None or (nets and len(nets) != len(bits)):
                raise error(self.path, self.text, offset, "%s.%s does not fit %s" % (name, pin, cell.name))
            connections.update(zip(bits, nets))
        name = name.lstrip("\\")
        if name in self.instances:
            raise error(self.path, self.text, offset, "second instance named %s" % name)
        self.instances[name] = (cell, connections)
        for pin, net in connections.items():
            self.connect((name, pin), net, cell.pins[pin][0], offset)

    def bits(self, expression, offset):
        """Net bits of an expression, most significant first."""
        if expression.startswith("{") and expression.endswith("}"):
            return [bit for part in expression[1:-1].split(",") for bit in self.bits(part.strip(), offset)]
        if expression in ("1'b0", "1'b1"):
            return [expression]
        bit = BIT.match(expression)
        if not bit:
            raise error(self.path, self.text, offset, "cannot read net %r" % expression)
        name = bit.group(1).lstrip("\\")
        indices = span(bit.group(2), bit.group(3) or bit.group(2)) if bit.group(2) else self.ranges.get(name)
        return ["%s[%d]" % (name, index) for index in indices] if indices else [name]

    def pins(self, name, direction):
        cell, connections = self.instances[name]
        return [(pin, net) for pin, net in connections.items() if cell.pins[pin][0] == direction]


# CONES
class Cones:
    def __init__(self, netlist):
        self.netlist, self.failures, self.clock, self.excluded = netlist, [], set(), set()
        sinks = [net for net, points in netlist.loads.items() if any(self.kind(point, True) != "cell"
                 and (point[0] == "port" or not netlist.instances[point[0]][0].pins[point[1]][1]) for point in points)]
        data = self.trace(sinks, False)[0]
        self.clock = {name for name, (cell, _) in netlist.instances.items() if cell.role == "logic"
                      and name not in data and any(netlist.loads.get(net) for _, net in netlist.pins(name, "output"))}
        self.failures = []

    def kind(self, point, forward):
        role = self.netlist.instances[point[0]][0].role if point[0] in self.netlist.instances else point[0]
        names = {"port": ("input port", "output port"), "macro": ("macro output", "macro input"),
                 "tie": ("constant", "constant"), "logic": ("cell", "cell")}
        return names[role][forward] if role in names else role

    def trace(self, nets, forward):
        cells, points, stack, seen = set(), set(), list(nets), set(nets)
        while stack:
            net = stack.pop()
            reached = (self.netlist.loads.get(net) or [("unloaded", net)]) if forward \
                else [self.netlist.drivers.get(net, ("undriven", net))]
            for point in reached:
                kind = self.kind(point, forward)
                if kind == "undriven":
                    self.failures.append("net %s has no driver" % net)
                elif kind == "cell" and point[0] in self.clock:
                    self.excluded.add(point[0])
                elif kind != "cell":
                    single = point[0] in self.netlist.instances and "macro" not in kind
                    points.add((kind, point[0] if single else "/".join(point)))
                elif point[0] not in cells:
                    cells.add(point[0])
                    following = {after for _, after in self.netlist.pins(point[0], "output" if forward else "input")} - seen
                    seen |= following
                    stack += following
        return cells, points

    def macro(self, name):
        cell, _ = self.netlist.instances[name]
        inputs = [net for pin, net in self.netlist.pins(name, "input") if not cell.pins[pin][1]]
        traced = [net for net in inputs if self.kind(self.netlist.drivers.get(net, ("undriven",)), False) != "constant"]
        ties = {self.netlist.drivers[net][0] for net in set(inputs) - set(traced)} & set(self.netlist.instances)
        outputs = [net for _, net in self.netlist.pins(name, "output")]
        result = {}
        for side, nets, forward in (("input", traced, False), ("output", outputs, True)):
            cells, points = self.trace(nets, forward)
            for flop in sorted(point for kind, point in points if kind == "non-scan"):
                self.failures.append("%s %s cone %s at non-scan flop or latch %s (%s)" % (
                    name, side, "ends" if forward else "starts", flop, self.netlist.instances[flop][0].name))
            result[side] = {"pins": len(nets), "tied": len(inputs) - len(nets) if side == "input" else 0,
                            "cells": cells, "points": points, "ties": ties}
        return result


def table(netlist, cones, results):
    lines = []
    for side, kinds in (("input", START_KINDS), ("output", END_KINDS)):
        lines += ["%s cones" % side.capitalize(), "%-28s %-32s %5s %5s %6s  %s"
                  % ("instance", "master", "pins", "tied", "cells", "  ".join(kinds))]
        for name, result in results.items():
            cone = result[side]
            counts = collections.Counter(kind for kind, _ in cone["points"])
            lines.append("%-28s %-32s %5d %5d %6d  %s" % (
                name, netlist.instances[name][0].name, cone["pins"], cone["tied"], len(cone["cells"]),
                "  ".join("%*d" % (len(kind), counts[kind]) for kind in kinds)))
        lines.append("")
    standard = sum(1 for cell, _ in netlist.instances.values() if cell.role != "macro")
    cells = {side: set().union(*(result[side]["cells"] for result in results.values())) for side in ("input", "output")}
    points = set().union(*(result[side]["points"] for result in results.values() for side in ("input", "output")))
    for label, union in (("input cones", cells["input"]), ("output cones", cells["output"]),
                         ("both", cells["input"] | cells["output"])):
        buffers = sum(netlist.instances[name][0].name.startswith(BUFFERS) for name in union)
        lines.append("%-12s %6d cells (%d buffers, inverters or delay cells), %.2f%% of %d standard cells"
                     % (label, len(union), buffers, 100.0 * len(union) / standard, standard))
    ties = set().union(*(result["input"]["ties"] for result in results.values()))
    lines.append("tie cells: %d at the macros' pins, %d at the input cones' starts" % (
        len(ties), sum(kind == "constant" and point in netlist.instances for kind, point in points)))
    lines.append("scan flops at the cones' edges: %d" % sum(kind == "scan flop" for kind, _ in points))
    lines.append("clock network: %d cells, %d met by the cones and left out" % (len(cones.clock), len(cones.excluded)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="Liberty of each SRAM master")
    parser.add_argument("--table", help="write the table to this file as well")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if the check fails")
    args = parser.parse_args()
    start = time.time()
    try:
        cells = read_liberty(args.liberty, False)
        for path in args.macro_liberty:
            cells.update(read_liberty(path, True))
        netlist = Netlist(args.netlist, cells)
        cones = Cones(netlist)
        macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell.role == "macro")
        if not macros:
            raise ValueError("%s has no instance of the SRAM masters" % args.netlist)
        lines = table(netlist, cones, {name: cones.macro(name) for name in macros})
        failures = sorted(set(cones.failures))
        passes = ["PASS: %d instances read, every master known" % len(netlist.instances),
                  "PASS: no cone of the %d macros starts or ends at a non-scan flop or latch" % len(macros)]
    except (ValueError, OSError) as problem:
        lines, failures = [], [str(problem)]
    if args.table and lines:
        with open(args.table, "w") as output:
            output.write("\n".join(lines) + "\n")
    print("\n".join(lines + ["took %.1f s" % (time.time() - start)]))
    print("\n".join(["FAIL: " + failure for failure in failures] or passes))
    if args.expect_failure:
        print("failed as expected" if failures else "FAIL: expected a failure, but the check passed")
    return 1 if bool(failures) != args.expect_failure else 0


if __name__ == "__main__":
    sys.exit(main())
