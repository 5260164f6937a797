#!/usr/bin/env python3
"""Table the SRAM macros' A_MEN slacks before and after the functional ECO, and hold the ECO's to its rules."""
import argparse
import sys

MACROS = 12         # 8 banks and 4 map macros


def read_report(path):
    """The corner, the mode and, by macro, (value, setup, hold) with slacks as floats or None where untimed."""
    pins = {}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines:
        raise ValueError("%s is empty" % path)
    words = lines[0].split()
    if len(words) != 4 or words[0] != "corner" or words[2] != "mode":
        raise ValueError("%s: unparsed header %r" % (path, lines[0]))
    corner, mode = words[1], words[3]
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 8 or words[0] != "men" or words[2:7:2] != ["value", "setup", "hold"]:
            raise ValueError("%s line %d unparsed: %r" % (path, number, line))
        if words[3] not in ("0", "1", "X"):
            raise ValueError("%s line %d: no logic value in %r" % (path, number, line))
        slacks = []
        for word in (words[5], words[7]):
            if word == "untimed":
                slacks.append(None)
            else:
                try:
                    slacks.append(float(word))
                except ValueError:
                    raise ValueError("%s line %d: %r is no slack" % (path, number, word))
        pins[words[1]] = (words[3], slacks[0], slacks[1])
    if len(pins) != MACROS:
        raise ValueError("%s lists %d A_MEN pins, not %d" % (path, len(pins), MACROS))
    return corner, mode, pins


def slack_text(slack):
    return "untimed" if slack is None else "%.3f" % slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, help="the ECO revision's reports")
    parser.add_argument("--after", nargs="+", required=True, help="the functional ECO's reports")
    parser.add_argument("--table", required=True)
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if the reports given as after fail, to show that the check can fail")
    args = parser.parse_args()
    failures = []
    lines = []
    try:
        before = dict(((corner, mode), pins) for corner, mode, pins in map(read_report, args.before))
        after = dict(((corner, mode), pins) for corner, mode, pins in map(read_report, args.after))
        if sorted(before) != sorted(after) or len(after) != len(args.after):
            raise ValueError("the reports before and after cover other corners or modes")
        if not any(mode == "func" for _corner, mode in after) or not any(mode == "shift" for _corner, mode in after):
            raise ValueError("the reports lack the func or the shift mode")
        for key in after:
            if sorted(before[key]) != sorted(after[key]):
                raise ValueError("the reports of %s %s name other macros" % key)

        # FUNCTIONAL MODE
        lines.append("A_MEN in func mode (constraints/func.sdc), slack in ns: ECO revision -> functional ECO")
        lines.append("%-22s %-16s %-18s %s" % ("macro", "corner", "setup", "hold"))
        for corner, mode in [key for key in after if key[1] == "func"]:
            for macro in sorted(after[(corner, mode)]):
                value, setup, hold = after[(corner, mode)][macro]
                _old_value, old_setup, old_hold = before[(corner, mode)][macro]
                lines.append("%-22s %-16s %7s -> %-7s %7s -> %s" % (macro, corner, slack_text(old_setup),
                             slack_text(setup), slack_text(old_hold), slack_text(hold)))
                if value != "X":
                    failures.append("%s A_MEN is held at %s in func mode at %s" % (macro, value, corner))
                for kind, slack in (("setup", setup), ("hold", hold)):
                    if slack is None or slack < 0:
                        failures.append("%s A_MEN %s slack %s in func mode at %s"
                                        % (macro, kind, slack_text(slack), corner))

        # SHIFT MODE
        lines.append("")
        lines.append("A_MEN in shift mode (constraints/shift.sdc): logic value under case analysis (X where it toggles)"
                     " and setup slack in ns, ECO revision -> functional ECO")
        for corner, mode in [key for key in after if key[1] == "shift"]:
            for macro in sorted(after[(corner, mode)]):
                value, setup, _hold = after[(corner, mode)][macro]
                old_value, old_setup, _old_hold = before[(corner, mode)][macro]
                lines.append("%-22s %-16s %s (%s) -> %s (%s)" % (macro, corner, old_value, slack_text(old_setup),
                             value, slack_text(setup)))
                if value != "0":
                    failures.append("%s A_MEN is not held low in shift mode at %s (value %s)" % (macro, corner, value))
    except (OSError, ValueError) as error:
        failures.append("the check could not run: %s" % error)
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("FAIL: " + failure)
    if args.expect_failure:
        print("men-slack: %d passed, %d failed" % (bool(failures), not failures))
        return 0 if failures else 1
    print("men-slack: %d passed, %d failed" % (not failures, bool(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
