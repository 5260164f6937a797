#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into inner wires."""
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        name = re.escape(port)
        text, count = re.subn(r",\s*%s\s*(?=[,)])" % name, "", text, count=1)
        if count == 0:
            text = re.sub(r"\(\s*%s\s*,\s*" % name, "(", text, count=1)
        text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % name, r"wire\1 %s;" % port, text)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUTPUT PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(drop_ports(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
