#!/usr/bin/env python3
"""Hold a LEF abstract equal to another revision's, apart from the comment lines that head each view."""
import argparse
import difflib
import sys

SHOWN = 5           # runs of differing lines printed before the rest are only counted


def read_lef(path):
    """The lines after the leading comments, and how many comments there were."""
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
    return body, header


def sections(lines):
    """The macro, pin or obstruction that each line lies in."""
    names = []
    macro = pin = None
    obstruction = False
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) > 1:
            macro = words[1]
        elif words[:1] == ["PIN"] and len(words) > 1:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            obstruction = True
        if pin:
            names.append("pin %s" % pin)
        elif obstruction:
            names.append("obstructions of %s" % macro)
        elif macro:
            names.append("macro %s" % macro)
        else:
            names.append("header")
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words == ["END"] and obstruction:
            obstruction = False
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
            macro = None
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--reference", required=True, help="the abstract that it must equal")
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if the abstracts differ, to show that the check can fail")
    args = parser.parse_args()
    failures = []
    try:
        lines, header = read_lef(args.lef)
        reference, reference_header = read_lef(args.reference)
        print("lef: %s (%d header lines) against %s (%d header lines), %d and %d lines after them"
              % (args.lef, header, args.reference, reference_header, len(lines), len(reference)))
        names = sections(lines)
        reference_names = sections(reference)
        matcher = difflib.SequenceMatcher(None, lines, reference, autojunk=False)
        for kind, start, end, reference_start, reference_end in matcher.get_opcodes():
            if kind == "equal":
                continue
            name = names[start] if start < end else reference_names[reference_start]
            failures.append("%s differs at line %d after the header: %d lines %r against %d lines %r"
                            % (name, start + 1, end - start, lines[start:end][:2], reference_end - reference_start,
                               reference[reference_start:reference_end][:2]))
    except (OSError, ValueError) as error:
        failures.append("the check could not run: %s" % error)
    for failure in failures[:SHOWN]:
        print("FAIL: " + failure)
    if len(failures) > SHOWN:
        print("FAIL: %d more runs of lines differ" % (len(failures) - SHOWN))
    if not failures:
        print("the abstracts are equal apart from their header lines")
    if args.expect_failure:
        print("lef: %d passed, %d failed" % (bool(failures), not failures))
        return 0 if failures else 1
    print("lef: %d passed, %d failed" % (not failures, bool(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
