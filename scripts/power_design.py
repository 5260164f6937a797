#!/usr/bin/env python3
import json
import sys

FIELDS = {
    "files": lambda design: " ".join(design["files"]),
    "bench": lambda design: " ".join(design["bench"]["files"]),
    "top": lambda design: design["bench"]["top"],
    "clocks": lambda design: " ".join(clock["port"] for clock in design["clocks"]),
    "period": lambda design: design["clocks"][0]["period_ns"],
    "workload": lambda design: next(args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=workload"),
}

if len(sys.argv) != 3 or sys.argv[1] not in FIELDS:
    sys.exit(f"usage: power_design.py {'|'.join(FIELDS)} DESIGN_FILE")
try:
    print(FIELDS[sys.argv[1]](json.load(open(sys.argv[2]))))
except (OSError, ValueError, KeyError, StopIteration) as error:
    sys.exit(f"power_design: no {sys.argv[1]} in {sys.argv[2]}: {error!r}")
