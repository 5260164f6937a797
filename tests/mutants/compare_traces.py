#!/usr/bin/env python3
"""Name the first output that differs between two traces of port_trace.sv; exit 3 where none does."""
import argparse
import sys

IDENTICAL = 3                # exit status where the traces agree


def read_trace(path):
    rows = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if len(words) < 3 or not words[0].isdigit() or any("=" not in word for word in words[2:]):
                sys.exit(f"{path}:{number}: not a trace line: {line.strip()}")
            rows.append((int(words[0]), words[1], dict(word.split("=", 1) for word in words[2:])))
    if not rows:
        sys.exit(f"{path}: empty trace")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("mutant")
    args = parser.parse_args()

    original = read_trace(args.original)
    mutant = read_trace(args.mutant)

    for (cycle, clock, ports), (_, other_clock, other_ports) in zip(original, mutant):
        if clock != other_clock:
            print(f"first difference at clk cycle {cycle}: the clocks' edges fall apart")
            return 0
        for name, value in ports.items():
            if other_ports.get(name) != value:
                print(f"first difference at clk cycle {cycle}: {name} {value} against {other_ports.get(name)}")
                return 0
    if len(original) != len(mutant):
        print(f"the traces end apart: {len(original)} against {len(mutant)} lines")
        return 0
    print(f"no port difference in {len(original)} lines")
    return IDENTICAL


if __name__ == "__main__":
    sys.exit(main())
