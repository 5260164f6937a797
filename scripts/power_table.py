#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import Failure, bank_of, classify, clock_source, read_liberty, read_netlist, units  # noqa: E402

CLASSES = [("clock", "clock_power_mw"), ("macro", "macro_power_mw"), ("sequential", "sequential_power_mw"),
           ("combinational", "combinational_power_mw")]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap|filler)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = re.compile(r"^(foreach \{objects setter\} .*|\s+foreach \$?\w+ \$\w+ \{|\s+set name .*|"
                           r"\s+if \{\[info exists ::so::activity\(\$name\)\]\} .*|\s*\})$")


def lines_of(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


# SIGN-OFF REPORT
def read_instances(path):
    lines = lines_of(path)
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number} unparsed: {line[:80]}")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {number} holds a number that is not finite")
        rows[fields[0]] = (fields[1], values[3])
    return rows


def read_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"can't read {path}: {error}")
    figures = report.get("figures", {})
    names = [figure for _, figure in CLASSES] + ["power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} gives no {', '.join(missing)}")
    return {name: float(figures[name]) for name in names}


def read_activity(path):
    """Toggle rate per second of each pin and port, by instance.pin."""
    rates = {}
    tail = False
    for number, line in enumerate(lines_of(path), 1):
        found = ACTIVITY.match(line)
        if found and not tail:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                rates[name] = float(found.group(2))
            except ValueError:
                raise Failure(f"{path} line {number} unparsed: {line[:80]}")
        elif ACTIVITY_TAIL.match(line):
            tail = True
        else:
            raise Failure(f"{path} line {number} unparsed: {line[:80]}")
    if not rates:
        raise Failure(f"{path} gives no activity")
    return rates


def read_loads(path):
    loads = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["register", "clock", "changed_cycles", "cycles"]:
                raise Failure(f"{path} has no header register,clock,changed_cycles,cycles")
            for number, row in enumerate(reader, 2):
                if len(row) != 4 or not row[2].isdigit() or not row[3].isdigit() or int(row[3]) == 0:
                    raise Failure(f"{path} line {number} unparsed: {','.join(row)[:80]}")
                loads[(row[0], row[1])] = int(row[2]) / int(row[3])
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    return loads


def collapsed(key):
    return re.sub(r"(\[\])+", "[]", key)


# TABLES
def measure(args):
    cells = read_liberty(args.liberty, args.macro_liberty)
    netlist = read_netlist(args.netlist, args.top, cells)
    rows = read_instances(os.path.join(args.report, "power", "instances.tsv"))
    figures = read_figures(os.path.join(args.report, "report.json"))
    rates = read_activity(os.path.join(args.report, "activity", "activity.tcl"))
    loads = read_loads(args.loads) if args.loads else None

    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power row, such as {', '.join(missing[:3])}")
    extra = [name for name, (cell, _) in rows.items() if name not in netlist.instances and not PHYSICAL.match(cell)]
    if extra:
        raise Failure(f"{len(extra)} power rows name no instance of the netlist, such as {', '.join(extra[:3])}")

    kind = classify(netlist, args.clocks)
    power = {name: watts for name, (_, watts) in rows.items()}
    classes = {name: 0.0 for name, _ in CLASSES}
    counts = {name: 0 for name, _ in CLASSES}
    for name, watts in power.items():
        group = kind.get(name, "combinational")
        classes[group] += watts
        counts[group] += 1
    total = sum(power.values())

    # Class sums against the sign-off's own figures
    checks = []
    for name, figure in CLASSES + [("total", "power_mw")]:
        mine = 1e3 * (total if name == "total" else classes[name])
        theirs = figures[figure]
        difference = 100 * (mine - theirs) / theirs if theirs else (0.0 if mine == 0 else math.inf)
        checks.append((name, counts.get(name, len(power)), mine, theirs, difference))

    # The sign-off's own list of clock and register instances, where kept
    listing = os.path.join(args.report, "power", "clocks.log")
    differing = None
    if os.path.exists(listing):
        theirs = dict((name, group) for group, name in re.findall(r"^GROUP (\w+) (\S+)$", open(listing).read(), re.M))
        differing = sum(1 for name, cell in netlist.instances.items()
                        if not cell.macro and kind[name] != theirs.get(name, "combinational"))

    unit, attributed = units(netlist, kind)
    unit_power = {}
    for name, watts in power.items():
        group = unit.get(name, "fill and taps")
        own, other, count = unit_power.get(group, (0.0, 0.0, 0))
        if name in attributed:
            other += watts
        else:
            own += watts
        unit_power[group] = (own, other, count + 1)

    # Register banks
    clock_rate = {clock: rates.get(clock, 0.0) / 2 for clock in args.clocks}
    banks = {}
    for name, cell in netlist.instances.items():
        if kind[name] != "sequential":
            continue
        gate, root = clock_source(netlist, name)
        bank = banks.setdefault(bank_of(name), {"flops": 0, "power": 0.0, "gates": set(), "roots": set(), "q": [], "no_q": 0})
        bank["flops"] += 1
        bank["power"] += power[name]
        bank["gates"].add(gate)
        bank["roots"].add(root)
        q = rates.get(f"{name}.Q")
        if q is None or not clock_rate.get(root):
            bank["no_q"] += 1
        else:
            bank["q"].append(q / clock_rate[root])

    unmapped = []
    by_collapsed = {}
    if loads is not None:
        for (key, clock), share in loads.items():
            by_collapsed.setdefault((collapsed(key), clock), []).append(share)
    for name, bank in banks.items():
        roots = bank["roots"] - {None}
        root = next(iter(roots)) if len(roots) == 1 else None
        bank["clock"] = root or "/".join(sorted(str(item) for item in bank["roots"]))
        gates = sorted({bank_of(gate) for gate in bank["gates"]})
        bank["gate"] = gates[0] if len(bank["gates"]) == 1 else f"{len(bank['gates'])} of " + ", ".join(gates)
        bank["q_per_cycle"] = sum(bank["q"]) / len(bank["q"]) if bank["q"] else None
        bank["load"] = None
        if loads is not None and root:
            # A one-bit vector loses its index in synthesis, and a packed
            # array keeps one range in the trace.
            candidates = [loads[key] for key in [(name, root), (name + "[]", root)] if key in loads]
            candidates = candidates or by_collapsed.get((collapsed(name), root), [])
            if len(candidates) == 1:
                bank["load"] = candidates[0]
            else:
                unmapped.append(name)
        elif loads is not None:
            unmapped.append(name)
    return {"checks": checks, "units": unit_power, "banks": banks, "unmapped": sorted(unmapped), "total": total,
            "physical": len(rows) - len(netlist.instances), "differing": differing, "clock_rate": clock_rate, "loads": loads is not None}


