#!/usr/bin/env python3
"""Hold the supply grid's wire and via currents to the process specification's ratings."""
import argparse
import csv
import os
import re
import sys

# RATINGS
# SG13G2 Process Specification Rev. 1.2, section 2.15 "Maximum Current
# Densities" (measurement condition A.v, under 0.01% failures in 11 years at
# 105 C). Wires are rated in mA per um of width above the narrow width, and as
# a whole current up to it. Cuts are rated in mA each.
SPECIFICATION = "SG13G2 Process Specification Rev. 1.2, section 2.15 Maximum Current Densities (11 years at 105 C)"
WIRE_RATING = {            # mA/um, narrow width in um, mA at or under it
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.3, 0.6),
    "Metal3": (2.0, 0.3, 0.6),
    "Metal4": (2.0, 0.3, 0.6),
    "Metal5": (2.0, 0.3, 0.6),
    "TopMetal1": (15.0, 0.0, 0.0),
    "TopMetal2": (16.0, 0.0, 0.0),
}
CUT_RATING = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NETS = ("VDD", "VSS")


def cut_between(first, second):
    low, high = sorted((METALS.index(first), METALS.index(second)))
    if high != low + 1:
        raise ValueError("%s and %s are not neighbours" % (first, second))
    return CUTS[low]


# DEF: via arrays, their placements and the widths of the grid's wires
def read_def(path):
    with open(path) as source:
        text = source.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for body in (section.group(1).split(";") if section else []):
        words = body.split()
        if not words or words[0] != "-":
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers:
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[words[1]] = (layers.group(2), cuts)
        else:
            cut_rects = re.findall(r"\+ RECT (\S+)", body)
            cut_layers = [layer for layer in cut_rects if layer in CUT_RATING]
            if not cut_layers:
                raise ValueError("%s: via %s has no cut layer" % (path, words[1]))
            vias[words[1]] = (cut_layers[0], len(cut_layers))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special is None:
        raise ValueError("%s has no SPECIALNETS" % path)
    placed = {}
    for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", special.group(1)):
        x, y, name = match.groups()
        if name in vias:
            cut, cuts = vias[name]
            placed[(cut, int(x), int(y))] = (name, cuts)
    widths = {}
    for layer, width in re.findall(r"(\w+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING)", special.group(1)):
        width = int(width) / dbu
        if width > 0:
            widths[layer] = min(width, widths.get(layer, width))
    return dbu, placed, widths


# Narrowest supply pin of the macros on each layer
def macro_widths(paths):
    widths = {}
    for path in paths:
        supply, layer = False, None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PIN" or words[0] == "OBS" or (words[0] == "END" and len(words) == 2):
                    supply, layer = False, None
                elif words[0] == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and supply and layer:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    width = min(abs(x1 - x0), abs(y1 - y0))
                    widths[layer] = min(width, widths.get(layer, width))
    return widths


def lef_ratings(path):
    ratings = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 3 and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
                ratings[layer] = float(words[2])
    return ratings


