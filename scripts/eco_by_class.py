#!/usr/bin/env python3
"""Count what the ECO revision's limits would fail, by class and over every corner."""
import argparse
import sys

CLASSES = (("sram", "SRAM inputs"), ("port", "port outputs"), ("other", "other"))


def read_corner(path):
    corner, limits, instances, ended = None, None, None, False
    hold, slew = {}, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            try:
                if not words:
                    continue
                elif words[0] == "corner":
                    corner = words[1]
                elif words[0] == "limits":
                    limits = dict(zip(words[1::2], (float(word) for word in words[2::2])))
                elif words[0] == "instances":
                    instances = int(words[1])
                elif words[0] in ("hold", "slew") and words[1] in dict(CLASSES):
                    target = hold if words[0] == "hold" else slew
                    target[words[2]] = (words[1], float(words[3]))
                elif words[0] == "end":
                    ended = True
                else:
                    raise ValueError("unknown record")
            except (IndexError, ValueError) as error:
                raise ValueError("%s line %d unparsed (%s): %s" % (path, number, error, line.strip()))
    if corner is None or not instances or not ended or \
            set(limits or {}) != {"hold_uncertainty", "max_transition", "hold_window"}:
        raise ValueError("%s is cut short: it needs a corner, limits, instances and an end" % path)
    return corner, limits, instances, hold, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs="+", required=True, help="report of each corner")
    parser.add_argument("--summary", required=True, help="file for the forecast that check-route reads")
    args = parser.parse_args()

    corners = []
    try:
        for path in args.reports:
            corners.append(read_corner(path))
    except (OSError, ValueError) as error:
        print("FAIL: ECO forecast could not be read: %s" % error)
        return 1
    if len({instances for _, _, instances, _, _ in corners}) != 1:
        print("FAIL: the corners count different instances")
        return 1
    instances = corners[0][2]

    # BY CORNER
    lines = ["ECO forecast by class, written by scripts/eco_by_class.py"]
    lines.append("%-18s %-14s %14s %18s %14s" % ("corner", "class", "hold failures", "worst hold slack",
                                                  "slow nets"))
    failing, slow = {}, {}
    for corner, limits, _, hold, slew in corners:
        for key, label in CLASSES:
            slacks = [slack for kind, slack in hold.values() if kind == key]
            fails = [name for name, (kind, slack) in hold.items() if kind == key and slack < 0]
            nets = [name for name, (kind, _) in slew.items() if kind == key]
            failing.update((name, key) for name in fails)
            slow.update((name, key) for name in nets)
            worst = "%+.3f ns" % min(slacks) if slacks else "over %.3f ns" % limits["hold_window"]
            lines.append("%-18s %-14s %14d %18s %14d" % (corner, label, len(fails), worst, len(nets)))
    limits = corners[0][1]
    lines.append("limits: hold uncertainty %.0f ps, transition %.1f ns" % (
        1000 * limits["hold_uncertainty"], limits["max_transition"]))

    # OVER ALL CORNERS
    lines.append("%-14s %14s %14s %10s" % ("class", "hold failures", "slow nets", "share"))
    for key, label in CLASSES:
        ends = sum(1 for kind in failing.values() if kind == key)
        nets = sum(1 for kind in slow.values() if kind == key)
        lines.append("%-14s %14d %14d %9.3f%%" % (label, ends, nets, 100.0 * (ends + nets) / instances))
    lines.append("instances: %d (without filler cells)" % instances)
    lines.append("endpoints failing hold at %.0f ps of uncertainty: %d" % (1000 * limits["hold_uncertainty"], len(failing)))
    lines.append("nets over %.1f ns transition: %d" % (limits["max_transition"], len(slow)))
    lines.append("forecast: %.2f%% of instances" % (100.0 * (len(failing) + len(slow)) / instances))

    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
