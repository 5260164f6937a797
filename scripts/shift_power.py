#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Failure(Exception):
    pass


def lines_of(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def read_sources(folder):
    sources = {}
    for line in lines_of(f"{folder}/sources.txt"):
        key, value = line.split(None, 1)
        sources[key] = value
    for key in ("database", "netlist", "activity", "log"):
        if key not in sources:
            raise Failure(f"{folder}/sources.txt names no {key}")
    return sources


def read_power(path):
    groups = {}
    for line in lines_of(path):
        found = re.match(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$", line)
        if found and found.group(1) in GROUPS:
            groups[found.group(1)] = [float(value) for value in found.groups()[1:]]
    for group in GROUPS:
        if group not in groups:
            raise Failure(f"{path} has no {group} line")
    return groups


def read_instances(path):
    powers = {}
    for line in lines_of(path):
        found = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$", line)
        if found:
            powers[found.group(5)] = float(found.group(4))
    return powers


def read_annotation(path):
    """Pins with activity of their own by source, and pins without."""
    annotated = {}
    unannotated = set()
    counts = {}
    section = None
    for line in lines_of(path):
        if line == "Annotated pins:":
            section = "annotated"
        elif line == "Unannotated pins:":
            section = "unannotated"
        elif section == "annotated" and re.match(r"^ \S+ \S+$", line):
            source, pin = line.split()
            annotated[pin] = source
        elif section == "unannotated" and re.match(r"^ \S+$", line):
            unannotated.add(line.strip())
        elif section is None and re.match(r"^\S+\s+\d+$", line):
            name, count = line.split()
            counts[name] = int(count)
        elif line.strip():
            raise Failure(f"unread line in {path}: {line}")
    if section is None or "unannotated" not in counts:
        raise Failure(f"{path} has no pin lists")
    if counts["unannotated"] != len(unannotated):
        raise Failure(f"{path} counts {counts['unannotated']} unannotated pins and lists {len(unannotated)}")
    return annotated, unannotated


def read_cells(path):
    macro_pins = {}
    antenna_pins = set()
    for line in lines_of(path):
        fields = line.split()
        if fields[0] == "macro_pin" and len(fields) == 3:
            macro_pins[fields[1]] = fields[2]
        elif fields[0] == "antenna_pin" and len(fields) == 2:
            antenna_pins.add(fields[1])
        else:
            raise Failure(f"unread line in {path}: {line}")
    return macro_pins, antenna_pins


def read_window(log, activity):
    loaded = ended = duration = None
    for line in lines_of(log):
        found = re.match(r"^chains loaded at (\d+) ps$", line)
        if found:
            loaded = int(found.group(1))
        found = re.match(r"^run ends at (\d+) ps$", line)
        if found:
            ended = int(found.group(1))
    with open(activity) as saif:
        for line in saif:
            found = re.match(r"^\(DURATION (\d+)\)$", line.strip())
            if found:
                duration = int(found.group(1))
                break
    if loaded is None or ended is None:
        raise Failure(f"{log} gives no activity window")
    if duration != ended - loaded:
        raise Failure(f"{activity} lasts {duration} ps, the run's window {ended - loaded} ps")
    return loaded, ended


def judge(name, folder, expected_macros):
    sources = read_sources(folder)
    groups = read_power(f"{folder}/power.txt")
    macro_pins, antenna_pins = read_cells(f"{folder}/cells.txt")
    annotated, unannotated = read_annotation(f"{folder}/annotation.txt")
    held = set(lines_of(f"{folder}/held.txt"))
    window = read_window(sources["log"], sources["activity"])
    summary = lines_of(f"{folder}/pins.txt")

    macros = sorted({pin.rsplit("/", 1)[0] for pin in macro_pins})
    if len(macros) != expected_macros:
        raise Failure(f"{name}: {len(macros)} macros in the database, {expected_macros} expected")
    missing = [pin for pin in macro_pins if annotated.get(pin) != "saif"]
    if missing:
        raise Failure(f"{name}: {len(missing)} macro pins not annotated from the activity, such as {', '.join(missing[:4])}")
    stray = sorted(unannotated - antenna_pins)
    if stray:
        raise Failure(f"{name}: {len(stray)} pins not annotated, such as {', '.join(stray[:4])}")
    quiet = sorted(pin for pin in held if macro_pins.get(pin) == "input")
    if quiet:
        raise Failure(f"{name}: macro inputs unknown for the whole run, such as {', '.join(quiet[:4])}")
    instances = read_instances(f"{folder}/macros.txt")
    if sorted(instances) != macros:
        raise Failure(f"{name}: the macro report lists {len(instances)} of {len(macros)} macros")

    return {
        "name": name,
        "sources": sources,
        "groups": groups,
        "macros": instances,
        "annotated": sum(1 for source in annotated.values() if source == "saif"),
        "unannotated": len(unannotated),
        "macro_pins": len(macro_pins),
        "held": len(held),
        "window": window,
        "summary": summary,
    }


def write_report(results, path):
    milli = lambda watts: f"{1000 * watts:.3f}"
    out = ["Shift power at the typical corner (1.20 V, 25 C), clk and clk_cfg at 25 MHz (constraints/shift.sdc)", ""]
    out.append(f"{'revision':10} {'total_mW':>9} {'macros_mW':>9} {'share':>6} {'sequential':>10} "
               f"{'combinational':>13} {'clock':>7} {'annotated':>9} {'unannotated':>11} {'macro_pins':>10} {'held_pins':>9}")
    for result in results:
        groups = result["groups"]
        total = groups["Total"][3]
        macro = groups["Macro"][3]
        out.append(f"{result['name']:10} {milli(total):>9} {milli(macro):>9} {100 * macro / total:5.1f}% "
                   f"{milli(groups['Sequential'][3]):>10} {milli(groups['Combinational'][3]):>13} "
                   f"{milli(groups['Clock'][3]):>7} {result['annotated']:>9} {result['unannotated']:>11} "
                   f"{result['macro_pins']:>10} {result['held']:>9}")
    out.append("")
    out.append(f"{'macro':24}" + "".join(f" {result['name'] + '_mW':>9}" for result in results))
    for macro in sorted(results[0]["macros"]):
        out.append(f"{macro:24}" + "".join(f" {milli(result['macros'].get(macro, float('nan'))):>9}" for result in results))
    out.append("")
    for result in results:
        loaded, ended = result["window"]
        out.append(f"{result['name']}: activity from {loaded} to {ended} ps of {result['sources']['log']}")
        for key in ("database", "netlist", "activity"):
            out.append(f"{result['name']}: {key} {result['sources'][key]}")
        out.extend(f"{result['name']}: {line}" for line in result["summary"])
    for earlier, later in zip(results, results[1:]):
        if earlier["sources"]["database"] == later["sources"]["database"]:
            out.append("")
            out.append(f"{later['name']} was read on the database of {earlier['name']}, so its row is no layout's own.")
    with open(path, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out[:2 + 1 + len(results)]))


def main():
    parser = argparse.ArgumentParser(description="Shift power of the revisions from their layout sessions")
    parser.add_argument("--revision", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--macros", type=int, default=12)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        results = [judge(name, folder, args.macros) for name, folder in args.revision]
    except Failure as failure:
        sys.exit(f"shift power FAILED: {failure}")
    write_report(results, args.output)
    print(f"shift power PASSED: every macro pin annotated in {len(results)} revisions, report in {args.output}")


if __name__ == "__main__":
    main()
