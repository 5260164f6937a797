#!/usr/bin/env python3
"""Name the targets of a make -k run that failed or were not remade.

Only lines of the make at --level are read, since the -test targets run
their bad inputs in deeper makes, which must fail.
"""
import argparse
import re
import sys


def read_failures(lines, level, targets):
    prefix = rf"^make\[{level}\]:" if level > 0 else r"^make:"
    error = re.compile(prefix + r" \*\*\* \[(?:[^\]]*: )?([^\]\s]+)\] Error \d+$")
    not_remade = re.compile(prefix + r" Target '([^']+)' not remade because of errors\.$")
    failed, skipped = [], []
    for line in lines:
        line = line.rstrip("\n")
        found = error.match(line)
        if found and found.group(1) in targets and found.group(1) not in failed:
            failed.append(found.group(1))
        found = not_remade.match(line)
        if found and found.group(1) in targets and found.group(1) not in skipped:
            skipped.append(found.group(1))
    skipped = [target for target in skipped if target not in failed]
    return failed, skipped


def summarize(lines, level, status, targets, name):
    failed, skipped = read_failures(lines, level, targets)
    passed = len(targets) - len(failed) - len(skipped)
    if status != 0 and not failed and not skipped:
        out = [f"{name}: make exited {status}, and which of the {len(targets)} targets failed is not known"]
    else:
        out = [f"{name}: {passed} of {len(targets)} passed"]
    if failed:
        out.append(f"{name} failed: {' '.join(failed)}")
    if skipped:
        out.append(f"{name} not run, since a target they need failed: {' '.join(skipped)}")
    if status != 0 and not failed and not skipped:
        out.append(f"{name} FAILED: make exited {status}, and no failed target was read from its log")
    elif status == 0 and (failed or skipped):
        out.append(f"{name} FAILED: make exited 0, but its log names failed targets")
        status = 1
    elif status != 0:
        out.append(f"{name} FAILED. Lines above with ERROR, FAIL or FATAL in the targets that passed "
                   "come from the bad inputs of the -test targets, which must fail.")
    else:
        out.append(f"{name} PASSED. Lines above with ERROR, FAIL or FATAL come from the bad inputs "
                   "of the -test targets, which must fail.")
    return out, status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--level", type=int, required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--name", default="own checks")
    parser.add_argument("targets", nargs="+")
    args = parser.parse_args()
    try:
        with open(args.log) as log:
            lines = log.readlines()
    except OSError as error:
        print(f"{args.name} FAILED: can't read {args.log}: {error.strerror}")
        return 1
    out, status = summarize(lines, args.level, args.status, args.targets, args.name)
    print("\n".join(out))
    return 1 if status != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
