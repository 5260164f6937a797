#!/usr/bin/env python3
"""Hold the finished layout to the hold-buffer, clock-tree and ECO-forecast targets."""
import argparse
import re
import sys

from check_layout import cell_sizes, read_def

# TARGETS
HOLD_SHARE = 0.08           # hold buffers over cell area, specification
FORECAST = 2.0              # percent of instances, ECO revision
REGISTER_WINDOW = 0.3       # ns, each register's clock arrival from its clock's mean
INSERTION = 2.5             # ns, latest register clock arrival at any corner
MACRO_LATE = 0.1            # ns, a macro clocked after its own registers' mean
MACRO_EARLY = 0.5           # ns, a macro clocked before them
FILL_PREFIX = ("sg13g2_fill_", "sg13g2_decap_")
HOLD_NAME = re.compile(r"^hold\d+$")


def read_clocks(path):
    corner, clocks, macros = None, {}, {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif words[0] in ("clock", "macro"):
                fields = dict(zip(words[2::2], words[3::2]))
                target = clocks if words[0] == "clock" else macros
                target[words[1]] = {key: float(value) for key, value in fields.items()}
    if corner is None:
        raise ValueError("%s names no corner" % path)
    return corner, clocks, macros


class Checker:
    def __init__(self):
        self.failures = []
        self.groups = {}

    def fail(self, text):
        self.failures.append(text)

    def group(self, name, step, *args):
        print(name)
        before = len(self.failures)
        try:
            step(*args)
        except (KeyError, ValueError, OSError) as error:
            self.fail("%s could not run: %r" % (name, error))
        self.groups[name] = len(self.failures) == before

    # HOLD BUFFERS
    def check_hold_buffers(self, def_file):
        layout = read_def(def_file)
        sizes = cell_sizes()
        cell_area = hold_area = 0.0
        hold_cells = 0
        for name, (master, *_rest) in layout.components.items():
            if master not in sizes or master.startswith(FILL_PREFIX):
                continue
            cell_area += sizes[master]
            if HOLD_NAME.match(name):
                hold_area += sizes[master]
                hold_cells += 1
        share = hold_area / cell_area
        print("  %d hold buffers, %.0f of %.0f um2 of cells, %.2f%%" % (hold_cells, hold_area, cell_area, 100 * share))
        if share >= HOLD_SHARE:
            self.fail("hold buffers take %.2f%% of cell area, not under %.0f%%" % (100 * share, 100 * HOLD_SHARE))

    # CLOCK TREE
    def check_clocks(self, paths):
        for path in paths:
            corner, clocks, macros = read_clocks(path)
            if not clocks:
                self.fail("%s: no clock reaches a register" % corner)
            for name, figures in sorted(clocks.items()):
                if figures["registers"] == 0:
                    self.fail("%s: clock %s reaches no register" % (corner, name))
                    continue
                spread = max(figures["max"] - figures["mean"], figures["mean"] - figures["min"])
                print("  %s %s: %d registers, insertion %.3f to %.3f ns, skew %.3f ns" % (
                    corner, name, figures["registers"], figures["min"], figures["max"], figures["skew"]))
                if spread > REGISTER_WINDOW:
                    self.fail("%s: a register of %s is clocked %.3f ns from the mean, over %.1f ns" % (
                        corner, name, spread, REGISTER_WINDOW))
                if figures["max"] > INSERTION:
                    self.fail("%s: %s reaches a register %.3f ns after its source, over %.1f ns" % (
                        corner, name, figures["max"], INSERTION))
            for name, figures in sorted(macros.items()):
                if figures.get("registers", 0) == 0:
                    self.fail("%s: %s has no registers to be balanced against" % (corner, name))
                    continue
                offset = figures["offset"]
                print("  %s %s: clock %+.3f ns from its registers" % (corner, name, offset))
                if offset > MACRO_LATE or offset < -MACRO_EARLY:
                    self.fail("%s: %s is clocked %+.3f ns from its registers, outside -%.1f to +%.1f ns" % (
                        corner, name, offset, MACRO_EARLY, MACRO_LATE))

    # ECO FORECAST
    def check_forecast(self, path):
        with open(path) as source:
            text = source.read()
        match = re.search(r"forecast: ([\d.]+)%", text)
        if match is None:
            raise ValueError("%s has no forecast line" % path)
        share = float(match.group(1))
        print("  %.2f%% of instances" % share)
        if share >= FORECAST:
            self.fail("the ECO forecast is %.2f%% of instances, not under %.0f%%" % (share, FORECAST))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock report of each corner")
    parser.add_argument("--forecast", required=True)
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if every group fails, to show that each check can fail")
    args = parser.parse_args()
    checker = Checker()
    checker.group("hold_buffers", checker.check_hold_buffers, args.def_file)
    checker.group("clocks", checker.check_clocks, args.clocks)
    checker.group("eco_forecast", checker.check_forecast, args.forecast)
    for failure in checker.failures:
        print("FAIL: " + failure)
    passed = sum(checker.groups.values())
    if args.expect_failure:
        print("groups that failed on the bad layout: %s" % ", ".join(g for g, ok in checker.groups.items() if not ok))
        print("%d passed, %d failed" % (1 if passed == 0 else 0, 0 if passed == 0 else 1))
        return 0 if passed == 0 else 1
    print("%d passed, %d failed" % (passed, len(checker.groups) - passed))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
