#!/usr/bin/env python3
"""Hold each port group to its distance and wire delay from the nearest registers."""
import argparse
import sys

GROUPS = ("tok_", "cfg_", "mf_", "fs_", "rel_", "scan_")


class Port:
    def __init__(self, name, direction, x, y):
        self.name = name
        self.direction = direction
        self.x, self.y = x, y
        self.registers = {}         # register pin: (distance, wire delay)
        self.through = []
        self.reason = None

    def worst(self, index):
        return max(self.registers.items(), key=lambda item: item[1][index])


def read_report(path):
    wires, ports = None, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "wires":
                    wires = " ".join(words[1:])
                elif words[0] == "port":
                    name, direction, x, y = words[1], words[2], float(words[3]), float(words[4])
                    ports[name] = Port(name, direction, x, y)
                elif words[0] == "path":
                    port = ports[words[1]]
                    x, y, wire = float(words[3]), float(words[4]), float(words[5])
                    distance = abs(x - port.x) + abs(y - port.y)
                    if words[2] not in port.registers or wire > port.registers[words[2]][1]:
                        port.registers[words[2]] = (distance, wire)
                elif words[0] == "through":
                    ports[words[1]].through.append(words[2])
                elif words[0] == "broadcast":
                    ports[words[1]].reason = "broadcast control"
                elif words[0] == "nopath":
                    cells = words[2].split(",") if len(words) > 2 else []
                    if any("tie" in cell for cell in cells):
                        ports[words[1]].reason = "constant (%s)" % ",".join(cells)
                    elif not cells:
                        ports[words[1]].reason = "not connected"
                    else:
                        ports[words[1]].reason = "no timed path to a register"
                else:
                    raise ValueError("unknown record")
            except (IndexError, KeyError, ValueError) as error:
                raise ValueError("%s line %d not understood (%r): %s" % (path, number, error, line.strip()))
    if wires is None or not ports:
        raise ValueError("%s names no wire model or no ports" % path)
    return wires, ports


# Ports of one bus and reason, as ranges of bits
def bus_ranges(ports):
    bits = {}
    for port in ports:
        base, _, index = port.name.partition("[")
        key = (base, port.reason)
        bits.setdefault(key, []).append(int(index.rstrip("]")) if index else None)
    for (base, reason), indices in sorted(bits.items()):
        if indices == [None]:
            yield base, reason
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        yield base + "[" + ",".join(str(a) if a == b else "%d:%d" % (b, a) for a, b in runs) + "]", reason


def group_of(name):
    for group in GROUPS:
        if name.startswith(group):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of scripts/port_distance.tcl")
    parser.add_argument("--distance", type=float, required=True, help="um, pin to register")
    parser.add_argument("--wire", type=float, required=True, help="ns, sum of net delays along the path")
    parser.add_argument("--table", help="file for the table of every port")
    parser.add_argument("--bus-enable", nargs="*", default=[],
                        help="handshake inputs that load a whole bus's registers, judged on wire delay alone")
    args = parser.parse_args()

    try:
        wires, ports = read_report(args.report)
    except (OSError, ValueError) as error:
        print("FAIL: port distances could not be read: %s" % error)
        return 1

    failures = ["--bus-enable %s names no port" % name for name in args.bus_enable if name not in ports]
    spread = []
    unjudged = []
    rows = []
    groups = {group: [] for group in GROUPS}
    for port in sorted(ports.values(), key=lambda port: port.name):
        group = group_of(port.name)
        if port.reason is None and not port.registers:
            port.reason = "reaches no register, only %s" % ",".join(port.through) if port.through else "no register"
        if port.reason is not None:
            unjudged.append(port)
            continue
        if group is None:
            failures.append("%s belongs to no port group" % port.name)
            continue
        far_register, (distance, far_wire) = port.worst(0)
        slow_register, (_, wire) = port.worst(1)
        groups[group].append((port, far_register, distance, far_wire, wire))
        enable = port.name in args.bus_enable
        over = (distance > args.distance and not enable) or wire > args.wire
        rows.append("%-18s %-6s %9.1f %7.1f  %-52s %7.1f um %6.3f ns %6.3f ns%s%s" % (
            port.name, port.direction, port.x, port.y, far_register, distance, far_wire, wire,
            "  bus enable, wire delay judged alone" if enable else "", "  over" if over else ""))

    # PORT TABLE
    if args.table:
        with open(args.table, "w") as table:
            table.write("wire delays from %s, limits %.0f um and %.2f ns\n" % (wires, args.distance, args.wire))
            table.write("%-18s %-6s %9s %7s  %-52s %10s %9s %9s\n" % (
                "port", "dir", "x", "y", "farthest register", "distance", "its wires", "worst"))
            table.write("\n".join(rows) + "\n")
            for port in unjudged:
                table.write("%-18s %-6s %9.1f %7.1f  not judged: %s\n" % (
                    port.name, port.direction, port.x, port.y, port.reason))

    # GROUPS
    print("port distances, wire delays from %s" % wires)
    print("%-6s %5s %5s  %-18s %-52s %9s %9s  %-18s %8s" % (
        "group", "ports", "over", "farthest port", "register", "distance", "its wires", "slowest port", "wires"))
    for group, entries in groups.items():
        if not entries:
            failures.append("group %s has no port with a register" % group)
            continue
        placed = [entry for entry in entries if entry[0].name not in args.bus_enable] or entries
        port, register, distance, far_wire, _ = max(placed, key=lambda entry: entry[2])
        slow_port, _, _, _, wire = max(entries, key=lambda entry: entry[4])
        slow_register = slow_port.worst(1)[0]
        over = [entry for entry in entries if (entry[2] > args.distance and entry[0].name not in args.bus_enable)
                or entry[4] > args.wire]
        for entry in entries:
            if entry[0].name in args.bus_enable:
                spread.append(entry)
        print("%-6s %5d %5d  %-18s %-52s %6.1f um %6.3f ns  %-18s %.3f ns" % (
            group, len(entries), len(over), port.name, register, distance, far_wire, slow_port.name, wire))
        if distance > args.distance:
            failures.append("group %s: %s reaches %s at %.1f um, over %.0f um (%d of %d ports over a limit)" % (
                group, port.name, register, distance, args.distance, len(over), len(entries)))
        if wire > args.wire:
            failures.append("group %s: %s has %.3f ns of wire delay to %s, over %.2f ns" % (
                group, slow_port.name, wire, slow_register, args.wire))

    print("bus enables, judged on wire delay alone:")
    for port, register, distance, far_wire, wire in spread:
        print("  %-18s %-52s %6.1f um %6.3f ns" % (port.name, register, distance, wire))
    print("not judged:")
    for names, reason in bus_ranges(unjudged):
        print("  %-18s %s" % (names, reason))
    for failure in failures:
        print("FAIL: " + failure)
    failed = len({failure.split(":")[0] for failure in failures})
    print("%d passed, %d failed" % (len(GROUPS) - failed, failed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
