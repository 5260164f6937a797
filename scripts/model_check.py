#!/usr/bin/env python3
"""Hold the block's Liberty model to its flat timing, port by port, at one or more corners."""
import argparse
import fnmatch
import sys


def read_slacks(path, label):
    corner, slacks = None, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] in ("port", "uncredited") and len(words) == 5:
                if words[0] == label:
                    slacks[words[1]] = (words[2], parse(words[3]), parse(words[4]))
            elif words[0] == "reference" and len(words) == 5:
                continue
            else:
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.rstrip()))
    if corner is None or not slacks:
        raise ValueError("%s has no corner or no %s lines" % (path, label))
    return corner, slacks


def parse(word):
    return None if word == "none" else float(word)


def group(name, direction):
    prefix = name.split("_")[0] + "_"
    return "%s %s" % (prefix, "in" if direction == "input" else "out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folders", nargs="+", required=True, help="one folder a corner, with flat.txt and model.txt")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--not-carried", nargs="*", default=[], help="PATTERN=reason")
    parser.add_argument("--table")
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    not_carried = [item.split("=", 1) for item in args.not_carried]
    failures, rows, notes = [], [], {}
    for folder in args.folders:
        try:
            corner, flat = read_slacks(folder + "/flat.txt", "uncredited")
            _, credited = read_slacks(folder + "/flat.txt", "port")
            model_corner, model = read_slacks(folder + "/model.txt", "port")
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if model_corner != corner:
            failures.append("%s: model at %s, flat at %s" % (folder, model_corner, corner))
        worst = {}
        for name in sorted(set(flat) | set(model)):
            if name not in flat or name not in model:
                failures.append("%s %s: port in only one of the two timings" % (corner, name))
                continue
            if name in args.clocks:
                continue
            matched = [(pattern, why) for pattern, why in not_carried if fnmatch.fnmatchcase(name, pattern)]
            pattern, reason = matched[0] if matched else (None, None)
            direction = flat[name][0]
            key = group(name, direction)
            for index, check in ((1, "setup"), (2, "hold")):
                flat_slack, model_slack = flat[name][index], model[name][index]
                if reason is not None:
                    if flat_slack != model_slack:
                        notes.setdefault((corner, pattern, reason), set()).add(name)
                    continue
                if (flat_slack is None) != (model_slack is None):
                    failures.append("%s %s %s: flat %s, model %s" % (corner, name, check, flat_slack, model_slack))
                    continue
                if flat_slack is None:
                    continue
                difference = model_slack - flat_slack
                credit = credited[name][index] - flat_slack
                entry = worst.setdefault((key, check), [0.0, "", 0.0])
                if abs(difference) >= abs(entry[0]):
                    entry[0], entry[1] = difference, name
                entry[2] = max(entry[2], credit)
                if abs(difference) > args.tolerance:
                    failures.append("%s %s %s: model slack %.4f, flat %.4f, %+.4f ns over the %.3f ns tolerance"
                                    % (corner, name, check, model_slack, flat_slack, difference, args.tolerance))
        for (key, check), (difference, name, credit) in sorted(worst.items()):
            rows.append("%-18s %-10s %-6s %+8.4f  %-22s %7.4f" % (corner, key, check, difference, name, credit))

    table = ["%-18s %-10s %-6s %8s  %-22s %7s" % ("corner", "group", "check", "model-flat", "port", "credit")]
    table += rows
    print("\n".join(table))
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(table) + "\n")
    for (corner, pattern, reason), names in sorted(notes.items()):
        print("NOTE: %s %s: %d port(s) differ, not carried by the model (%s)" % (corner, pattern, len(names), reason))
    for line in failures:
        print("FAIL: " + line)
    if not failures:
        print("PASS: every port's setup and hold slack by the model lies within %.3f ns of flat timing"
              " without the common-path credit" % args.tolerance)
    failed = bool(failures)
    if args.expect_failure:
        print("expected a failure: %s" % ("found" if failed else "none found"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
