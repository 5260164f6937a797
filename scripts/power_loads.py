#!/usr/bin/env python3
import argparse
import csv
import re
import sys

INDEX = re.compile(r"\[\d+\]")


def key_of(path, name, ranged):
    """Register name in the form of the netlist's banks: every index as []."""
    full = ".".join(path + [name])
    return INDEX.sub("[]", full) + ("[]" if ranged else "")


def read(vcd, scope, clocks):
    """For every signal under the scope, the clock cycles in which it changed."""
    scope = scope.split(".")
    keys_of = {}
    clock_codes = {}
    path = []
    line_number = 0
    handle = open(vcd)
    for line in handle:
        line_number += 1
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if words[-1] != "$end" or len(words) not in (6, 7):
                sys.exit(f"power_loads: unread line {line_number} of {vcd}: {line.strip()}")
            code, name = words[3], words[4]
            for depth in range(len(path) - len(scope) + 1):
                if path[depth:depth + len(scope)] == scope:
                    inner = path[depth + len(scope):]
                    if not inner and name in clocks:
                        clock_codes[code] = name
                    keys_of.setdefault(code, set()).add(key_of(inner, name, len(words) == 7))
                    break
        elif words[0] == "$enddefinitions":
            break
    missing = [clock for clock in clocks if clock not in clock_codes.values()]
    if missing:
        sys.exit(f"power_loads: no clock {', '.join(missing)} directly under {'.'.join(scope)} in {vcd}")

    # A register changes in the time step of its clock edge, so changes are
    # gathered per time step and given to the edge of that step, if any.
    level = {clock: None for clock in clocks}
    edges = {clock: 0 for clock in clocks}
    changed = {}
    last = {}
    step = []
    rose = set()

    def close_step():
        for clock in rose:
            edges[clock] += 1
        rose.clear()
        for code in step:
            for key in keys_of[code]:
                for clock in clocks:
                    if last.get((key, clock)) != edges[clock]:
                        last[(key, clock)] = edges[clock]
                        changed[(key, clock)] = changed.get((key, clock), 0) + 1
        step.clear()

    first_step = True
    for line in handle:
        line_number += 1
        if not line.strip():
            continue
        head = line[0]
        if head == "#":
            if not first_step:
                close_step()
            first_step = False
            continue
        if head in "01xzXZ":
            code, value = line[1:].strip(), head
        elif head in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                sys.exit(f"power_loads: unread line {line_number} of {vcd}: {line.strip()}")
            value, code = parts
        elif line.startswith("$"):
            continue
        else:
            sys.exit(f"power_loads: unread line {line_number} of {vcd}: {line.strip()}")
        if code in clock_codes:
            clock = clock_codes[code]
            if value == "1" and level[clock] == "0":
                rose.add(clock)
            level[clock] = value
        if code in keys_of and not first_step:
            step.append(code)
    close_step()
    return changed, edges, sorted(set().union(*keys_of.values()))


def main():
    parser = argparse.ArgumentParser(description="Clock cycles in which each register of an RTL run changed, from its VCD")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance, such as slice_conceal_tb.dut")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        changed, edges, keys = read(args.vcd, args.scope, args.clocks)
    except OSError as error:
        sys.exit(f"power_loads: can't read {args.vcd}: {error.strerror}")
    if not all(edges.values()):
        sys.exit(f"power_loads: a clock never rose in {args.vcd}: {edges}")
    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["register", "clock", "changed_cycles", "cycles"])
        for key in keys:
            for clock in args.clocks:
                writer.writerow([key, clock, changed.get((key, clock), 0), edges[clock]])
    print(f"power_loads: {len(keys)} signals, " + ", ".join(f"{clock} {count} cycles" for clock, count in edges.items()))


if __name__ == "__main__":
    main()
