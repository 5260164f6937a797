#!/usr/bin/env python3
"""Hold the block's LEF abstract to its final DEF: outline, pins, supplies and obstructions."""
import argparse
import re
import sys

TOLERANCE = 0.001                # um
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLIES = ["VDD", "VSS"]
# Pin shapes turn about their placement point. FE maps (x, y) to (-y, -x) and FW to (y, x), which is
# how the layout tool places them in its abstracts.
ORIENTATIONS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
                "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x)}
IGNORED = {None: {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}, "UNITS": {"DATABASE"},
           "MACRO": {"FOREIGN", "CLASS", "SYMMETRY", "SITE"}, "PIN": {"SHAPE"}}
OPENS = {"UNITS": None, "MACRO": None, "PIN": "MACRO", "PORT": "PIN", "OBS": "MACRO"}
NAMED = {"UNITS", "MACRO", "PIN"}        # blocks whose END repeats a name
POINT = r"\( (-?\d+) (-?\d+) \)"


class ParseError(Exception):
    pass


def new_pin(name):
    return argparse.Namespace(name=name, direction=None, use="SIGNAL", shapes=[])   # (layer, x0, y0, x1, y1) in um


def parse_number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ParseError("%s: %r is no number" % (where, word))


# TECHNOLOGY LEF
def read_tech_layers(path):
    with open(path) as source:
        layers = dict(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", source.read(), re.M))
    for layer in [FREE_LAYER] + OBS_LAYERS:
        if layers.get(layer) != "ROUTING":
            raise ParseError("%s has no routing layer %s" % (path, layer))
    return layers


# BLOCK LEF
def read_lef(path):
    macros = {}
    macro = pin = layer = None
    blocks = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = "%s line %d" % (path, number)
            key, args = words[0], words[1:-1]
            inner = blocks[-1] if blocks else None
            if words == ["END", "LIBRARY"] and not blocks:
                break
            if key == "END":
                if not blocks or len(words) != 1 + (inner in NAMED):
                    raise ParseError("%s: unexpected END" % where)
                blocks.pop()
            elif key in OPENS and inner == OPENS[key] and len(words) == 1 + (key in NAMED) - (key == "UNITS"):
                if key == "MACRO":
                    macro = macros[words[1]] = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
                elif key == "PIN":
                    pin = macro["pins"][words[1]] = new_pin(words[1])
                blocks.append(key)
                layer = None
            elif words[-1] != ";":
                raise ParseError("%s: cannot read: %s" % (where, line.strip()))
            elif key in IGNORED.get(inner, ()) or (inner == "PIN" and key.startswith("ANTENNA")):
                pass
            elif inner == "MACRO" and key == "SIZE" and len(args) == 3 and args[1] == "BY":
                macro["size"] = (parse_number(args[0], where), parse_number(args[2], where))
            elif inner == "MACRO" and key == "ORIGIN" and len(args) == 2:
                macro["origin"] = (parse_number(args[0], where), parse_number(args[1], where))
            elif inner == "PIN" and key == "DIRECTION" and args:
                pin.direction = " ".join(args)
            elif inner == "PIN" and key == "USE" and len(args) == 1:
                pin.use = args[0]
            elif inner in ("PORT", "OBS") and key == "LAYER" and len(args) == 1:
                layer = args[0]
            elif inner in ("PORT", "OBS") and key == "RECT" and len(args) == 4 and layer:
                x0, y0, x1, y1 = [parse_number(word, where) for word in args]
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                (pin.shapes if inner == "PORT" else macro["obs"]).append(shape)
            else:
                raise ParseError("%s: cannot read: %s" % (where, line.strip()))
    if blocks or len(macros) != 1:
        raise ParseError("%s ends inside %s or holds %d macros" % (path, blocks[-1:], len(macros)))
    return macros.popitem()


# DEF HEADER AND PINS
def def_statements(path):
    statement = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if word == ";":
                    yield number, statement
                    statement = []
                else:
                    statement.append(word)
            if len(statement) == 2 and statement[0] == "END":
                yield number, statement
                statement = []


def read_def(path):
    design = {"units": None, "die": None, "pins": {}, "name": None}
    declared = None
    for number, words in def_statements(path):
        where = "%s line %d" % (path, number)
        text = " ".join(words)
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
            design["units"] = parse_number(words[3], where)
        elif words[:1] == ["DESIGN"] and len(words) == 2:
            design["name"] = words[1]
        elif words[:1] == ["DIEAREA"]:
            match = re.fullmatch("DIEAREA %s %s" % (POINT, POINT), text)
            if not match:
                raise ParseError("%s: DIEAREA is not a rectangle: %s" % (where, text))
            design["die"] = [int(value) for value in match.groups()]
        elif words[:1] == ["PINS"] and len(words) == 2 and design["units"]:
            declared = int(words[1])
        elif declared is not None and words[:1] == ["-"] and len(words) > 1:
            pin = read_def_pin(words, where, design["units"])
            design["pins"][pin.name] = pin
        elif words == ["END", "PINS"] and declared is not None:
            break
        elif declared is not None:
            raise ParseError("%s: cannot read in PINS: %s" % (where, text[:80]))
    else:
        raise ParseError("%s has no complete PINS section after UNITS" % path)
    if design["die"] is None or len(design["pins"]) != declared:
        raise ParseError("%s has no DIEAREA, or lists %d pins of %d" % (path, len(design["pins"]), declared))
    return design


def read_def_pin(words, where, units):
    pin = new_pin(words[1])
    head, *groups = " ".join(words[2:]).split("+")
    if head.strip():
        raise ParseError("%s: cannot read pin %s: %s" % (where, pin.name, head.strip()))
    ports = [[[], None]]                 # shapes in dbu about the placement, and the placement
    for group in groups:
        text = group.strip()
        key = (text.split() or [""])[0]
        layer = re.fullmatch(r"LAYER (\S+) %s %s" % (POINT, POINT), text)
        place = re.fullmatch(r"(?:PLACED|FIXED|COVER) %s (\S+)" % POINT, text)
        if key in ("NET", "SPECIAL") or key.startswith("ANTENNA"):
            pass
        elif key in ("DIRECTION", "USE") and len(text.split()) == 2:
            setattr(pin, key.lower(), text.split()[1])
        elif text == "PORT":
            if ports[-1] != [[], None]:
                ports.append([[], None])
        elif layer:
            ports[-1][0].append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
        elif place and place.group(3) in ORIENTATIONS:
            ports[-1][1] = (int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            raise ParseError("%s: cannot read pin %s: %s" % (where, pin.name, text))
    for shapes, placement in ports:
        if shapes and placement is None:
            raise ParseError("%s: pin %s has shapes but no placement" % (where, pin.name))
        for layer, x0, y0, x1, y1 in shapes:
            x, y, orientation = placement
            (ax, ay), (bx, by) = ORIENTATIONS[orientation](x0, y0), ORIENTATIONS[orientation](x1, y1)
            pin.shapes.append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                               (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
    return pin


# CHECKS
class Checker:
    passed = failed = 0

    def item(self, good, text):
        print(("PASS: " if good else "FAIL: ") + text)
        self.passed += good
        self.failed += not good

    def check_outline(self, name, macro, design):
        x0, y0, x1, y1 = [value / design["units"] for value in design["die"]]
        if macro["size"] is None:
            raise ParseError("the LEF macro has no SIZE")
        (width, height), (left, bottom) = macro["size"], macro["origin"]
        good = close(width, x1 - x0) and close(height, y1 - y0) and close(left, -x0) and close(bottom, -y0)
        self.item(good and name == design["name"],
                  "outline: LEF %s SIZE %.3f BY %.3f ORIGIN %.3f %.3f, DEF %s DIEAREA (%.3f %.3f) (%.3f %.3f)"
                  % (name, width, height, left, bottom, design["name"], x0, y0, x1, y1))
        return x0, y0, x1, y1

    def check_pins(self, lef_pins, def_pins):
        before = self.failed
        for name in sorted(set(def_pins) ^ set(lef_pins)):
            self.item(False, "pin %s is only in the %s" % (name, "DEF" if name in def_pins else "LEF"))
        for name in sorted(set(def_pins) & set(lef_pins)):
            lef, ref = lef_pins[name], def_pins[name]
            if (lef.direction, lef.use) != (ref.direction, ref.use):
                self.item(False, "pin %s is %s %s in the LEF and %s %s in the DEF"
                          % (name, lef.direction, lef.use, ref.direction, ref.use))
            elif not same_shapes(lef.shapes, ref.shapes):
                show = ["%d shapes, %s" % (len(pin.shapes), "; ".join("%s %g %g %g %g" % shape
                                                                       for shape in sorted(pin.shapes)[:3]))
                        for pin in (lef, ref)]
                self.item(False, "pin %s differs: LEF %s, DEF %s" % (name, show[0], show[1]))
        signals = sum(pin.use not in ("POWER", "GROUND") for pin in def_pins.values())
        shapes = sum(len(pin.shapes) for pin in def_pins.values())
        if self.failed == before:
            self.item(True, "pins: %d in the DEF and the LEF (%d signal, %d supply), %d shapes, "
                      "same names, directions and shapes" % (len(def_pins), signals, len(def_pins) - signals, shapes))

    def check_supplies(self, lef_pins):
        supplies = {name: pin for name, pin in lef_pins.items() if pin.use in ("POWER", "GROUND")}
        for name in sorted(set(SUPPLIES) - set(supplies)):
            self.item(False, "supply %s is not a POWER or GROUND pin of the LEF" % name)
        for name, pin in sorted(supplies.items()):
            layers = sorted({shape[0] for shape in pin.shapes})
            self.item(layers == [SUPPLY_LAYER], "supply %s (%s): %d shapes on %s"
                      % (name, pin.use, len(pin.shapes), ", ".join(layers) or "nothing"))

    def check_obstructions(self, macro, outline, tech):
        area = (outline[2] - outline[0]) * (outline[3] - outline[1])
        for layer in OBS_LAYERS:
            rects = [shape[1:] for shape in macro["obs"] if shape[0] == layer]
            inside = [(max(r[0], outline[0]), max(r[1], outline[1]), min(r[2], outline[2]), min(r[3], outline[3]))
                      for r in rects]
            inside = [r for r in inside if r[2] > r[0] and r[3] > r[1]]
            share = union_area(inside) / area if area > 0 else 0.0
            self.item(bool(inside), "obstruction %s: %d shapes over %.1f%% of the outline"
                      % (layer, len(rects), 100 * share))
        used = {shape[0] for shape in macro["obs"]} | {s[0] for pin in macro["pins"].values() for s in pin.shapes}
        if used - set(tech):
            self.item(False, "layers unknown to the technology: %s" % ", ".join(sorted(used - set(tech))))
        found = [name for name, pin in sorted(macro["pins"].items()) if any(s[0] == FREE_LAYER for s in pin.shapes)]
        found += ["OBS"] * any(shape[0] == FREE_LAYER for shape in macro["obs"])
        self.item(not found, "%s: %s" % (FREE_LAYER, "shapes in " + ", ".join(found) if found else "no shapes"))


def close(a, b):
    return abs(a - b) <= TOLERANCE + 1e-9


def same_shapes(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(close(u, v) for u, v in zip(a[1:], b[1:])) for a, b in zip(sorted(first), sorted(second)))


def union_area(rects):
    # Sweep the x edges and merge the y spans of the rectangles over each slab.
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        top = float("-inf")
        for low, high in sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right):
            total += (right - left) * max(0.0, high - max(low, top))
            top = max(top, high)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if the abstract fails, to show that the check can fail")
    args = parser.parse_args()
    checker = Checker()
    try:
        tech = read_tech_layers(args.tech_lef)
        name, macro = read_lef(args.lef)
        design = read_def(args.def_file)
        outline = checker.check_outline(name, macro, design)
        checker.check_pins(macro["pins"], design["pins"])
        checker.check_supplies(macro["pins"])
        checker.check_obstructions(macro, outline, tech)
    except (OSError, ParseError, ValueError) as error:
        checker.item(False, "the check could not run: %s" % error)
    if args.expect_failure:
        print("abstract: %d passed, %d failed" % (checker.failed > 0, checker.failed == 0))
        return 0 if checker.failed else 1
    print("abstract: %d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
