#!/usr/bin/env python3
"""Judge one eqcheck run by its exit status, verdict line and report."""
import argparse
import json
import re
import sys

EQUAL = "Verdict: EQUIVALENT (exit 0)"
NOT_EQUAL = "Verdict: NOT-EQUIVALENT (exit 1)"
DIFFERENCE = re.compile(r"Found difference for PO: (\S+) \(index \d+\)")


def fail(name, reason):
    print("%s: FAIL, %s" % (name, reason))
    sys.exit(1)


def read_run(folder, name):
    try:
        status = int(open(folder + "/eqcheck.status").read())
        out = open(folder + "/eqcheck.out").read()
    except (OSError, ValueError) as error:
        fail(name, "no result of the run (%s)" % error)
    verdicts = [line for line in out.splitlines() if "Verdict: " in line]
    if len(verdicts) != 1:
        fail(name, "exit status %d and %d verdict lines" % (status, len(verdicts)))
    return status, out, verdicts[0][verdicts[0].index("Verdict: "):]


def read_report(folder, name):
    try:
        return json.load(open(folder + "/report.json"))
    except (OSError, ValueError) as error:
        fail(name, "no report (%s)" % error)


def judge_equal(args):
    status, out, verdict = read_run(args.folder, args.name)
    print(verdict)
    if status != 0 or not verdict.startswith(EQUAL):
        fail(args.name, "exit status %d" % status)

    report = read_report(args.folder, args.name)
    try:
        comparison = report["comparison"]
        if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0 or report["end"] != "pass":
            fail(args.name, "the report says %s, exit %s" % (report["verdict"], report["exit_code"]))
        if comparison["differences_found"] or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
            fail(args.name, "%d of %d compare points compared" % (comparison["compare_points_compared"],
                                                                   comparison["compare_points_comparable"]))
        for design in report["designs"]:
            points = design["compare_points"]
            left = {key: points[key] for key in ("one_sided", "open", "agreed_open", "broken") if points[key]}
            left.update({key: count for key, count in points["skipped"].items() if count})
            if left:
                fail(args.name, "compare points of the %s left out: %s" % (design["role"], left))

        held = [claim for claim in report["assumes"] if claim.startswith("inputs held at constants: ")]
        expected = ["inputs held at constants: " + args.constants] if args.constants else []
        if held != expected:
            fail(args.name, "the proof holds %s, not %s" % (held or "nothing", args.constants or "nothing"))
        boxes = [claim for claim in report["assumes"] if claim.startswith("boxes, compared at their pins alone: ")]
        if boxes != (["boxes, compared at their pins alone: %d" % args.boxes] if args.boxes else []):
            fail(args.name, "not %d macros compared at their pins (%s)" % (args.boxes, boxes or "none"))

        golden = report["designs"][0]["compare_points"]
        counted = report["counted"]
        print("%s: equivalent, %d compare points (%d outputs, %d macro pins, %d register inputs of the golden, "
              "%d of the candidate), %d and %d registers, %s held, eqcheck wall time %.1f s"
              % (args.name, comparison["compare_points_compared"], counted["outputs_compared"],
                 counted["box_pins_compared"], golden["sequential_inputs"],
                 report["designs"][1]["compare_points"]["sequential_inputs"], counted["stores"][0],
                 counted["stores"][1], args.constants or "nothing", report["resources"]["wall_s"]))
    except (KeyError, IndexError, TypeError) as error:
        fail(args.name, "report.json lacks %s" % error)


def judge_differ(args):
    status, out, verdict = read_run(args.folder, args.name)
    print(verdict)
    if status != 1 or not verdict.startswith(NOT_EQUAL):
        fail(args.name, "exit status %d, not the difference that was expected" % status)
    points = DIFFERENCE.findall(out)
    if not points:
        fail(args.name, "no compare point named as different")
    if args.points:
        others = [point for point in points if not re.fullmatch(args.points, point)]
        if others:
            fail(args.name, "differences at %s, not only at %s" % (", ".join(others), args.points))
    else:
        others = [point for point in points if not point.endswith("." + args.pin)]
        if others:
            fail(args.name, "differences at %s, not only at %s pins" % (", ".join(others), args.pin))
    if args.at and sorted(points) != sorted(args.at):
        fail(args.name, "differences at %s, not at %s" % (", ".join(points), ", ".join(args.at)))
    if args.count and len(points) != args.count:
        fail(args.name, "%d differences, not %d" % (len(points), args.count))
    wall = read_report(args.folder, args.name).get("resources", {}).get("wall_s", 0.0)
    print("%s: not equivalent, as expected, at %s, eqcheck wall time %.1f s" % (args.name, ", ".join(points), wall))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("name", help="the make target, for the messages")
    parser.add_argument("--constants", default="", help="the held inputs, as eqcheck lists them (scan_en=0)")
    parser.add_argument("--boxes", type=int, default=0, help="macros that must be compared at their pins")
    parser.add_argument("--differ", action="store_true", help="pass only on a difference at --pin")
    parser.add_argument("--pin", default="A_MEN")
    parser.add_argument("--points", default="", help="a pattern that every point that differs must match, in place of --pin")
    parser.add_argument("--at", nargs="*", default=[], help="the points that must differ, and no others")
    parser.add_argument("--count", type=int, default=0, help="the number of points that must differ")
    args = parser.parse_args()
    if args.differ:
        judge_differ(args)
    else:
        judge_equal(args)


if __name__ == "__main__":
    main()
