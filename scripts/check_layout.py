#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import collections
import fnmatch
import os
import re
import sys

# TARGETS
ASPECT = (3.8, 4.2)              # core width over height
UTILIZATION = (0.47, 0.57)       # cells and macros over the core, 52% planned
OPENING = 850.0                  # um at least between the inner banks of an edge
MIN_CHANNEL = 40.0               # um between the map pairs
MIN_ROW = 14.0                   # um, narrower row pieces get no taps
FLUSH = 0.5                      # um, a macro this close to the core edge is flush
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MAP = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
PIN_SIDES = [
    (["mf_*", "clk", "rst_n", "test_mode"], "north", True),
    (["fs_*"], "south", True),
    (["tok_*", "cfg_*", "clk_cfg", "rst_cfg_n", "scan_*"], "west", False),
    (["rel_*"], "east", False),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_and2_")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.supply_layers = set()
        self.special_layers = set()
        self.nets = {}


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    section = None
    pin = None
    with open(path) as source:
        text = source.read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS"):
            section = words[0]
            continue
        if words[0] == "UNITS":
            layout.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d", w)]
            layout.die = [n / layout.dbu for n in numbers[:4]]
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count, step = int(words[7]), float(words[11])
            layout.rows.append((x / layout.dbu, y / layout.dbu, (x + count * step) / layout.dbu))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = clean(words[1]), words[2]
            status = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    status = keyword
                    at = words.index(keyword)
                    x, y = float(words[at + 2]), float(words[at + 3])
                    orient = words[at + 5]
            if status is None:
                layout.components[name] = (master, None, None, None, None)
            else:
                layout.components[name] = (master, status, x / layout.dbu, y / layout.dbu, orient)
        elif section == "PINS" and words[0] == "-":
            name = clean(words[1])
            layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
            place = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (float(words[at + 2]) / layout.dbu, float(words[at + 3]) / layout.dbu)
            if "POWER" in words or "GROUND" in words:
                layout.supply_layers.update(layers)
            else:
                layout.pins[name] = (layers, place)
        elif section == "SPECIALNETS" and words[0] == "-":
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                    layout.special_layers.add(words[i + 1])
        elif section == "NETS" and words[0] == "-":
            name = clean(words[1])
            joined = " ".join(words[2:])
            layout.nets[name] = [(clean(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)]
    return layout


def read_config(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def macro_size(master):
    return {BANK: (784.48, 191.34), MAP: (416.64, 118.78)}[master]


def box_of(layout, name):
    master, _, x, y, orient = layout.components[name]
    width, height = macro_size(master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.failures = []
        self.macro_boxes = {}
        self.opening = None
        self.channel = None

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        print("  " + text)

    # FLOORPLAN
    def check_outline(self):
        core = [float(v) for v in self.settings["CORE_AREA"].split()]
        self.core = core
        width, height = core[2] - core[0], core[3] - core[1]
        aspect = width / height
        self.note("core %.2f x %.2f um, aspect %.2f" % (width, height, aspect))
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            self.fail("core aspect %.2f is outside %.1f to %.1f" % (aspect, *ASPECT))
        die = self.layout.die
        if die is None or die[0] > core[0] or die[1] > core[1] or die[2] < core[2] or die[3] < core[3]:
            self.fail("the core does not lie inside the DEF's die area")

    def check_utilization(self):
        core = self.core
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = 0.0
        for name, (master, *_rest) in self.layout.components.items():
            if master in (BANK, MAP):
                width, height = macro_size(master)
                macro_area += width * height
        cell_area = self.cell_area
        utilization = (macro_area + cell_area) / core_area
        self.note("cells %.0f um2, macros %.0f um2, utilization %.1f%%" % (cell_area, macro_area, 100 * utilization))
        if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
            self.fail("utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * UTILIZATION[0], 100 * UTILIZATION[1]))

    def check_macros(self):
        core = self.core
        banks = [n for n, c in self.layout.components.items() if c[0] == BANK]
        maps = [n for n, c in self.layout.components.items() if c[0] == MAP]
        if len(banks) != 8 or len(maps) != 4:
            self.fail("found %d banks and %d map macros, not 8 and 4" % (len(banks), len(maps)))
            return
        self.macro_boxes = {}
        for name in banks + maps:
            master, status, x, y, orient = self.layout.components[name]
            if status not in ("FIXED", "FIRM"):
                self.fail("%s is %s, not fixed" % (name, status))
                return
            box = box_of(self.layout, name)
            self.macro_boxes[name] = box
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                self.fail("%s lies outside the core" % name)
            if abs(round(x / 0.005) * 0.005 - x) > 1e-6 or abs(round(y / 0.005) * 0.005 - y) > 1e-6:
                self.fail("%s is off the 5 nm grid" % name)
            if abs(round((x - core[0]) / 0.48) * 0.48 - (x - core[0])) > 1e-6:
                self.fail("%s is off the 0.48 um site grid" % name)
        names = list(self.macro_boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                if overlaps(self.macro_boxes[first], self.macro_boxes[second]):
                    self.fail("%s overlaps %s" % (first, second))

        north = sorted((self.macro_boxes[n], n) for n in banks if abs(self.macro_boxes[n][3] - core[3]) < FLUSH)
        south = sorted((self.macro_boxes[n], n) for n in banks if abs(self.macro_boxes[n][1] - core[1]) < FLUSH)
        if len(north) != 4 or len(south) != 4:
            self.fail("%d banks are flush with the north edge and %d with the south, not 4 and 4" % (len(north), len(south)))
            return
        for edge, row, orient in (("north", north, "N"), ("south", south, "FS")):
            for box, name in row:
                if self.layout.components[name][4] != orient:
                    self.fail("%s on the %s edge is %s, not %s (pins facing the band)" % (name, edge, self.layout.components[name][4], orient))
            if abs(row[0][0][0] - core[0]) > FLUSH or abs(row[3][0][2] - core[2]) > FLUSH:
                self.fail("the %s banks do not reach both ends of the core" % edge)
            opening = row[2][0][0] - row[1][0][2]
            self.note("%s opening %.1f um" % (edge, opening))
            if opening < OPENING:
                self.fail("the %s opening is %.1f um, under %.0f um" % (edge, opening, OPENING))
            self.opening = (row[1][0][2], row[2][0][0])

        band = (north[0][0][1] if north else core[3], south[0][0][3] if south else core[1])
        upper = [n for n in maps if self.layout.components[n][4] == "N"]
        lower = [n for n in maps if self.layout.components[n][4] == "FS"]
        if len(upper) != 2 or len(lower) != 2:
            self.fail("map macros are not two facing south (N) over two facing north (FS)")
            return
        channel = min(self.macro_boxes[n][1] for n in upper) - max(self.macro_boxes[n][3] for n in lower)
        self.note("map channel %.1f um" % channel)
        if channel < MIN_CHANNEL:
            self.fail("the map pin channel is %.1f um, under %.0f um" % (channel, MIN_CHANNEL))
        self.channel = (max(self.macro_boxes[n][3] for n in lower), min(self.macro_boxes[n][1] for n in upper))
        if max(self.macro_boxes[n][2] for n in maps) < core[2] - FLUSH:
            self.fail("the map group does not stand at the east end")
        for name in maps:
            box = self.macro_boxes[name]
            if box[1] < band[1] or box[3] > band[0]:
                self.fail("%s is not in the middle band" % name)

    def check_keepouts(self):
        halo = float(self.settings["MACRO_ROW_HALO"])
        grown = {n: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for n, b in self.macro_boxes.items()}
        row_height = 3.78
        for x0, y, x1 in self.layout.rows:
            row = (x0 + 1e-3, y + 1e-3, x1 - 1e-3, y + row_height - 1e-3)
            if x1 - x0 < MIN_ROW:
                self.fail("row piece at (%.2f, %.2f) is %.2f um wide, under %.0f um" % (x0, y, x1 - x0, MIN_ROW))
            for name, box in grown.items():
                if overlaps(row, box):
                    self.fail("a row at (%.2f, %.2f) enters the %.0f um keep-out of %s" % (x0, y, halo, name))
                    break
        intruders = 0
        for name, (master, status, x, y, orient) in self.layout.components.items():
            if master in (BANK, MAP) or x is None:
                continue
            point = (x + 0.01, y + 0.01, x + 0.02, y + 0.02)
            for box in grown.values():
                if overlaps(point, box):
                    intruders += 1
                    break
        if intruders:
            self.fail("%d cells stand inside macro keep-outs" % intruders)

    # PINS AND LAYERS
    def check_pins(self):
        die = self.layout.die
        if self.opening is None or self.channel is None:
            self.fail("pin sides can't be judged without the openings and the map channel")
            return
        for name, (layers, place) in sorted(self.layout.pins.items()):
            if place is None:
                self.fail("pin %s is not placed" % name)
                continue
            if not set(layers) <= SIGNAL_LAYERS:
                self.fail("pin %s is on %s, outside Metal1 to Metal5" % (name, ",".join(layers)))
            x, y = place
            side = {abs(y - die[3]): "north", abs(y - die[1]): "south", abs(x - die[0]): "west", abs(x - die[2]): "east"}
            edge = side[min(side)]
            for patterns, wanted, in_opening in PIN_SIDES:
                if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                    if edge != wanted:
                        self.fail("pin %s is on the %s edge, not %s" % (name, edge, wanted))
                    elif in_opening and not self.opening[0] <= x <= self.opening[1]:
                        self.fail("pin %s at x %.1f is outside the %s opening" % (name, x, wanted))
                    elif wanted == "east" and not self.channel[0] <= y <= self.channel[1]:
                        self.fail("pin %s at y %.1f is outside the map channel" % (name, y))
                    break
            else:
                self.fail("pin %s has no side in the plan" % name)

    def check_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if high != "Metal5" or low not in SIGNAL_LAYERS:
            self.fail("routing layers are %s to %s, not within Metal1 to Metal5" % (low, high))
        if "TopMetal2" in self.layout.special_layers or "TopMetal2" in self.layout.supply_layers:
            self.fail("the grid uses TopMetal2, which is left to the chip")
        if self.layout.supply_layers != {SUPPLY_PIN_LAYER}:
            self.fail("supply pins are on %s, not %s" % (",".join(sorted(self.layout.supply_layers)) or "nothing", SUPPLY_PIN_LAYER))

    # SCAN
    def check_scan(self):
        components = self.layout.components
        readers = collections.defaultdict(list)
        driver = {}
        pins_of = collections.defaultdict(dict)
        for net, connections in self.layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    readers[net].append(("PIN", pin))
                    continue
                pins_of[inst][pin] = net
                if pin in OUTPUT_PINS:
                    driver[net] = inst
                else:
                    readers[net].append((inst, pin))
        flops = {n for n, c in components.items() if c[0].startswith("sg13g2_sdf")}

        def clock_root(net):
            for _ in range(64):
                for inst, pin in self.layout.nets.get(net, []):
                    if inst == "PIN":
                        return pin
                inst = driver.get(net)
                if inst is None:
                    return None
                pins = pins_of[inst]
                net = pins.get("CLK", pins.get("A"))
                if net is None:
                    return None
            return None

        def next_in_chain(net):
            found, seen, queue = [], {net}, [net]
            while queue:
                current = queue.pop()
                for inst, pin in readers.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    elif pin == "SCD" and inst in flops:
                        found.append((inst, pin))
                    elif inst != "PIN" and components[inst][0].startswith(PASS_THROUGH):
                        for out in ("X", "Y"):
                            following = pins_of[inst].get(out)
                            if following and following not in seen:
                                seen.add(following)
                                queue.append(following)
            return found

        clk_chains = int(self.settings["SCAN_CHAINS_CLK"])
        sync_first = self.settings["SCAN_SYNC_FIRST"]
        stitched = set()
        for index in range(clk_chains + 1):
            port = "scan_in[%d]" % index
            net = None
            for name, connections in self.layout.nets.items():
                if ("PIN", port) in connections:
                    net = name
            if net is None:
                self.fail("%s has no net" % port)
                continue
            chain = []
            end = None
            while True:
                following = next_in_chain(net)
                if len(following) != 1:
                    self.fail("chain %d forks or breaks after %d flops" % (index, len(chain)))
                    break
                inst, pin = following[0]
                if inst == "PIN":
                    end = pin
                    break
                if inst in stitched:
                    self.fail("chain %d loops back to %s" % (index, inst))
                    break
                chain.append(inst)
                stitched.add(inst)
                net = pins_of[inst].get("Q")
                if net is None:
                    self.fail("chain %d stops at %s, whose Q is open" % (index, inst))
                    break
            if end != "scan_out[%d]" % index:
                self.fail("chain %d ends at %s, not scan_out[%d]" % (index, end, index))
            if chain and fnmatch.fnmatchcase(chain[-1], sync_first):
                self.fail("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
            wanted = "clk" if index < clk_chains else "clk_cfg"
            roots = collections.Counter(clock_root(pins_of[f].get("CLK")) for f in chain)
            if set(roots) - {wanted}:
                self.fail("chain %d on %s holds flops of %s" % (index, wanted, dict(roots)))
            self.note("chain %d on %s: %d flops, ends at %s" % (index, wanted, len(chain), chain[-1] if chain else "-"))
        left = flops - stitched
        if left:
            self.fail("%d scan flops are on no chain, such as %s" % (len(left), sorted(left)[0]))

    def run(self):
        self.cell_area = 0.0
        sizes = cell_sizes()
        for name, (master, *_rest) in self.layout.components.items():
            if master in sizes:
                self.cell_area += sizes[master]
        self.groups = collections.OrderedDict()
        for step in (self.check_outline, self.check_macros, self.check_utilization, self.check_keepouts,
                     self.check_pins, self.check_layers, self.check_scan):
            group = step.__name__.replace("check_", "")
            print(group)
            before = len(self.failures)
            try:
                step()
            except (KeyError, ValueError, AttributeError, TypeError) as error:
                self.fail("%s could not run: %r" % (group, error))
            self.groups[group] = len(self.failures) == before
        return self.failures


def cell_sizes():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sizes = {}
    master = None
    with open(lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only if the layout fails, to show that the check can fail")
    args = parser.parse_args()
    checker = Checker(read_def(args.def_file), read_config(args.config))
    failures = checker.run()
    for failure in failures:
        print("FAIL: " + failure)
    if args.expect_failure:
        failed_groups = [g for g, passed in checker.groups.items() if not passed]
        print("groups that failed on the bad layout: %s" % (", ".join(failed_groups) or "none"))
        print("%d passed, %d failed" % (1 if failures else 0, 0 if failures else 1))
        return 0 if failures else 1
    passed = sum(checker.groups.values())
    print("%d passed, %d failed" % (passed, len(checker.groups) - passed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
