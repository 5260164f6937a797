#!/usr/bin/env python3
"""Compare two GDS files layer by layer, flattened, by XOR."""
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal1 and everything above it in the kit's layer map
ROUTING = re.compile(r"(Top)?(Metal|Via)\d$")


def routing_layers(map_path):
    numbers = set()
    for line in open(map_path):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and ROUTING.match(fields[0]):
            numbers.add(int(fields[-2]))
    if not numbers:
        sys.exit("gds_layers: no routing layers in %s" % map_path)
    return numbers


def layer_names(lyp_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        source, name = properties.findtext("source"), properties.findtext("name")
        if source and name:
            names[source.split("@")[0].strip()] = name
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("gds_layers: can't read %s (%s)" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("gds_layers: %s has %d top cells" % (path, len(tops)))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def xor_counts(reference, candidate, keys, tile_um, threads):
    """Polygons of each layer's XOR, flattened and worked in tiles on several threads"""
    processor = db.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    outputs = {}
    for number, key in enumerate(keys):
        for role, (layout, top, layers) in (("reference", reference), ("candidate", candidate)):
            if key in layers:
                processor.input("%s_%d" % (role, number), top.begin_shapes_rec(layers[key]))
            else:
                processor.input("%s_%d" % (role, number), db.Region())
        outputs[key] = db.Region()
        processor.output("xor_%d" % number, outputs[key])
        processor.queue("_output(xor_%d, reference_%d ^ candidate_%d, true)" % (number, number, number))
    processor.execute("XOR of %d layers" % len(keys))
    return {key: region.merged().count() for key, region in outputs.items()}


def shape_count(layout, index):
    """Polygons, boxes and paths of one layer in the flattened layout, without flattening it"""
    kinds = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    counts = {}
    for cell in layout.each_cell_bottom_up():
        count = sum(1 for _ in layout.cell(cell).shapes(index).each(kinds))
        for instance in layout.cell(cell).each_inst():
            count += counts[instance.cell_index] * instance.size()
        counts[cell] = count
    return counts[layout.top_cell().cell_index()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--layer-map", required=True, help="the kit's stream layer map")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--name", default="gds_layers", help="the make target, for the messages")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    args = parser.parse_args()

    start = time.time()
    routing = routing_layers(args.layer_map)
    names = layer_names(args.layer_names)
    reference_layout, reference_top, reference_layers = read_layout(args.reference)
    candidate_layout, candidate_top, candidate_layers = read_layout(args.candidate)

    keys = sorted(set(reference_layers) | set(candidate_layers))
    differing = xor_counts((reference_layout, reference_top, reference_layers),
                           (candidate_layout, candidate_top, candidate_layers), keys, args.tile, args.threads)

    base_differ = []
    metal_differ = []
    print("layer   name                  stack    reference   candidate   differing")
    for key in keys:
        label = "%d/%d" % key
        name = names.get(label, "unnamed")
        stack = "routing" if key[0] in routing else "base"
        shapes = [shape_count(layout, layers[key]) if key in layers else 0
                  for layout, layers in ((reference_layout, reference_layers), (candidate_layout, candidate_layers))]
        print("%-7s %-21s %-7s %10d  %10d  %10d" % (label, name, stack, shapes[0], shapes[1], differing[key]))
        if differing[key]:
            (metal_differ if stack == "routing" else base_differ).append("%s (%s) %d" % (name, label, differing[key]))

    base_count = sum(1 for key in keys if key[0] not in routing)
    print("\nrouting layers that differ: %s" % (", ".join(metal_differ) or "none"))
    print("time %.1f s" % (time.time() - start))
    if base_differ:
        print("FAIL: base layers differ: %s" % ", ".join(base_differ))
        return 1
    print("%s: PASS, all %d base layers below Metal1 equal" % (args.name, base_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