def milli(watts):
    return f"{1e3 * watts:.3f}"


def write(result, args):
    banks = sorted(result["banks"].items(), key=lambda item: -item[1]["power"])
    share = lambda value: "" if value is None else f"{value:.4f}"

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bank", "flops", "power_mw", "uw_per_flop", "clock", "clock_gate", "load_share", "q_per_cycle"])
        for name, bank in banks:
            writer.writerow([name, bank["flops"], milli(bank["power"]), f"{1e6 * bank['power'] / bank['flops']:.2f}",
                             bank["clock"], bank["gate"], share(bank["load"]), share(bank["q_per_cycle"])])

    out = [f"Power of {args.report} on {args.netlist}, {milli(result['total'])} mW", ""]
    out.append(f"{'class':15} {'instances':>9} {'mW':>9} {'sign-off_mW':>11} {'difference':>10}")
    for name, count, mine, theirs, difference in result["checks"]:
        out.append(f"{name:15} {count:>9} {mine:>9.3f} {theirs:>11.3f} {difference:>9.3f}%")
    if result["differing"] is None:
        out.append("no instance list of the sign-off (power/clocks.log) to compare the classes with")
    else:
        out.append(f"instances classed otherwise than in the sign-off's list (power/clocks.log): {result['differing']}")
    out.append("")
    out.append(f"{'unit':20} {'instances':>9} {'own_mW':>9} {'flat_logic_mW':>13} {'total_mW':>9}")
    for name, (own, other, count) in sorted(result["units"].items(), key=lambda item: -(item[1][0] + item[1][1])):
        out.append(f"{name:20} {count:>9} {milli(own):>9} {milli(other):>13} {milli(own + other):>9}")
    out.append("")
    out.append(f"{'bank':52} {'flops':>5} {'mW':>7} {'uW/flop':>7} {'load':>6} {'Q/cyc':>6}  clock gate")
    for name, bank in banks[:args.rows]:
        gate = bank["gate"] if bank["clock"] == "clk" else f"{bank['gate']} ({bank['clock']})"
        out.append(f"{name:52} {bank['flops']:>5} {milli(bank['power']):>7} {1e6 * bank['power'] / bank['flops']:>7.2f} "
                   f"{share(bank['load']):>6} {share(bank['q_per_cycle']):>6}  {gate}")
    out.append(f"... {max(0, len(banks) - args.rows)} more banks in {args.csv}")
    out.append("")
    out.append("load: share of the RTL run's cycles of its clock in which the register changed; "
               "Q/cyc: Q transitions per cycle of its clock in the sign-off's activity")
    out.append("flat_logic_mW: cells without a hierarchical name, counted to the unit of the nearest named cell they drive")
    out.append(f"{result['physical']} physical cells (fill, decap, antenna) have power rows and no netlist instance, counted as combinational")
    if result["loads"]:
        out.append(f"banks without an RTL register: {len(result['unmapped'])}" +
                   (f": {', '.join(result['unmapped'])}" if result["unmapped"] else ""))
    with open(args.text, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Power by class, unit and register bank from a sign-off report folder")
    parser.add_argument("--report", required=True, help="the sign-off's report folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--loads", help="cycles with a change per RTL register (power_loads.py)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in percent of each sign-off figure")
    parser.add_argument("--rows", type=int, default=40)
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    try:
        result = measure(args)
    except Failure as failure:
        sys.exit(f"power table FAILED: {failure}")
    write(result, args)
    off = [check for check in result["checks"] if abs(check[4]) > args.tolerance]
    if off:
        sys.exit("power table FAILED: " + "; ".join(f"{name} {mine:.3f} mW against the sign-off's {theirs:.3f} mW"
                                                    for name, _, mine, theirs, _ in off))
    print(f"power table PASSED: every class within {args.tolerance}% of the sign-off's figures")


if __name__ == "__main__":
    main()
