#!/usr/bin/env python3
"""Hold a LEF abstract's boundary equal to another revision's: the same lines
apart from the comments that head each view, the obstructions and the antenna
figures of the pins, which a layout of its own changes."""
import argparse
import difflib
import sys

SHOWN = 5           # runs of differing lines printed before the rest are only counted


def read_lef(path):
    """Boundary lines with the section that each lies in, and the counts of lines left out."""
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    header = 0
    while header < len(lines) and lines[header].lstrip().startswith("#"):
        header += 1
    body = lines[header:]
    if not body:
        raise ValueError("%s has no LEF statement" % path)
    if body[-1].split() != ["END", "LIBRARY"]:
        raise ValueError("%s does not end with END LIBRARY" % path)
    kept = []
    obstruction_lines = antenna_lines = 0
    macro = pin = None
    obstruction = False
    for line in body:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
        elif words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            obstruction = True
        if obstruction:
            obstruction_lines += 1
            if words == ["END"]:
                obstruction = False
            continue
        if pin and words[:1] and words[0].startswith("ANTENNA"):
            antenna_lines += 1
            continue
        section = "pin %s" % pin if pin else "macro %s" % macro if macro else "header"
        kept.append((line, section))
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
            macro = None
    if obstruction:
        raise ValueError("%s ends inside an OBS section" % path)
    return kept, header, obstruction_lines, antenna_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract whose boundary it must keep")
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if the boundaries differ, to show that the check can fail")
    args = parser.parse_args()
    failures = []
    try:
        kept, header, obstructions, antennas = read_lef(args.lef)
        reference, reference_header, reference_obstructions, reference_antennas = read_lef(args.reference)
        print("lef: %s against %s: %d and %d boundary lines, left out %d and %d header, %d and %d obstruction, "
              "%d and %d antenna lines" % (args.lef, args.reference, len(kept), len(reference), header,
                                           reference_header, obstructions, reference_obstructions, antennas,
                                           reference_antennas))
        lines = [line for line, _ in kept]
        reference_lines = [line for line, _ in reference]
        pins = sum(1 for line in lines if line.split()[:1] == ["PIN"])
        if pins == 0:
            failures.append("%s has no pin" % args.lef)
        matcher = difflib.SequenceMatcher(None, lines, reference_lines, autojunk=False)
        for kind, start, end, reference_start, reference_end in matcher.get_opcodes():
            if kind == "equal":
                continue
            section = kept[start][1] if start < end else reference[reference_start][1]
            failures.append("%s differs: %d lines %r against %d lines %r"
                            % (section, end - start, lines[start:end][:2], reference_end - reference_start,
                               reference_lines[reference_start:reference_end][:2]))
    except (OSError, ValueError) as error:
        failures.append("the check could not run: %s" % error)
    for failure in failures[:SHOWN]:
        print("FAIL: " + failure)
    if len(failures) > SHOWN:
        print("FAIL: %d more runs of lines differ" % (len(failures) - SHOWN))
    if not failures:
        print("the boundaries are equal: %d pins in the same order, shapes and places" % pins)
    if args.expect_failure:
        print("lef boundary: %d passed, %d failed" % (bool(failures), not failures))
        return 0 if failures else 1
    print("lef boundary: %d passed, %d failed" % (not failures, bool(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
