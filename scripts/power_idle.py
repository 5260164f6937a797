#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import Failure, classify, read_liberty, read_netlist  # noqa: E402

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CLASSES = ["clock", "macro", "sequential", "combinational"]
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def lines_of(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def read_groups(path):
    groups = {}
    for line in lines_of(path):
        found = re.match(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$", line)
        if found and found.group(1) in GROUPS:
            groups[found.group(1)] = float(found.group(5))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)} line")
    return groups


def read_instances(path):
    powers = {}
    for number, line in enumerate(lines_of(path), 1):
        found = re.match(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+(\S+)$", line)
        if found:
            powers[found.group(2).replace("\\", "")] = float(found.group(1))
        elif line.strip() and not re.match(r"^\s*(Internal|Power|-+$)", line):
            raise Failure(f"{path} line {number} unparsed: {line[:80]}")
    if not powers:
        raise Failure(f"{path} lists no instance")
    return powers


def read_annotation(path):
    annotated, unannotated = set(), set()
    counts = {}
    section = None
    for line in lines_of(path):
        if line == "Annotated pins:":
            section = "annotated"
        elif line == "Unannotated pins:":
            section = "unannotated"
        elif section == "annotated" and re.match(r"^ saif \S+$", line):
            annotated.add(line.split()[1])
        elif section == "unannotated" and re.match(r"^ \S+$", line):
            unannotated.add(line.strip())
        elif section is None and re.match(r"^\S+\s+\d+$", line):
            name, count = line.split()
            counts[name] = int(count)
        elif line.strip():
            raise Failure(f"unread line in {path}: {line}")
    if "saif" not in counts or counts.get("unannotated", 0) != len(unannotated) or counts["saif"] != len(annotated):
        raise Failure(f"{path} counts {counts} and lists {len(annotated)} annotated and {len(unannotated)} unannotated pins")
    return annotated, unannotated


def read_window(log, saif):
    start = end = duration = None
    lines = lines_of(log)
    for line in lines:
        found = re.match(r"^window (starts|ends) at (\d+) ps$", line)
        if found and found.group(1) == "starts":
            start = int(found.group(2))
        elif found:
            end = int(found.group(2))
    if "IDLE PASS" not in lines:
        raise Failure(f"{log} has no IDLE PASS")
    for line in lines_of(saif):
        found = re.match(r"^\(DURATION (\d+)\)$", line.strip())
        if found:
            duration = int(found.group(1))
            break
    if start is None or end is None:
        raise Failure(f"{log} gives no activity window")
    if duration != end - start:
        raise Failure(f"{saif} lasts {duration} ps, the window {end - start} ps")
    summary = [line for line in lines if line.startswith("in the window:")]
    return start, end, summary


def judge(args):
    folder = args.folder
    groups = read_groups(f"{folder}/power.txt")
    powers = read_instances(f"{folder}/instances.txt")
    annotated, unannotated = read_annotation(f"{folder}/annotation.txt")
    antenna = {line.split()[1] for line in lines_of(f"{folder}/cells.txt") if line.startswith("antenna_pin ")}
    held = lines_of(f"{folder}/held.txt")
    start, end, summary = read_window(args.log, args.saif)

    stray = sorted(unannotated - antenna)
    if stray:
        raise Failure(f"{len(stray)} pins not annotated, such as {', '.join(stray[:4])}")
    cells = read_liberty(args.liberty, args.macro_liberty)
    netlist = read_netlist(args.netlist, args.top, cells)
    macro_inputs = [pin for pin in held if netlist.instances.get(pin.rsplit("/", 1)[0]) is not None
                    and netlist.instances[pin.rsplit("/", 1)[0]].macro
                    and netlist.instances[pin.rsplit("/", 1)[0]].pins.get(pin.rsplit("/", 1)[1].split("[")[0]) == "input"]
    if macro_inputs:
        raise Failure(f"macro inputs unknown for the whole window, such as {', '.join(macro_inputs[:4])}")
    missing = [name for name in netlist.instances if name not in powers]
    if missing:
        raise Failure(f"{len(missing)} instances have no power, such as {', '.join(missing[:3])}")

    kind = classify(netlist, args.clocks)
    classes = {name: 0.0 for name in CLASSES}
    for name, watts in powers.items():
        classes[kind.get(name, "combinational")] += watts
    total = sum(powers.values())
    if abs(total - groups["Total"]) > 1e-3 * groups["Total"]:
        raise Failure(f"the instances add up to {1e3 * total:.3f} mW, the report's total is {1e3 * groups['Total']:.3f} mW")

    out = [f"Idle power at the typical corner of {args.netlist}, {1e3 * groups['Total']:.3f} mW", ""]
    out.append(f"{'class':15} {'sign-off_mW':>11} {'timer_group':>13} {'timer_mW':>9}")
    for name, group in zip(CLASSES, ["Clock", "Macro", "Sequential", "Combinational"]):
        out.append(f"{name:15} {1e3 * classes[name]:>11.3f} {group:>13} {1e3 * groups[group]:>9.3f}")
    out.append(f"{'total':15} {1e3 * total:>11.3f} {'Total':>13} {1e3 * groups['Total']:>9.3f}")
    out.append("")
    out.append("sign-off_mW: the sign-off's classes (clock network, macro, register, rest); timer_mW: the timer's own groups")
    out.append(f"activity from {start} to {end} ps of {args.log} ({(end - start) / 1e6:.3f} us)")
    out.extend(summary)
    out.append(f"pins annotated {len(annotated)}, without activity {len(unannotated)} (antenna diodes), "
               f"on nets unknown for the whole window {len(held)}")
    out.extend(lines_of(f"{folder}/pins.txt"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Idle power from a layout session on the idle bench's activity")
    parser.add_argument("--folder", required=True, help="the session's folder")
    parser.add_argument("--log", required=True, help="the idle bench's log")
    parser.add_argument("--saif", required=True, help="the pins' SAIF that the session read")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        judge(args)
    except Failure as failure:
        sys.exit(f"idle power FAILED: {failure}")
    print(f"idle power PASSED: every cell pin annotated, report in {args.output}")


if __name__ == "__main__":
    main()
