#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")


def statements(text):
    start = 0
    for match in re.finditer(r";", text):
        yield start, match.end(), text[start:match.end() - 1]
        start = match.end()


def cells(text):
    for start, end, body in statements(text):
        match = INSTANCE.match(body)
        if match:
            pins = dict(PIN.findall(match.group(3)))
            yield start, end, match.group(1), match.group(2), pins


def reconnect(text, cell, pin, value):
    start, end = cell[0], cell[1]
    # An escaped name ends at white space, so one is kept before the bracket.
    connection = ".%s(%s )" % (pin, value) if value.startswith("\\") else ".%s(%s)" % (pin, value)
    body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda match: connection, text[start:end])
    if count != 1:
        sys.exit("%s: no single %s pin" % (cell[3], pin))
    return text[:start] + body + text[end:]


# A scan flop in the middle of the file loses its scan input, so its chain is cut.
def cut_chain(text):
    flops = [cell for cell in cells(text) if cell[2].startswith("sg13g2_sdf")]
    if not flops:
        sys.exit("no scan flops")
    victim = flops[len(flops) // 2]
    print("cut: %s loses %s on SCD" % (victim[3], victim[4]["SCD"]), file=sys.stderr)
    return reconnect(text, victim, "SCD", "1'b0")


# A scan flop is bridged over: the next flop takes its scan input, so the chain
# is one shorter and the flop belongs to no chain.
def skip_flop(text):
    flops = [cell for cell in cells(text) if cell[2].startswith("sg13g2_sdf")]
    by_scan_input = {cell[4].get("SCD"): cell for cell in flops}
    for victim in flops[len(flops) // 2:]:
        follower = by_scan_input.get(victim[4]["Q"])
        if follower:
            print("skip: %s, %s takes %s" % (victim[3], follower[3], victim[4]["SCD"]), file=sys.stderr)
            return reconnect(text, follower, "SCD", victim[4]["SCD"])
    sys.exit("no flop drives the next scan input directly")


# The flop behind a port, through buffers, inverters and hold delay cells, gets
# its reset tied off.
def reset_off(text, port):
    driver = {}
    for cell in cells(text):
        for pin in ("Q", "X", "Y"):
            if pin in cell[4]:
                driver[cell[4][pin]] = cell
    net = port
    for _ in range(16):
        if net not in driver:
            sys.exit("%s: no driver of %s" % (port, net))
        cell = driver[net]
        if FLOP.fullmatch(cell[2]):
            print("reset off: %s behind %s" % (cell[3], port), file=sys.stderr)
            return reconnect(text, cell, "RESET_B", "1'b1")
        if not re.fullmatch(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+", cell[2]):
            sys.exit("%s: %s is driven by %s" % (port, net, cell[2]))
        net = cell[4]["A"]
    sys.exit("%s: no flop within 16 cells" % port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut-chain", "skip-flop", "reset-off"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="fs_arvalid")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.mode == "cut-chain":
        text = cut_chain(text)
    elif args.mode == "skip-flop":
        text = skip_flop(text)
    else:
        text = reset_off(text, args.port)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
