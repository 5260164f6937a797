#!/usr/bin/env python3
"""Derive the block's outline from a placed DEF and hold the flow's outline to it.

The core holds the macros and the placed standard cells at the planned
utilization, as a strip of the planned aspect ratio, in whole sites and rows.
The die adds the flow's margins. The flow settings' core must lie within
TOLERANCE of the derived one in width and height; --expect-failure exits 0
only where it does not, to show that the comparison can fail.
"""
import argparse
import math
import sys

from check_layout import BANK, MAP, cell_sizes, macro_size, read_config, read_def

UTILIZATION = 0.52      # planned share of the core taken by cells and macros
ASPECT = 4.0            # core width over height
SITE = 0.48             # um, site width
ROW = 3.78              # um, row height
MARGIN = (9.6, 7.56)    # um between die and core, x and y: 20 sites, 2 rows
TOLERANCE = 0.01        # largest share by which the flow's core may differ
FILLER = ("sg13g2_fill_", "sg13g2_decap_")   # filler of a final layout takes no share


def derive(layout):
    sizes = cell_sizes()
    cells = macros = 0.0
    for master, *_rest in layout.components.values():
        if master.startswith(FILLER):
            continue
        if master in (BANK, MAP):
            width, height = macro_size(master)
            macros += width * height
        elif master in sizes:
            cells += sizes[master]
        else:
            raise SystemExit("FAIL: no size for master %s" % master)
    area = (cells + macros) / UTILIZATION
    sites = round(math.sqrt(area * ASPECT) / SITE)
    rows = round(math.sqrt(area / ASPECT) / ROW)
    return cells, macros, sites * SITE, rows * ROW


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()
    cells, macros, width, height = derive(read_def(args.def_file))
    core_area = width * height
    print("placed cells %.0f um2, macros %.0f um2" % (cells, macros))
    print("derived core %.2f x %.2f um (%.3f mm2), aspect %.2f, utilization %.1f%%"
          % (width, height, core_area / 1e6, width / height, 100 * (cells + macros) / core_area))
    print("derived die  %.2f x %.2f um, core at (%.2f, %.2f)"
          % (width + 2 * MARGIN[0], height + 2 * MARGIN[1], MARGIN[0], MARGIN[1]))
    core = [float(v) for v in read_config(args.config)["CORE_AREA"].split()]
    flow_width, flow_height = core[2] - core[0], core[3] - core[1]
    print("flow core    %.2f x %.2f um" % (flow_width, flow_height))
    failures = []
    for label, flow, derived in (("width", flow_width, width), ("height", flow_height, height)):
        share = abs(flow - derived) / derived
        if share > TOLERANCE:
            failures.append("flow core %s %.2f um is %.1f%% from the derived %.2f um"
                            % (label, flow, 100 * share, derived))
    for failure in failures:
        print("FAIL: " + failure)
    if args.expect_failure:
        print("outline check on a bad input: %s" % ("failed as it should" if failures else "PASSED, which is wrong"))
        return 0 if failures else 1
    print("outline check %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
