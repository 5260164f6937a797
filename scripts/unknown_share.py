#!/usr/bin/env python3
import argparse
import re
import sys

PATTERNS = {
    "nets": re.compile(r"^nets (\d+) over (\d+) ps$"),
    "share": re.compile(r"^unknown share mean ([\d.]+)% nets_over_10% (\d+)$"),
    "held": re.compile(r"^held nets (\d+) pins (\d+)$"),
}


def fail(message):
    print(f"unknown share FAILED: {message}")
    sys.exit(1)


def read_summary(path):
    """The activity summary that saif_pins.py writes for a power session."""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key] = match.groups()
    missing = [key for key in PATTERNS if key not in found]
    if missing:
        fail(f"{path} has no line of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Share of a gate-level run's nets that are unknown in its activity window")
    parser.add_argument("summary", help="pins.txt of the power session")
    parser.add_argument("--limit", type=float, required=True, help="largest mean unknown share, in percent")
    args = parser.parse_args()

    found = read_summary(args.summary)
    nets, duration = (int(value) for value in found["nets"])
    mean, over = float(found["share"][0]), int(found["share"][1])
    held, held_pins = (int(value) for value in found["held"])
    if nets == 0:
        fail(f"no nets in {args.summary}")

    print(f"nets {nets} over {duration / 1e6:.3f} us")
    print(f"mean share of the window unknown {mean:.2f}%")
    print(f"nets unknown for over 10% of the window {over} ({100 * over / nets:.2f}%)")
    print(f"nets unknown for the whole window {held} ({100 * held / nets:.2f}%), on {held_pins} cell pins")
    if mean > args.limit:
        fail(f"{mean:.2f}% over the limit of {args.limit:.2f}%")
    print(f"unknown share PASSED: {mean:.2f}% within {args.limit:.2f}%")


if __name__ == "__main__":
    main()
