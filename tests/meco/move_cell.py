#!/usr/bin/env python3
"""Write a copy of a GDS with one instance of a standard cell moved along its row."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("cell", help="the cell whose lowest, leftmost instance is moved")
    parser.add_argument("--by", type=float, default=0.48, help="um, one site of the kit's core rows")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit("move_cell: no cell %s" % args.cell)
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index() and instance.size() == 1]
    if not instances:
        sys.exit("move_cell: no single instance of %s in %s" % (args.cell, top.name))
    instance = min(instances, key=lambda each: (each.trans.disp.y, each.trans.disp.x))
    before = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(args.by / layout.dbu), 0)))
    layout.write(args.target)
    print("%s at (%.2f, %.2f) um moved by %.2f um along x" % (args.cell, before.x * layout.dbu, before.y * layout.dbu, args.by))


if __name__ == "__main__":
    main()
