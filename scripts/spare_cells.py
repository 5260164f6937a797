#!/usr/bin/env python3
"""Spare cells of a layout: their reach from the control registers, and that they stand as placed and tied."""
import argparse
import fnmatch
import math
import re
import sys

SPARE = re.compile(r"^spare_([ch])(\d+)_(.+)$")
REGISTER = "sg13g2_sdf*"
KEPT_FREE = ("sg13g2_sdfrbpq_1", "sg13g2_slgcp_1")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name: (master, x, y, orientation, status), nets as name: [(instance, pin)]."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("%s has no UNITS line" % path)
    scale = float(units.group(1))
    components = {}
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            components[unescape(words[1])] = (words[2], None, None, None, "UNPLACED")
            continue
        components[unescape(words[1])] = (words[2], int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                                          placed.group(4), placed.group(1))
    nets = {}
    start = text.index("\nNETS")
    section = text[start:text.index("END NETS", start)]
    for entry in section.split(";")[1:]:
        head = entry.split("+")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
    return components, nets


def centre(component, sizes):
    master, x, y, _, _ = component
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def spares_of(components, removed=None):
    found = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster = "spare_%s%s" % (match.group(1), match.group(2))
        if cluster == removed:
            continue
        found[name] = (cluster, component)
    return found


# REACH
def reach(args):
    sizes = lef_sizes(args.lef)
    components, _ = read_def(args.def_file)
    spares = spares_of(components, args.remove_cluster)
    if not spares:
        print("FAIL: no spare cell in %s" % args.def_file)
        return 1
    kinds = {}
    for name, (cluster, component) in spares.items():
        if component[0].startswith("sg13g2_tie"):
            continue
        kinds.setdefault(component[0], []).append(centre(component, sizes))
    missing = [kind for kind in args.kinds if kind not in kinds]
    registers = []
    for name, component in components.items():
        if SPARE.match(name) or not fnmatch.fnmatch(component[0], REGISTER) or component[1] is None:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.units):
            registers.append((name, centre(component, sizes)))
    if not registers:
        print("FAIL: no register of %s in %s" % (" ".join(args.units), args.def_file))
        return 1
    print("spare reach from %d control registers, limit %.0f um%s" % (
        len(registers), args.reach, ", cluster %s removed" % args.remove_cluster if args.remove_cluster else ""))
    print("%-22s %6s %10s  %s" % ("kind", "spares", "worst um", "register"))
    failures = ["no spare %s" % kind for kind in missing]
    for kind in args.kinds:
        if kind not in kinds:
            continue
        places = kinds[kind]
        worst, worst_name = 0.0, ""
        over = 0
        for name, (x, y) in registers:
            nearest = min(math.hypot(x - px, y - py) for px, py in places)
            if nearest > worst:
                worst, worst_name = nearest, name
            if nearest > args.reach:
                over += 1
        print("%-22s %6d %10.1f  %s" % (kind, len(places), worst, worst_name))
        if over:
            failures.append("%d control registers have no %s within %.0f um (worst %.1f um, %s)" % (
                over, kind, args.reach, worst, worst_name))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("%d failures" % len(failures))
        return 1
    print("PASS: every control register has a spare of each kind within %.0f um" % args.reach)
    return 0


