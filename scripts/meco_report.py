#!/usr/bin/env python3
"""Report of a metal-only ECO: connections, spares, nets routed again, and routing held elsewhere."""
import argparse
import collections
import hashlib
import json
import re
import sys

CONNECT = re.compile(r"connect (\S+)\s+(\S+) -> (\S+)$")
SPARE = re.compile(r"spare (\S+)\s+(\S+)\s+(\S+)\s+([\d.]+) um from (.+)$")
KNOWN = re.compile(r"(unbuffered \S+: .*|spares used: \d+, nets to route: \d+|spares passed by for want of pin access:.*)$")
ROUTE_START = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
PROPERTY = re.compile(r"\+ [A-Z]+ ")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail_with(message):
    print("FAIL: " + message)
    sys.exit(1)


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


# PATCH
def read_patch(path):
    connections, spares, notes = [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if CONNECT.match(line):
            connections.append(CONNECT.match(line).groups())
        elif SPARE.match(line):
            spares.append(SPARE.match(line).groups())
        elif KNOWN.match(line):
            notes.append(line)
        else:
            fail_with("%s line %d not understood: %s" % (path, number, line))
    if not connections or not spares:
        fail_with("%s holds %d connections and %d spares" % (path, len(connections), len(spares)))
    return connections, spares, notes


# DEF NETS
def read_nets(path):
    """Each net's connections and routing statement, whitespace made single"""
    nets = {}
    inside = False
    statement = []
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(statement)[:-1].strip()
            statement = []
            if not text.startswith("- "):
                fail_with("%s: a net statement that does not start with '-': %s" % (path, text[:80]))
            name = text.split()[1]
            first = PROPERTY.search(text)
            connections = text[len(name) + 2:first.start() if first else len(text)].strip()
            route = ROUTE_START.search(text)
            routing = ""
            if route:
                after = PROPERTY.search(text, route.end())
                routing = text[route.start():after.start() if after else len(text)].strip()
            nets[name] = (connections, routing)
    if not inside or not nets:
        fail_with("%s has no NETS section" % path)
    return nets


def layers_used(routing):
    """Wire length in um by layer and via count by name, from one routing statement"""
    lengths = collections.Counter()
    vias = collections.Counter()
    for segment in re.split(r"\s+NEW\s+", re.sub(r"^\+ \w+\s+", "", routing)):
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = POINT.findall(segment)
        if len(points) > 1 or "RECT" in segment:
            lengths[layer] += 0
        x, y = None, None
        for index, (px, py) in enumerate(points):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if index and "RECT" not in segment:
                lengths[layer] += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        tail = re.sub(r"\([^)]*\)", " ", segment).split()[1:]
        for word in tail:
            if word not in ("RECT", "VIRTUAL", "MASK", "TAPER", "STYLE") and not word.lstrip("-").isdigit():
                vias[word] += 1
    return lengths, vias


def pin_count(connections):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the stage routed again")
    parser.add_argument("--before", required=True, help="the spare-cell revision's final DEF")
    parser.add_argument("--after", required=True, help="the metal-only revision's final DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    parser.add_argument("--signoff", default="", help="a sign-off report.json with the frozen check's figures")
    args = parser.parse_args()

    connections, spares, notes = read_patch(args.patch)
    patch_nets = [line.strip() for line in open(args.nets) if line.strip()]
    if not patch_nets:
        fail_with("%s lists no nets" % args.nets)
    before = read_nets(args.before)
    after = read_nets(args.after)

    # NETS OF THE PATCH
    problems = []
    rows = []
    layer_totals = collections.Counter()
    via_totals = collections.Counter()
    rerouted = 0
    for name in patch_nets:
        if name not in after:
            problems.append("%s of the patch is not in %s" % (name, args.after))
            continue
        pins, routing = pin_count(after[name][0]), after[name][1]
        old = before.get(name)
        if not routing:
            if pins >= 2:
                problems.append("%s of the patch has %d pins and no routing" % (name, pins))
                rows.append((name, pins, "NOT ROUTED", ""))
            elif old and old[1]:
                rerouted += 1
                rows.append((name, pins, "wire removed", "one pin left, nothing to route"))
            else:
                rows.append((name, pins, "unchanged", "one pin, nothing to route"))
            continue
        state = "new net" if old is None else ("unchanged" if old[1] == routing else "routed again")
        if state != "unchanged":
            rerouted += 1
        lengths, vias = layers_used(routing)
        layer_totals.update(lengths)
        via_totals.update(vias)
        used = ", ".join("%s %.1f" % (layer, length / args.units) for layer, length in sorted(lengths.items()))
        used += "; " + ", ".join("%s x%d" % item for item in sorted(vias.items())) if vias else ""
        rows.append((name, pins, state, used))

    # NETS HELD
    listed = set(patch_nets)
    held_routing, held_pins, only_one = [], [], []
    for name in sorted(set(before) | set(after)):
        if name in listed:
            continue
        if name not in before or name not in after:
            only_one.append(name)
        elif before[name][1] != after[name][1]:
            held_routing.append(name)
        elif before[name][0] != after[name][0]:
            held_pins.append(name)
    for name in held_routing:
        problems.append("%s is not in the patch's list, and its routing differs from the spare-cell revision's" % name)
    for name in held_pins:
        problems.append("%s is not in the patch's list, and its pins differ from the spare-cell revision's" % name)
    for name in only_one:
        problems.append("%s is not in the patch's list, and is in one DEF only" % name)

    # REPORT
    kinds = collections.Counter(spare[1] for spare in spares)
    out = []
    out.append("Metal-only ECO report\n=====================\n")
    out.append("Inputs (sha256):")
    for path in (args.patch, args.nets, args.before, args.after):
        out.append("  %s  %s" % (sha256(path), path))
    out.append("\nCONNECTIONS CHANGED (%d)" % len(connections))
    out.append("  %-52s %-36s %s" % ("pin", "from", "to"))
    for pin, old, new in connections:
        out.append("  %-52s %-36s %s" % (pin, old, new))
    out.append("\nSPARES USED (%d)" % len(spares))
    out.append("  %-26s %-21s %-30s %9s  %s" % ("spare", "cell", "output net", "distance", "measured from"))
    for name, cell, net, distance, origin in spares:
        out.append("  %-26s %-21s %-30s %6s um  %s" % (name, cell, net, distance, origin))
    for note in notes:
        if note.startswith("unbuffered"):
            out.append("  " + note)
    out.append("\nNETS ROUTED AGAIN (%d listed by the stage)" % len(patch_nets))
    out.append("  %-44s %4s  %-14s %s" % ("net", "pins", "state", "wire by layer (um); vias"))
    for name, pins, state, used in rows:
        out.append("  %-44s %4d  %-14s %s" % (name, pins, state, used))
    totals = len(out)
    out.append("\nTOTALS")
    out.append("  connections changed: %d" % len(connections))
    out.append("  spares used: %d (%s)" % (len(spares), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    out.append("  nets listed by the stage: %d, with routing that differs from the spare-cell revision's or new: %d"
               % (len(patch_nets), rerouted))
    out.append("  wire of those nets: %s um" % ", ".join("%s %.1f" % (layer, length / args.units)
                                                      for layer, length in sorted(layer_totals.items())))
    out.append("  vias of those nets: %s" % ", ".join("%s %d" % item for item in sorted(via_totals.items())))
    out.append("  nets outside the list: %d, with other routing %d, other pins %d, in one DEF only %d"
               % (len(set(before) | set(after)) - len(listed), len(held_routing), len(held_pins), len(only_one)))
    own = "  own count of nets routed again: %d" % (rerouted + len(held_routing))
    if args.signoff:
        try:
            figure = json.load(open(args.signoff))["checks"]["frozen"]["figures"]["nets_rerouted"]["value"]
            own += ", the sign-off's nets_rerouted: %s (%s)" % (figure, args.signoff)
        except (OSError, ValueError, KeyError, TypeError) as error:
            own += ", the sign-off's nets_rerouted: not read from %s (%s)" % (args.signoff, error)
    out.append(own)
    if problems:
        out.append("")
        out.extend("FAIL: " + problem for problem in problems)
    else:
        out.append("\nPASS: every net of the patch with two pins or more is routed, and every other net keeps its routing")
    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(out[totals:]))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