class Worst:
    def __init__(self):
        self.count = 0
        self.ratio = -1.0
        self.figure = None

    def offer(self, ratio, figure):
        self.count += 1
        if ratio > self.ratio:
            self.ratio, self.figure = ratio, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="IR analysis folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the analysed layout, for its vias and grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for the width of their supply pins")
    args = parser.parse_args()

    failures = []
    try:
        dbu, placed, widths = read_def(args.def_file)
        for layer, width in macro_widths(args.lef).items():
            widths.setdefault(layer, width)
        lef = lef_ratings(args.tech_lef)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL: layout could not be read: %s" % error)
        return 1

    # CURRENTS
    results = {}
    straps = {}
    for net in NETS:
        path = os.path.join(args.ir, "%s.current.csv" % net)
        try:
            with open(path, newline="") as source:
                rows = csv.reader(source)
                if next(rows, None) != HEADER:
                    raise ValueError("%s has no header of segment currents" % path)
                for number, row in enumerate(rows, 2):
                    try:
                        if len(row) != 7 or row[0] not in METALS or row[3] not in METALS:
                            raise ValueError("field count or layer")
                        first, second = row[0], row[3]
                        x0, y0, x1, y1 = (float(value) for value in (row[1], row[2], row[4], row[5]))
                        amperes = abs(float(row[6]))
                        cut = cut_between(first, second) if first != second else None
                    except ValueError as error:
                        raise ValueError("%s line %d unparsed (%s): %s" % (path, number, error, ",".join(row)))
                    milliamperes = 1000.0 * amperes
                    place = "(%.2f, %.2f)" % (x1, y1)
                    if first == second:
                        layer = first
                        width = widths.get(layer)
                        if width is None:
                            raise ValueError("%s line %d: no width known for %s" % (path, number, layer))
                        per_um, narrow, whole = WIRE_RATING[layer]
                        density = milliamperes / width
                        ratio = milliamperes / whole if width <= narrow else density / per_um
                        figure = "%.4f mA, %.4f mA/um over %.2f um, (%.2f, %.2f) to (%.2f, %.2f)" % (
                            milliamperes, density, width, x0, y0, x1, y1)
                        key = (net, layer, "rail" if layer == "Metal1" else "wire")
                    else:
                        # The analysis puts a via's ends on nodes of the wires that it joins, which may lie
                        # a few um off its centre, so the crossings of their coordinates are tried too.
                        via = None
                        for x, y in ((x1, y1), (x0, y0), (x0, y1), (x1, y0)):
                            via = placed.get((cut, round(x * dbu), round(y * dbu)))
                            if via:
                                break
                        if via is None:
                            raise ValueError("%s line %d: no %s via of the layout at %s" % (path, number, cut, place))
                        name, cuts = via
                        ratio = milliamperes / cuts / CUT_RATING[cut]
                        figure = "%.4f mA in %d cuts, %.4f mA a cut, at %s" % (
                            milliamperes, cuts, milliamperes / cuts, place)
                        key = (net, cut, name)
                        # The TopMetal1 straps are the analysis' sources, so the load of a strap is read from
                        # the currents of its TopVia1 arrays.
                        if cut == "TopVia1":
                            strap = (net, round((x1 if second == "TopMetal1" else x0) * dbu))
                            straps[strap] = straps.get(strap, 0.0) + milliamperes
                    results.setdefault(key, Worst()).offer(ratio, figure)
        except (OSError, ValueError) as error:
            print("FAIL: currents could not be read: %s" % error)
            return 1
        if not any(key[0] == net for key in results):
            failures.append("%s has no segment currents" % net)

    # RATINGS
    print("ratings: %s" % SPECIFICATION)
    print("%-10s %-16s %s" % ("layer", "specification", "technology LEF, DCCURRENTDENSITY AVERAGE"))
    differ = []
    for layer in METALS + CUTS:
        if layer not in {key[1] for key in results}:
            continue
        rating = WIRE_RATING[layer][0] if layer in WIRE_RATING else CUT_RATING[layer]
        unit = "mA/um" if layer in METALS else "mA a cut"
        listed = lef.get(layer)
        if listed != rating:
            differ.append(layer)
        print("%-10s %-16s %s" % (layer, "%.1f %s" % (rating, unit), "%.1f" % listed if listed is not None else "none"))
    print("the specification's ratings are used; the technology LEF gives %s and no temperature" % (
        "other figures for " + ", ".join(differ) if differ else "the same figures"))

    # WORST OF EACH LAYER
    print("%-4s %-10s %-30s %8s %9s  %s" % ("net", "layer", "wire or via", "count", "of rating", "worst"))
    order = METALS + CUTS
    for (net, layer, kind), worst in sorted(results.items(), key=lambda item: (item[0][0], order.index(item[0][1]), item[0][2])):
        print("%-4s %-10s %-30s %8d %8.2f%%  %s" % (net, layer, kind, worst.count, 100 * worst.ratio, worst.figure))
        if worst.ratio > 1.0:
            failures.append("%s %s %s carries %s, over the rating" % (net, layer, kind, worst.figure))

    # TOPMETAL1 STRAPS
    rating = WIRE_RATING["TopMetal1"][0] * widths.get("TopMetal1", 0.0)
    print("the TopMetal1 straps are the analysis' sources, so a strap's load is read as the sum of its TopVia1 currents")
    for net in NETS:
        loads = [(load, x) for (strap_net, x), load in straps.items() if strap_net == net]
        if not loads:
            continue
        load, x = max(loads)
        print("%s TopMetal1 strap load: at most %.3f mA (strap at x %.2f um), %.2f%% of %.1f mA, %.3f mA in all" % (
            net, load, x / dbu, 100 * load / rating, rating, sum(load for load, _ in loads)))
        if load > rating:
            failures.append("%s TopMetal1 strap at x %.2f um feeds %.3f mA, over %.1f mA" % (net, x / dbu, load, rating))

    for failure in failures:
        print("FAIL: " + failure)
    print("%s" % ("current density: FAIL" if failures else "current density: pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