# AS PLACED AND TIED
def check(args):
    placed, _ = read_def(args.placed)
    final, nets = read_def(args.def_file)
    failures = []
    before = spares_of(placed)
    after = spares_of(final)
    if not before:
        failures.append("no spare cell in %s" % args.placed)
    for name, (_, component) in before.items():
        if name not in after:
            failures.append("%s was removed" % name)
            continue
        now = after[name][1]
        if now[0] != component[0]:
            failures.append("%s was resized from %s to %s" % (name, component[0], now[0]))
        if now[1:4] != component[1:4]:
            failures.append("%s moved from %s to %s" % (name, component[1:4], now[1:4]))
        if now[4] not in ("FIXED", "FIRM"):
            failures.append("%s is %s, not fixed" % (name, now[4]))
    for name in after:
        if name not in before:
            failures.append("%s was added after placement" % name)

    # Pins of each spare as pin: net
    pins = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst in after:
                pins.setdefault(inst, {})[pin] = net
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst in after and pin in ("L_LO", "L_HI"):
                drivers[net] = (inst, pin)
    fanout = {}
    for name, (cluster, component) in sorted(after.items()):
        master = component[0]
        connected = pins.get(name, {})
        if master.startswith("sg13g2_tie") or "antenna" in master:
            continue
        if master in KEPT_FREE:
            expect = {"sg13g2_sdfrbpq_1": {"D": "L_LO", "RESET_B": "L_HI"}, "sg13g2_slgcp_1": {}}[master]
            if master == "sg13g2_slgcp_1":
                flop_q = pins.get(cluster + "_flop", {}).get("Q")
                if connected.get("GATE") is None or connected.get("GATE") != flop_q:
                    failures.append("%s/GATE is on %s, not on its cluster flop's output" % (name, connected.get("GATE")))
        else:
            expect = {pin: "L_LO" for pin in connected if pin not in ("X", "Y")}
            outputs = [pin for pin in connected if pin in ("X", "Y")]
            if outputs:
                failures.append("%s drives net %s" % (name, connected[outputs[0]]))
            if not expect:
                failures.append("%s has no tied input" % name)
        for pin, tie_pin in expect.items():
            net = connected.get(pin)
            driver = drivers.get(net)
            if driver is None or driver[1] != tie_pin:
                failures.append("%s/%s is on %s, not tied by %s" % (name, pin, net, tie_pin))
            elif not driver[0].startswith(cluster + "_"):
                failures.append("%s/%s is tied from another cluster (%s)" % (name, pin, driver[0]))
            else:
                fanout[net] = fanout.get(net, 0) + 1
    for net, count in fanout.items():
        if count > args.tie_fanout:
            failures.append("tie net %s has %d loads, over %d" % (net, count, args.tie_fanout))
    kinds = {}
    for name, (cluster, component) in after.items():
        kinds[component[0]] = kinds.get(component[0], 0) + 1
    print("spare cells: %d in %s, as placed in %s" % (len(after), args.def_file, args.placed))
    for kind, count in sorted(kinds.items()):
        print("  %-22s %4d" % (kind, count))
    for failure in failures[:40]:
        print("FAIL: " + failure)
    if failures:
        print("%d failures" % len(failures))
        return 1
    print("PASS: every spare cell stands where it was placed, unchanged, with its inputs tied in its cluster")
    return 0


# NEAREST CLUSTER
def nearest(args):
    sizes = lef_sizes(args.lef) if args.lef else {}
    components, _ = read_def(args.def_file)
    places = [centre(component, sizes) for name, component in components.items()
              if fnmatch.fnmatch(name, args.instance) and component[1] is not None]
    if not places:
        print("FAIL: no instance %s" % args.instance)
        return 1
    x = sum(p[0] for p in places) / len(places)
    y = sum(p[1] for p in places) / len(places)
    best = None
    for name, (cluster, component) in spares_of(components).items():
        if not cluster.startswith("spare_c"):
            continue
        px, py = centre(component, sizes)
        distance = math.hypot(px - x, py - y)
        if best is None or distance < best[0]:
            best = (distance, cluster)
    print(best[1])
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    reach_parser = commands.add_parser("reach")
    reach_parser.add_argument("--def", dest="def_file", required=True)
    reach_parser.add_argument("--lef", nargs="+", required=True)
    reach_parser.add_argument("--units", nargs="+", required=True, help="instance patterns of the control registers")
    reach_parser.add_argument("--kinds", nargs="+", required=True, help="cell kinds that must be in reach")
    reach_parser.add_argument("--reach", type=float, required=True, help="um")
    reach_parser.add_argument("--remove-cluster", help="leave this cluster out, as a failing case")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--def", dest="def_file", required=True)
    check_parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    check_parser.add_argument("--tie-fanout", type=int, default=8)
    nearest_parser = commands.add_parser("nearest", help="the main cluster nearest the instances' centre")
    nearest_parser.add_argument("--def", dest="def_file", required=True)
    nearest_parser.add_argument("--instance", required=True, help="instance pattern")
    nearest_parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()
    try:
        return {"reach": reach, "check": check, "nearest": nearest}[args.command](args)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
