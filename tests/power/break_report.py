#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import sys

FILES = ["report.json", "power/instances.tsv", "activity/activity.tcl"]


def main():
    parser = argparse.ArgumentParser(description="A broken copy of a sign-off report folder's power files")
    parser.add_argument("kind", choices=["truncated", "figures", "no-activity"])
    parser.add_argument("report")
    parser.add_argument("copy")
    args = parser.parse_args()

    shutil.rmtree(args.copy, ignore_errors=True)
    for name in FILES:
        os.makedirs(os.path.dirname(os.path.join(args.copy, name)) or args.copy, exist_ok=True)
        shutil.copy(os.path.join(args.report, name), os.path.join(args.copy, name))

    if args.kind == "truncated":
        # Cut off, as a full disk leaves it, in the middle of a row.
        path = os.path.join(args.copy, "power/instances.tsv")
        text = open(path).read()
        cut = text.index("\n", len(text) // 2) + 20
        open(path, "w").write(text[:cut])
    elif args.kind == "figures":
        path = os.path.join(args.copy, "report.json")
        report = json.load(open(path))
        report["figures"]["clock_power_mw"] *= 1.05
        json.dump(report, open(path, "w"), indent=1)
    else:
        os.remove(os.path.join(args.copy, "activity/activity.tcl"))


if __name__ == "__main__":
    sys.exit(main())
