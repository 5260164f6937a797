#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+\s|\S+)")
ENABLE = re.compile(r"\.A_MEN\(([^()]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy of a final netlist with each SRAM's A_MEN behind a gate of test_mode")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--expect", type=int, default=12, help="macros that must be found")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    gates = []
    macro = None
    for number, line in enumerate(lines):
        found = MACRO.match(line)
        if found:
            macro = found.group(2).strip()
        if macro is None:
            continue
        enable = ENABLE.search(line)
        if enable:
            net = enable.group(1).strip()
            index = len(gates)
            lines[number] = line[:enable.start()] + f".A_MEN(feco_men_{index})" + line[enable.end():]
            gates.append((macro, net))
            macro = None
        elif line.rstrip().endswith(");"):
            sys.exit(f"stand_in_netlist: no A_MEN on {macro}")

    if len(gates) != args.expect:
        sys.exit(f"stand_in_netlist: {len(gates)} macros found, {args.expect} expected")

    # NEW CELLS
    # The routed ECO buffers test_mode to the gates. The copy takes the port
    # directly, which changes no logic.
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = [f" sg13g2_nor2b_1 feco_men_gate_{index} (.A(test_mode), .B_N({net}), .Y(feco_men_{index}));"
                      for index, (macro, net) in enumerate(gates)]
    first_wire = next(i for i, line in enumerate(lines) if line.startswith(" wire "))
    lines[first_wire:first_wire] = [f" wire feco_men_{index};" for index in range(len(gates))]

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    for index, (macro, net) in enumerate(gates):
        print(f"feco_men_gate_{index}: {macro} A_MEN from {net} and test_mode")


if __name__ == "__main__":
    main()
