#!/usr/bin/env python3
"""Write a copy of a flat gate netlist edited for a proof against another netlist."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
TIES = {"high": "L_HI", "low": "L_LO"}


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.edits = []
        self.added_wires = []
        self.added_cells = []
        for match in INSTANCE.finditer(text):
            if match.group(1) in KEYWORDS:
                continue
            pins = {}
            for pin in CONNECTION.finditer(match.group(3)):
                start = match.start(3) + pin.start(2)
                pins[pin.group(1)] = (pin.group(2).lstrip("\\"), start, start + len(pin.group(2)))
            self.cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
        if not self.cells:
            sys.exit("proof_netlist: no cells read")
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, (net, _, _) in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)

    def cell(self, name):
        if name not in self.cells:
            sys.exit("proof_netlist: no instance %s" % name)
        return self.cells[name]

    def net(self, name, pin):
        pins = self.cell(name)[1]
        if pin not in pins:
            sys.exit("proof_netlist: %s has no pin %s" % (name, pin))
        return pins[pin][0]

    def driver(self, net):
        if net not in self.drivers:
            sys.exit("proof_netlist: nothing drives %s" % net)
        return self.drivers[net]

    def readers(self, net):
        return [(name, pin) for name, (_, pins) in self.cells.items()
                for pin, (value, _, _) in pins.items() if value == net and pin not in OUTPUT_PINS]

    def connect(self, name, pin, net):
        _, start, end = self.cell(name)[1][pin]
        self.edits.append((start, end, escape(net)))

    def add(self, master, name, pins):
        for net in pins.values():
            if net.startswith("proof_") and net not in self.added_wires:
                self.added_wires.append(net)
        body = ", ".join(".%s(%s)" % (pin, escape(net)) for pin, net in pins.items())
        self.added_cells.append(" %s %s (%s);\n" % (master, name, body))

    def write(self, path):
        text = self.text
        for start, end, value in sorted(self.edits, reverse=True):
            text = text[:start] + value + text[end:]
        if self.added_cells:
            first = next(match for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
            wires = "".join(" wire %s;\n" % escape(net) for net in self.added_wires)
            text = text[:first.start()] + "\n" + wires + text[first.start():]
            end = text.rindex("endmodule")
            text = text[:end] + "".join(self.added_cells) + text[end:]
        with open(path, "w") as target:
            target.write(text)


# WRITE MASK
def and_tree(netlist, literals, stem):
    level = 0
    while len(literals) > 1:
        grouped = []
        for index in range(0, len(literals), 4):
            group = literals[index:index + 4]
            if len(group) == 1:
                grouped.append(group[0])
                continue
            output = "%s_%d_%d" % (stem, level, index // 4)
            pins = dict(zip("ABCD", group))
            pins["X"] = output
            netlist.add("sg13g2_and%d_1" % len(group), output, pins)
            grouped.append(output)
        literals = grouped
        level += 1
    return literals[0]


def mask_write(netlist, args):
    address = int(args.mask_write, 16)
    access_net = netlist.net(args.access, "Q")
    literals = [netlist.net(args.write, "Q")]
    for bit in range(args.address_bits):
        net = netlist.net(args.address % bit, "Q")
        if address >> bit & 1:
            literals.append(net)
        else:
            zero = "proof_address_zero_%d" % bit
            netlist.add("sg13g2_inv_1", zero, {"A": net, "Y": zero})
            literals.append(zero)
    hit = and_tree(netlist, literals, "proof_write_hit")
    netlist.add("sg13g2_inv_1", "proof_no_write", {"A": hit, "Y": "proof_no_write"})
    netlist.connect(args.access, "Q", "proof_access_stored")
    netlist.add("sg13g2_and2_1", "proof_access_seen", {"A": "proof_access_stored", "B": "proof_no_write", "X": access_net})
    print("%s (%s) reads low while %s and the address 0x%04X are held: %d readers"
          % (args.access, access_net, args.write, address, len(netlist.readers(access_net))))


# MARKER TIES
def swap_ties(netlist, args, bit):
    names = {kind: "%s.g_bit[%d].u_%s" % (args.marker, bit, kind) for kind in TIES}
    nets = {kind: netlist.net(names[kind], pin) for kind, pin in TIES.items()}
    read = [kind for kind in TIES if netlist.readers(nets[kind])]
    if len(read) != 1:
        sys.exit("proof_netlist: bit %d of the marker is read from %d tie cells" % (bit, len(read)))
    for kind, pin in TIES.items():
        other = "low" if kind == "high" else "high"
        netlist.connect(names[kind], pin, nets[other])
    print("marker bit %d read from %s, now from %s" % (bit, names[read[0]], names["low" if read[0] == "high" else "high"]))


# FAULTS
def swap_inputs(netlist, net, first, second):
    name, _ = netlist.driver(net)
    first_net, second_net = netlist.net(name, first), netlist.net(name, second)
    netlist.connect(name, first, second_net)
    netlist.connect(name, second, first_net)
    print("%s (driver of %s): %s now %s, %s now %s" % (name, net, first, second_net, second, first_net))


def move_input(netlist, net, pin, source):
    name, _ = netlist.driver(net)
    if source not in netlist.drivers:
        sys.exit("proof_netlist: nothing drives %s" % source)
    old = netlist.net(name, pin)
    netlist.connect(name, pin, source)
    print("%s/%s (driver of %s) moved from %s to %s" % (name, pin, net, old, source))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mask-write", metavar="ADDRESS", help="hex address whose writes the access strobe hides")
    parser.add_argument("--access", default="port.reg_access$_DFF_PP0_")
    parser.add_argument("--write", default="port.reg_write$_DFFE_PP0P_")
    parser.add_argument("--address", default="port.reg_address[%d]$_DFFE_PP0P_")
    parser.add_argument("--address-bits", type=int, default=16)
    parser.add_argument("--swap-ties", type=int, nargs="*", default=[], metavar="BIT")
    parser.add_argument("--marker", default="registers.marker")
    parser.add_argument("--swap-inputs", nargs=3, metavar=("NET", "PIN", "PIN"),
                        help="swap two input pins of the cell that drives NET")
    parser.add_argument("--move-input", nargs=3, metavar=("NET", "PIN", "SOURCE"),
                        help="move an input pin of the cell that drives NET to the net SOURCE")
    args = parser.parse_args()

    try:
        netlist = Netlist(open(args.netlist).read())
    except OSError as error:
        sys.exit("proof_netlist: %s" % error)
    for bit in args.swap_ties:
        swap_ties(netlist, args, bit)
    if args.swap_inputs:
        swap_inputs(netlist, *args.swap_inputs)
    if args.move_input:
        move_input(netlist, *args.move_input)
    if args.mask_write:
        mask_write(netlist, args)
    netlist.write(args.output)


if __name__ == "__main__":
    main()
