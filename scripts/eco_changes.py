#!/usr/bin/env python3
"""List what an ECO changed in a layout against its frozen base, and hold the changes to the ECO's rules."""
import argparse
import collections
import os
import sys

# RULES
SHARE_LIMIT = 3.0           # percent of the base's instances added or resized
REACH = 20.0                # um, farthest move, and farthest change that a move makes room for
FILLER = ("sg13g2_fill_", "sg13g2_decap_")
CLASSES = [                 # by master name, the first match wins
    ("delay", ("sg13g2_dlygate",)),
    ("buffer", ("sg13g2_buf_",)),
    ("inverter", ("sg13g2_inv_",)),
    ("register", ("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dll")),
    ("clock gate", ("sg13g2_slgcp", "sg13g2_lgcp")),
    ("tie", ("sg13g2_tie",)),
    ("antenna", ("sg13g2_antenna",)),
    ("macro", ("RM_IHPSG13_",)),
]


def cell_class(master):
    for name, prefixes in CLASSES:
        if master.startswith(prefixes):
            return name
    return "logic"


def read_widths():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    widths = {}
    master = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                widths[master] = float(words[1])
    return widths


def read_components(path):
    """Name to (master, x, y) in um for every placed instance but filler."""
    cells = {}
    dbu = None
    inside = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not inside:
                if words[:1] == ["UNITS"]:
                    dbu = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise ValueError("%s: unread line in COMPONENTS: %s" % (path, " ".join(statement)))
            name, master = statement[1].replace("\\", ""), statement[2]
            place = [i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            if not place:
                raise ValueError("%s: %s is not placed" % (path, name))
            at = place[0]
            if not master.startswith(FILLER):
                cells[name] = (master, float(statement[at + 2]) / dbu, float(statement[at + 3]) / dbu)
            statement = []
    if dbu is None or not inside:
        raise ValueError("%s has no UNITS or no COMPONENTS" % path)
    if not cells:
        raise ValueError("%s places no cell" % path)
    return cells


class Checker:
    def __init__(self, base, eco, widths):
        self.base, self.eco, self.widths = base, eco, widths
        self.failures = []
        self.groups = {}

    def group(self, name, step):
        print(name)
        before = len(self.failures)
        step()
        self.groups[name] = len(self.failures) == before

    def fail(self, text):
        self.failures.append(text)

    def changed(self):
        added = sorted(name for name in self.eco if name not in self.base)
        resized = sorted(name for name in self.eco if name in self.base and self.eco[name][0] != self.base[name][0])
        return added, resized

    # SHARE
    def check_share(self):
        added, resized = self.changed()
        instances = sum(1 for master, *_rest in self.base.values() if cell_class(master) != "macro")
        counts = collections.Counter()
        for name in added:
            counts[("added", cell_class(self.eco[name][0]))] += 1
        for name in resized:
            counts[("resized", cell_class(self.base[name][0]))] += 1
        print("  base instances: %d standard cells (filler and macros left out)" % instances)
        print("  %-8s %-10s %6s %8s" % ("change", "class", "cells", "share"))
        for (kind, name), count in sorted(counts.items()):
            print("  %-8s %-10s %6d %7.3f%%" % (kind, name, count, 100.0 * count / instances))
        share = 100.0 * (len(added) + len(resized)) / instances
        print("  added %d, resized %d: %.3f%% of the base's instances (limit %.0f%%)"
              % (len(added), len(resized), share, SHARE_LIMIT))
        if share > SHARE_LIMIT:
            self.fail("the ECO added or resized %.3f%% of the base's instances, over %.0f%%" % (share, SHARE_LIMIT))

    # REMOVED CELLS
    def check_removed(self):
        removed = sorted(name for name in self.base if name not in self.eco)
        print("  %d removed" % len(removed))
        for name in removed:
            self.fail("%s (%s) was removed" % (name, self.base[name][0]))

    # MOVES
    def check_moves(self):
        added, resized = self.changed()
        changes = [(name, self.eco[name]) for name in added + resized]
        moved = sorted(name for name in self.eco
                       if name in self.base and self.eco[name][1:] != self.base[name][1:])
        print("  %d moved" % len(moved))
        for name in moved:
            master, x, y = self.base[name]
            new_x, new_y = self.eco[name][1:]
            distance = abs(new_x - x) + abs(new_y - y)
            if name in resized:
                reason, gap = "itself, resized", 0.0
            else:
                reason, gap = self.nearest(name, x, y, changes)
            print("  %-40s %8.2f um  (%.2f, %.2f) -> (%.2f, %.2f)  for %s"
                  % (name, distance, x, y, new_x, new_y, reason))
            if gap > REACH:
                self.fail("%s moved %.2f um with no added or resized cell within %.0f um" % (name, distance, REACH))
            elif distance > REACH:
                self.fail("%s moved %.2f um for %s, over %.0f um" % (name, distance, reason, REACH))

    def nearest(self, name, x, y, changes):
        width = self.widths.get(self.base[name][0], 0.0)
        best, gap = "nothing", float("inf")
        for other, (master, other_x, other_y) in changes:
            other_width = self.widths.get(master, 0.0)
            across = max(0.0, other_x - (x + width), x - (other_x + other_width))
            distance = across + abs(other_y - y)
            if distance < gap:
                best, gap = "%s (%s, %.2f um away)" % (other, master, distance), distance
        return best, gap


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the frozen base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if every group fails, to show that each check can fail")
    args = parser.parse_args()
    checker = Checker(read_components(args.base), read_components(args.eco), read_widths())
    checker.group("share", checker.check_share)
    checker.group("removed", checker.check_removed)
    checker.group("moves", checker.check_moves)
    for failure in checker.failures:
        print("FAIL: " + failure)
    passed = sum(checker.groups.values())
    if args.expect_failure:
        print("groups that failed on the bad layout: %s"
              % ", ".join(name for name, ok in checker.groups.items() if not ok))
        print("%d passed, %d failed" % (1 if passed == 0 else 0, 0 if passed == 0 else 1))
        return 0 if passed == 0 else 1
    print("%d passed, %d failed" % (passed, len(checker.groups) - passed))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
