"""A faulty copy of a merged trial GDS, for the DRC run to be seen to fail.

Usage: drc_fault.py MERGED.gds TRIAL.def OUT.gds

Two die shapes are added: a Metal3 wire 0.1 um beside the die wire of the lowest west pin of the
first instance, outside the block (Metal3 needs 0.21 um), and a TopMetal2 wire 1 um above a strap of
the chip grid (TopMetal2 needs 1.64 um).
"""

import sys

import klayout.db as db

import kit_layers
from trial_def import TrialDef, placed_instances

BLOCK = "dongying_pcp"


def main(merged, definition, output):
    drawing, pins, _ = kit_layers.read_map()
    trial = TrialDef(definition)
    layout = db.Layout()
    layout.read(merged)
    top = layout.top_cell()
    block = layout.cell(BLOCK)
    instances, misses = placed_instances(layout, top, block, trial)
    if misses or not instances:
        sys.exit("drc fault: " + "; ".join(misses or ["no instance"]))
    um = round(1 / layout.dbu)

    # beside the lowest west pin, in the block's coordinates
    name, trans = sorted(instances.items())[0]
    west = [polygon.bbox() for polygon in db.Region(block.shapes(layout.find_layer(*pins["Metal3"]))).each()
            if polygon.bbox().left == block.bbox().left]
    if not west:
        sys.exit("drc fault: no west pin")
    pin = min(west, key=lambda box: box.bottom)
    wire = db.Box(-5 * um, pin.top + um // 10, -um, pin.top + 3 * um // 10)
    top.shapes(layout.layer(*drawing["Metal3"])).insert(trans * wire)

    # above a strap of the chip grid
    metal = layout.find_layer(*drawing["TopMetal2"])
    straps = [polygon.bbox() for polygon in db.Region(top.shapes(metal)).each() if polygon.bbox().width() > 1000 * um]
    if not straps:
        sys.exit("drc fault: no TopMetal2 strap of the chip grid")
    strap = min(straps, key=lambda box: box.bottom)
    near = db.Box(strap.left + 100 * um, strap.top + um, strap.left + 200 * um, strap.top + 3 * um)
    top.shapes(metal).insert(near)

    layout.write(output)
    print(f"drc fault: Metal3 {(trans * wire).to_dtype(layout.dbu)} beside {name}'s lowest west pin, "
          f"TopMetal2 {near.to_dtype(layout.dbu)} above the strap at {strap.to_dtype(layout.dbu)}: {output}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
