#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[(){},.;:\[\]]")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
PLAIN = re.compile(r"[A-Za-z0-9_]")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def saif_name(name):
    return "".join(c if PLAIN.match(c) else "\\" + c for c in name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path, top):
    """Every cell pin of the top module with the net it is on."""
    tokens = TOKEN.findall(open(path).read())
    start = next(i for i in range(len(tokens) - 1) if tokens[i] == "module" and name_of(tokens[i + 1]) == top)
    pins = []
    i = start
    while tokens[i] != ";":
        i += 1
    i += 1
    while tokens[i] != "endmodule":
        if tokens[i] in ("input", "output", "inout", "wire"):
            while tokens[i] != ";":
                i += 1
            i += 1
            continue
        instance = name_of(tokens[i + 1])
        i += 3
        while tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
            pin = tokens[i + 1]
            i += 3
            nets = []
            if tokens[i] == "{":
                i += 1
                while tokens[i] != "}":
                    if tokens[i] != ",":
                        nets.append(name_of(tokens[i]))
                    i += 1
                i += 1
            elif tokens[i] != ")":
                nets.append(name_of(tokens[i]))
                i += 1
            i += 1
            if len(nets) == 1:
                pins.append((instance, pin, nets[0]))
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins.append((instance, f"{pin}[{bit}]", net))
        i += 2
    return pins


def read_saif(path, scope):
    """The header and the nets that the scope holds directly."""
    header = []
    nets = {}
    path_now = []
    in_net = False
    for line in open(path):
        line = line.strip()
        if line.startswith("(INSTANCE "):
            path_now.append(unescape(line.split(None, 1)[1]))
            in_net = False
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif path_now:
                path_now.pop()
        elif in_net and path_now == scope:
            found = SAIF_NET.match(line)
            if not found:
                sys.exit(f"saif_pins: unread line in {path}: {line}")
            name = unescape(found.group(1))
            nets[name] = tuple(int(value) for value in found.groups()[1:])
        elif not path_now and not in_net:
            header.append(line)
    return header, nets


def main():
    parser = argparse.ArgumentParser(description="SAIF of a flat netlist's cell pins from the SAIF of its nets")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--saif", required=True, help="the simulator's SAIF, nets only")
    parser.add_argument("--scope", required=True, help="instance path of the top in the SAIF, with /")
    parser.add_argument("--output", required=True)
    parser.add_argument("--held", required=True, help="list of the pins on nets unknown for the whole run")
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = read_saif(args.saif, scope)
    if not nets:
        sys.exit(f"saif_pins: no nets under {args.scope} in {args.saif}")
    durations = [int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION ")]
    if len(durations) != 1 or durations[0] <= 0:
        sys.exit(f"saif_pins: no duration in {args.saif}")
    duration = durations[0]

    # Time spent unknown is shared out over 0 and 1 as the known time is, and
    # the toggles are scaled to the whole run, so that a net that is X for a
    # while reads as it does when known rather than as quiet. A net unknown
    # for the whole run never changed between known values, so it is written
    # as held (no toggle, duty 0.5) and its pins are listed for the judge.
    known = {}
    held = set()
    unknown_share = []
    for name, (low, high, unknown, toggles) in nets.items():
        seen = low + high
        unknown_share.append(unknown / duration)
        if seen == 0:
            held.add(name)
            known[name] = (duration // 2, duration - duration // 2, 0, 0)
            continue
        scale = duration / seen
        low = round(low * scale)
        known[name] = (low, duration - low, 0, round(toggles * scale))

    pins = read_netlist(args.netlist, args.top)
    by_instance = {}
    missing = 0
    held_pins = []
    for instance, pin, net in pins:
        if net not in known:
            missing += 1
            continue
        by_instance.setdefault(instance, []).append((pin, known[net]))
        if net in held:
            held_pins.append(f"{instance}/{pin}")
    with open(args.held, "w") as out:
        out.write("".join(f"{pin}\n" for pin in held_pins))

    def entry(name, values):
        return f"({saif_name(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    with open(args.output, "w") as out:
        out.write("\n".join(header) + "\n")
        for level in scope:
            out.write(f"(INSTANCE {saif_name(level)}\n")
        out.write("(NET\n")
        for name in sorted(known):
            out.write(entry(name, known[name]) + "\n")
        out.write(")\n")
        for instance in sorted(by_instance):
            out.write(f"(INSTANCE {saif_name(instance)}\n(NET\n")
            for pin, values in by_instance[instance]:
                out.write(entry(pin, values) + "\n")
            out.write(")\n)\n")
        out.write(")\n" * (len(scope) + 1))

    mean = 100 * sum(unknown_share) / len(unknown_share)
    over = sum(1 for share in unknown_share if share > 0.1)
    print(f"nets {len(nets)} over {duration} ps")
    print(f"unknown share mean {mean:.2f}% nets_over_10% {over}")
    print(f"held nets {len(held)} pins {len(held_pins)}")
    print(f"cell pins {len(pins)} cells {len(by_instance)} given {len(pins) - missing} without {missing}")

if __name__ == "__main__":
    main()
