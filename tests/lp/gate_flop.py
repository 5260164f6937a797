#!/usr/bin/env python3
"""Put one flop of a netlist behind a new clock gate opened by its own reset."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="the register's name, as in the RTL (datapath.fetch.address_port.skid_valid)")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"(sg13g2_s?dfrbpq_\d\s+\\%s\$\S*\s*\()([^;]*?);" % re.escape(args.flop))
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit("gate_flop: %d flops named %s" % (len(matches), args.flop))
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)))
    if "CLK" not in pins or "RESET_B" not in pins:
        sys.exit("gate_flop: %s has no CLK or RESET_B pin" % args.flop)

    # The gate's enable is the flop's own reset, low for as long as the
    # reset is asserted, so the flop sees no clock edge in reset.
    body = re.sub(r"\.CLK\s*\(\s*[^()]*?\s*\)", ".CLK(lp_gated_clock)", match.group(2))
    text = text[:match.start(2)] + body + text[match.end(2):]
    gate = ("  sg13g2_slgcp_1 lp_reset_closed_gate (.GATE(%s), .SCE(scan_en), .CLK(%s), .GCLK(lp_gated_clock));\n"
            % (pins["RESET_B"], pins["CLK"]))
    end = text.rindex("endmodule")
    text = text[:end] + gate + text[end:]
    header = text.index(";", text.index("module ")) + 1
    text = text[:header] + "\n  wire lp_gated_clock;" + text[header:]
    open(args.output, "w").write(text)
    print("gate_flop: %s clocked from %s through a gate enabled by %s" % (args.flop, pins["CLK"], pins["RESET_B"]))


if __name__ == "__main__":
    main()
