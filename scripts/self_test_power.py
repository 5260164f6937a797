#!/usr/bin/env python3
import argparse
import re
import sys

from shift_power import Failure, lines_of, read_annotation, read_cells, read_instances, read_power, read_sources

CLASSES = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
FUNCTIONAL_DATA = re.compile(r"^A_(ADDR|DIN|BM)\[\d+\]$")


def read_window(log):
    windows = []
    for line in lines_of(log):
        found = re.match(r"^test window from (\d+) to (\d+) ps$", line)
        if found:
            windows.append((int(found.group(1)), int(found.group(2))))
    if len(windows) != 1:
        raise Failure(f"{log} gives {len(windows)} test windows, one expected")
    return windows[0]


def read_run(log):
    """The clean run's cycle count, its bounds from the polls and its record."""
    run = {}
    for line in lines_of(log):
        found = re.match(r"^DONE rose (\d+) cycles after the start's acknowledge$", line)
        if found:
            run["cycles"] = int(found.group(1))
        found = re.match(r"^DONE rose between (\d+) and (\d+) cycles after the start's acknowledge$", line)
        if found:
            run["bounds"] = (int(found.group(1)), int(found.group(2)))
        found = re.match(r"^RESULT (\S+) (.*)$", line)
        if found:
            run["result"] = found.group(2)
        found = re.match(r"^run \S+: SELECT ([0-9a-f]+) INVERT ([0-9a-f]+),", line)
        if found:
            run["select"], run["invert"] = found.group(1), found.group(2)
    for key in ("cycles", "bounds", "result", "select"):
        if key not in run:
            raise Failure(f"{log} gives no {key}")
    return run


def read_duration(path):
    with open(path) as saif:
        for line in saif:
            found = re.match(r"^\(DURATION (\d+)\)$", line.strip())
            if found:
                return int(found.group(1))
    raise Failure(f"{path} has no duration")


def judge(folder, run_log, expected_macros):
    sources = read_sources(folder)
    groups = read_power(f"{folder}/power.txt")
    macro_pins, antenna_pins = read_cells(f"{folder}/cells.txt")
    annotated, unannotated = read_annotation(f"{folder}/annotation.txt")
    held = set(lines_of(f"{folder}/held.txt"))
    run = read_run(run_log)

    # The activity run must have followed the clean run to the same DONE.
    window = read_window(sources["log"])
    if read_window(run_log) != window:
        raise Failure(f"the test window of {sources['log']} is not that of {run_log}")
    duration = read_duration(sources["activity"])
    if duration != window[1] - window[0]:
        raise Failure(f"{sources['activity']} lasts {duration} ps, the test window {window[1] - window[0]} ps")

    macros = sorted({pin.rsplit("/", 1)[0] for pin in macro_pins})
    if len(macros) != expected_macros:
        raise Failure(f"{len(macros)} macros in the database, {expected_macros} expected")
    missing = [pin for pin in macro_pins if annotated.get(pin) != "saif"]
    if missing:
        raise Failure(f"{len(missing)} macro pins not annotated from the activity, such as {', '.join(missing[:4])}")
    stray = sorted(unannotated - antenna_pins)
    if stray:
        raise Failure(f"{len(stray)} pins not annotated, such as {', '.join(stray[:4])}")
    # With no functional access since the reset, the functional address, data
    # and mask pins may stay unknown for the whole test. Every enable and
    # every self-test pin must be known.
    held_inputs = [pin for pin in held if macro_pins.get(pin) == "input"]
    quiet = sorted(pin for pin in held_inputs if not FUNCTIONAL_DATA.match(pin.rsplit("/", 1)[1]))
    if quiet:
        raise Failure(f"macro inputs unknown for the whole test, such as {', '.join(quiet[:4])}")
    instances = read_instances(f"{folder}/macros.txt")
    if sorted(instances) != macros:
        raise Failure(f"the macro report lists {len(instances)} of {len(macros)} macros")

    return {
        "sources": sources,
        "groups": groups,
        "macros": instances,
        "run": run,
        "window": window,
        "annotated": sum(1 for source in annotated.values() if source == "saif"),
        "unannotated": len(unannotated),
        "macro_pins": len(macro_pins),
        "held": len(held),
        "held_inputs": len(held_inputs),
        "summary": lines_of(f"{folder}/pins.txt"),
    }


def write_report(result, title, path):
    milli = lambda watts: f"{1000 * watts:.3f}"
    groups = result["groups"]
    total = groups["Total"][3]
    run = result["run"]
    start, end = result["window"]
    out = [title, ""]
    out.append(f"SELECT {run['select']} INVERT {run['invert']}, {run['result']}")
    out.append(f"DONE {run['cycles']} clk cycles after the start's acknowledge "
               f"(the polls put it between {run['bounds'][0]} and {run['bounds'][1]})")
    out.append(f"activity from {start} to {end} ps, {(end - start) / 1e6:.3f} us")
    out.append("")
    out.append(f"{'class':14} {'internal_mW':>11} {'switching_mW':>12} {'leakage_mW':>10} {'total_mW':>9} {'share':>6}")
    for name in CLASSES:
        internal, switching, leakage, power = groups[name]
        out.append(f"{name:14} {milli(internal):>11} {milli(switching):>12} {milli(leakage):>10} "
                   f"{milli(power):>9} {100 * power / total:5.1f}%")
    out.append("")
    out.append(f"{'macro':24} {'total_mW':>9}")
    for macro in sorted(result["macros"]):
        out.append(f"{macro:24} {milli(result['macros'][macro]):>9}")
    banks = sum(power for macro, power in result["macros"].items() if ".u_bank" in macro)
    maps = sum(power for macro, power in result["macros"].items() if ".u_map" in macro)
    out.append(f"{'eight banks':24} {milli(banks):>9}")
    out.append(f"{'four map macros':24} {milli(maps):>9}")
    out.append("")
    out.append(f"pins annotated {result['annotated']}, unannotated {result['unannotated']}, "
               f"macro pins {result['macro_pins']}, held {result['held']} "
               f"(functional address, data and mask pins of the macros {result['held_inputs']})")
    for key in ("database", "netlist", "activity", "log"):
        out.append(f"{key} {result['sources'][key]}")
    out.extend(result["summary"])
    with open(path, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Power of the memory self-test from its gate-level activity")
    parser.add_argument("folder", help="the power session's folder")
    parser.add_argument("--run", required=True, help="log of the clean gate-level run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--macros", type=int, default=12)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        result = judge(args.folder, args.run, args.macros)
    except Failure as failure:
        sys.exit(f"self-test power FAILED: {failure}")
    write_report(result, args.title, args.output)
    print(f"self-test power PASSED: every macro pin annotated, report in {args.output}")


if __name__ == "__main__":
    main()
