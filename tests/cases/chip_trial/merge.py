"""GDS of a routed trial die with the block's GDS merged in at each instance, the kit's SRAMs emptied.

Usage: merge.py TRIAL.def BLOCK.gds BLOCK.lef OUT.gds

The die's wires, vias and pins are streamed from the DEF with the kit's layer map; each instance of
the block takes the block's GDS at the place and orientation of the DEF. The sign-off treats the
kit's SRAMs as black boxes, so their cells are kept with their contents removed: the block's own
wires over and beside them stay.
"""

import os
import sys
import time

import klayout.db as db

import kit_layers
from trial_def import ORIENTATIONS, TrialDef, expected_trans

BLOCK = "dongying_pcp"
SRAM_PREFIX = "RM_IHPSG13_1P_"
SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
STDCELL = "sg13g2_stdcell"


def block_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != BLOCK:
        sys.exit(f"merge: {path}: expected the one top cell {BLOCK}, found {[cell.name for cell in tops]}")

    # empty the SRAM cells; their subcells go with them
    emptied = []
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"merge: {path} has no cell {name}")
        cell.prune_subcells()
        cell.clear_shapes()
        emptied.append(name)
    left = sorted(cell.name for cell in layout.each_cell()
                  if cell.name.startswith(SRAM_PREFIX) and cell.name not in SRAMS)
    if left:
        sys.exit(f"merge: SRAM subcells left after emptying: {left[:5]}")
    placed = [instance for instance in tops[0].each_inst() if instance.cell.name in SRAMS]
    return layout, emptied, len(placed)


def main(definition, block_gds, block_lef, output):
    start = time.time()
    trial = TrialDef(definition)
    if trial.missing():
        sys.exit(f"merge: {definition} lacks {trial.missing()}")
    wanted = trial.instances_of(BLOCK)
    if not wanted:
        sys.exit(f"merge: {definition} places no {BLOCK}")
    if any(origin is None or orientation not in ORIENTATIONS for origin, orientation in wanted.values()):
        sys.exit(f"merge: an instance of {BLOCK} is not placed, or placed in an orientation not handled: {wanted}")
    others = sorted({cell for cell, _, _ in trial.components.values() if cell != BLOCK})

    block, emptied, sram_places = block_layout(block_gds)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    stdcells = db.Layout()
    stdcells.read(os.path.join(kit, STDCELL, "gds", STDCELL + ".gds"))

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = kit_layers.map_file()
    # a relative LEF path would be taken from the DEF's folder
    config.lef_files = [os.path.join(kit_layers.platform(), "lef", "sg13g2_tech.lef"),
                        os.path.join(kit_layers.platform(), "lef", STDCELL + ".lef"), os.path.abspath(block_lef)]
    config.read_lef_with_def = False
    # every cell from a layout, never from its abstract
    config.macro_resolution_mode = 2
    config.macro_layouts = [block, stdcells]

    layout = db.Layout()
    layout.read(definition, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != trial.design:
        sys.exit(f"merge: expected the one top cell {trial.design}, found {[cell.name for cell in tops]}")
    top = tops[0]
    misses = []

    # each instance where the DEF places it
    block_cell = layout.cell(BLOCK)
    if block_cell is None or block_cell.is_empty():
        sys.exit(f"merge: no layout for {BLOCK} in the merged GDS")
    width, height = block.top_cell().bbox().width(), block.top_cell().bbox().height()
    ratio = 1.0 / (layout.dbu * trial.units)
    found = sorted((instance.trans.to_s(), instance) for instance in top.each_inst()
                   if instance.cell_index == block_cell.cell_index())
    expected = {name: expected_trans(origin, orientation, width, height, ratio)
                for name, (origin, orientation) in wanted.items()}
    placed_at = {trans: instance for trans, instance in found}
    for name, trans in sorted(expected.items()):
        if trans.to_s() not in placed_at:
            misses.append(f"instance {name}: expected at {trans}, not found (found {sorted(placed_at)})")
    if len(found) != len(wanted):
        misses.append(f"{len(found)} instances of {BLOCK} in the GDS, {len(wanted)} in the DEF")

    # the SRAM cells are kept and empty
    for name in SRAMS:
        cell = layout.cell(name)
        if cell is None or not cell.is_empty() or cell.child_cells():
            misses.append(f"SRAM cell {name} missing or not empty")

    # every other cell has a layout
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name not in SRAMS and not cell.name.startswith(SRAM_PREFIX))
    if empty:
        misses.append(f"cells without a layout: {empty[:10]}")

    # every die pin has its label and pin shape at the top
    _, pins, labels = kit_layers.read_map()
    texts = set()
    pin_shapes = 0
    for metal in kit_layers.METALS:
        index = layout.find_layer(*labels[metal])
        if index is not None:
            texts |= {shape.text.string for shape in top.shapes(index).each(db.Shapes.STexts)}
        index = layout.find_layer(*pins[metal])
        if index is not None:
            pin_shapes += top.shapes(index).size()
    unlabelled = sorted(set(trial.pins) - texts)
    if unlabelled or pin_shapes < len(trial.pins):
        misses.append(f"{len(unlabelled)} die pins without a label, such as {unlabelled[:5]}; "
                      f"{pin_shapes} pin shapes for {len(trial.pins)} die pins")

    for miss in misses:
        print(f"merge: MISS {miss}")
    if misses:
        sys.exit(f"merge: {len(misses)} misses; nothing written")

    layout.write(output)
    for name, trans in sorted(expected.items()):
        print(f"merge: {name} {wanted[name][1]} at {trans.to_dtype(layout.dbu)} "
              f"(box {(trans * block.top_cell().bbox()).to_dtype(layout.dbu)})")
    print(f"merge: SRAM cells emptied and kept: {', '.join(emptied)} ({sram_places} places in the block)")
    print(f"merge: {output}: {len(trial.pins)} die pins labelled, {len(found)} instances of {BLOCK}, "
          f"other components {others or 'none'}, {layout.cells()} cells, {time.time() - start:.1f} s")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
