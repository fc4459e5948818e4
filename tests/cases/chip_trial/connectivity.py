"""Connectivity of the merged trial GDS: each die pin's net reaches the block pin of the same name
of its own instance, and no other block pin of either instance.

Usage: connectivity.py MERGED.gds TRIAL.def [--band UM | --whole]
       connectivity.py --block BLOCK.gds

The nets are extracted from the GDS alone, Metal1 to TopMetal2 with their cuts, with the kit's
layer numbers from its stream map. The DEF gives only the instance names and which block pin each
die pin is meant for. With --block the block's GDS alone is checked: every pin label on a pin shape
on its own metal, every pin shape labelled once.

By default the block's shapes below TopMetal1 are taken only in a band along its outline (5 um
deep; --whole takes all). That is enough for the check, because:
- every die shape is taken whole, wherever it lies, so no die wire is cut;
- a die wire can touch the block below TopMetal1 only inside the band: any die shape from Metal1
  to TopVia1 that reaches deeper into an instance is reported as a miss, since what it touches
  there is not extracted (the pin shapes are 0.72 um deep and the abstract's openings end within
  about 1.5 um of the outline);
- the block's TopMetal1 (its supply straps) is taken whole, for die vias from TopMetal2;
- cutting shapes away can part nets but never join them, so every merge found is a real one; a
  block pin that the band parts from its die wire shows as a miss, never as a pass.
What the band leaves out is the block's own wiring behind its pins, which the block's sign-off
checks.
"""

import sys
import time
from collections import Counter

import klayout.db as db

import kit_layers
from trial_def import TrialDef, placed_instances

BLOCK = "dongying_pcp"
BAND = 5.0
SUPPLIES = ["VDD", "VSS"]


def labelled_pins(layout, cell, pins, labels, misses, where, supplies):
    """Pins of one cell's own shapes: signal name -> (metal, label point, pin polygon), and the
    supply pin shapes on TopMetal1 and TopMetal2 as (metal, polygon), whose labels name only the
    given supplies (one label may stand for many shapes)."""
    found = {}
    supply = []
    for metal in kit_layers.METALS:
        pin_index = layout.find_layer(*pins[metal])
        label_index = layout.find_layer(*labels[metal])
        shapes = db.Region(cell.shapes(pin_index)) if pin_index is not None else db.Region()
        texts = list(cell.shapes(label_index).each(db.Shapes.STexts)) if label_index is not None else []
        if metal in ("TopMetal1", "TopMetal2"):
            supply += [(metal, polygon) for polygon in shapes.each()]
            names = sorted({text.text.string for text in texts})
            if set(names) - set(supplies):
                misses.append(f"{where}: {metal} pin labels {names}, expected only {sorted(supplies)}")
            continue
        polygons = list(shapes.each())
        used = set()
        for text in texts:
            name = text.text.string
            point = db.Point() + text.text.trans.disp
            under = [at for at, polygon in enumerate(polygons) if polygon.bbox().contains(point)]
            if len(under) != 1:
                misses.append(f"{where}: label {name} on {metal} stands on {len(under)} pin shapes")
                continue
            if name in found:
                misses.append(f"{where}: label {name} twice")
            used.add(under[0])
            found[name] = (metal, point, polygons[under[0]])
        for at, polygon in enumerate(polygons):
            if at not in used:
                misses.append(f"{where}: pin shape {polygon.bbox()} on {metal} without a label")
    return found, supply


def supply_labels(layout, cell, labels):
    """Label -> (metal, point) of one cell's labels on TopMetal1 and TopMetal2."""
    found = {}
    for metal in ("TopMetal1", "TopMetal2"):
        index = layout.find_layer(*labels[metal])
        if index is not None:
            for text in cell.shapes(index).each(db.Shapes.STexts):
                found[text.text.string] = (metal, db.Point() + text.text.trans.disp)
    return found


def bus_name(name):
    """A block pin's name as the die's pin names write it: cfg_addr[0] as cfg_addr_0."""
    return name.replace("[", "_").replace("]", "")


def block_self_check(path):
    start = time.time()
    drawing, pins, labels = kit_layers.read_map()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    misses = []
    found, straps = labelled_pins(layout, top, pins, labels, misses, BLOCK, SUPPLIES)
    # each pin shape lies on its metal's drawing
    by_metal = {}
    for name, (metal, point, polygon) in found.items():
        by_metal.setdefault(metal, db.Region()).insert(polygon)
    for metal, region in sorted(by_metal.items()):
        uncovered = region - db.Region(top.begin_shapes_rec(layout.find_layer(*drawing[metal])))
        for polygon in uncovered.each():
            misses.append(f"{BLOCK}: pin shape at {polygon.bbox()} on {metal} not covered by its drawing")
    strap_metal = db.Region(top.begin_shapes_rec(layout.find_layer(*drawing["TopMetal1"])))
    for polygon in (db.Region([polygon for _, polygon in straps]) - strap_metal).each():
        misses.append(f"{BLOCK}: strap pin at {polygon.bbox()} not covered by TopMetal1")
    edges = {}
    box = top.bbox()
    for name, (metal, point, polygon) in found.items():
        pin_box = polygon.bbox()
        edge = ("west" if pin_box.left == box.left else "east" if pin_box.right == box.right
                else "north" if pin_box.top == box.top else "south" if pin_box.bottom == box.bottom else "inside")
        edges.setdefault((edge, metal), []).append(name)
    for miss in misses:
        print(f"connectivity: MISS {miss}")
    print(f"connectivity: {path}: {len(found)} signal pins labelled on their pin shapes "
          f"({', '.join(f'{edge} {metal} {len(names)}' for (edge, metal), names in sorted(edges.items()))}), "
          f"{len(straps)} supply strap pins; {len(misses)} misses, {time.time() - start:.1f} s")
    return 1 if misses else 0


def main(merged, definition, band, whole):
    start = time.time()
    drawing, pins, labels = kit_layers.read_map()
    trial = TrialDef(definition)
    if trial.missing():
        sys.exit(f"connectivity: {definition} lacks {trial.missing()}")
    layout = db.Layout()
    layout.read(merged)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != trial.design:
        sys.exit(f"connectivity: expected the one top cell {trial.design}, found {[cell.name for cell in tops]}")
    top = tops[0]
    block = layout.cell(BLOCK)
    if block is None:
        sys.exit(f"connectivity: {merged} has no cell {BLOCK}")
    misses = []

    # the instances, named by the DEF's places
    instances, placement_misses = placed_instances(layout, top, block, trial)
    misses += placement_misses
    if not instances:
        sys.exit("connectivity: no instance of the block to check")

    # the block's pins, in the block's coordinates
    block_pins, straps = labelled_pins(layout, block, pins, labels, misses, BLOCK, SUPPLIES)
    if not block_pins:
        sys.exit(f"connectivity: no labelled pins in {BLOCK}")

    # the die's pins, at the top
    die_pins, die_supply = labelled_pins(layout, top, pins, labels, misses, trial.design, trial.supply_pins)
    missing = sorted(set(trial.pins) - set(trial.supply_pins) - set(die_pins))
    for name in missing:
        misses.append(f"die pin {name} of the DEF has no labelled pin shape in the GDS")
    if trial.supply_pins and not die_supply:
        misses.append(f"supply die pins {sorted(trial.supply_pins)} of the DEF have no pin shape in the GDS")

    # shapes to extract: the die's whole, the block's in the band (or whole), per instance
    outline = block.bbox()
    inner = outline.enlarged(-round(band / layout.dbu), -round(band / layout.dbu))
    ring = db.Region(outline) - db.Region(inner)
    extract = db.Layout()
    extract.dbu = layout.dbu
    cell = extract.create_cell("extract")
    counts = {}
    for name in kit_layers.STACK:
        index = layout.find_layer(*drawing[name])
        target = extract.layer(*drawing[name])
        if index is None:
            counts[name] = (0, 0)
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index)
        iterator.unselect_cells([block.cell_index()])
        die = db.Region(iterator)
        if whole or name in ("TopMetal1", "TopVia2", "TopMetal2"):
            inside = db.Region(block.begin_shapes_rec(index))
        else:
            inside = db.Region(db.RecursiveShapeIterator(layout, block, index, ring)) & ring
            # die shapes below TopMetal1 deeper in an instance than the band
            for instance, trans in sorted(instances.items()):
                deep = die & db.Region(trans * inner)
                if not deep.is_empty():
                    misses.append(f"die shapes on {name} reach {band} um into {instance}, beyond the band: "
                                  f"{deep.count()} such as {next(deep.each()).bbox().to_dtype(layout.dbu)}")
        cell.shapes(target).insert(die)
        for instance, trans in instances.items():
            cell.shapes(target).insert(inside.transformed(trans))
        counts[name] = (die.count(), inside.count())

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(extract, cell, []))
    l2n.threads = 4
    regions = {name: l2n.make_layer(extract.layer(*drawing[name]), name) for name in kit_layers.STACK}
    for name in kit_layers.STACK:
        l2n.connect(regions[name])
    for lower, upper in zip(kit_layers.STACK, kit_layers.STACK[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()
    extracted = time.time() - start

    def net_at(metal, point):
        net = l2n.probe_net(regions[metal], point)
        return net.cluster_id if net is not None else None

    # who stands on each net
    die_net = {}
    for name, (metal, point, polygon) in die_pins.items():
        die_net[name] = net_at(metal, point)
        if die_net[name] is None:
            misses.append(f"die pin {name}: no metal under its pin on {metal}")
    block_net = {}
    on_net = {}
    for instance, trans in sorted(instances.items()):
        for name, (metal, point, polygon) in block_pins.items():
            net = net_at(metal, trans * point)
            block_net[(instance, name)] = net
            if net is not None:
                on_net.setdefault(net, []).append(f"{instance}/{name}")
        for _, polygon in straps:
            net = net_at("TopMetal1", trans * polygon.bbox().center())
            if net is not None:
                on_net.setdefault(net, []).append(f"{instance}/supply strap")
    die_on_net = {}
    for name, net in die_net.items():
        if net is not None:
            die_on_net.setdefault(net, []).append(name)

    # what the DEF means each die pin for
    meant = {}
    for net_name, connections in trial.nets.items():
        die_side = [pin for component, pin in connections if component == "PIN"]
        block_side = [(component, pin) for component, pin in connections if component in instances]
        for pin in die_side:
            meant[pin] = block_side

    signal = sorted(pin for pin in die_pins if pin in meant)
    for name in sorted(set(die_pins) - set(meant)):
        misses.append(f"die pin {name}: the DEF's nets connect it to no block pin")
    reached = set()
    for name in signal:
        targets = meant[name]
        if len(targets) != 1:
            misses.append(f"die pin {name}: the DEF connects it to {len(targets)} block pins {targets}")
            continue
        instance, pin = targets[0]
        if not bus_name(name) == bus_name(pin) and not bus_name(name).endswith("_" + bus_name(pin)):
            misses.append(f"die pin {name}: the DEF connects it to {instance}/{pin}, another name")
        if pin not in block_pins:
            misses.append(f"die pin {name}: {BLOCK} has no labelled pin {pin}")
            continue
        net = die_net.get(name)
        if net is None:
            continue
        holders = on_net.get(net, [])
        if f"{instance}/{pin}" not in holders:
            misses.append(f"die pin {name} does not reach {instance}/{pin}")
        else:
            reached.add((instance, pin))
        for other, count in sorted(Counter(holders).items()):
            if other != f"{instance}/{pin}":
                misses.append(f"die pin {name} also reaches {other}" + (f" ({count})" if count > 1 else ""))
        for other in die_on_net.get(net, []):
            if other != name:
                misses.append(f"die pin {name} shares its net with die pin {other}")

    # the chip grid's supply pins: on the block's straps, on no signal pin
    supply_nets = {}
    for metal, polygon in die_supply:
        net = net_at(metal, polygon.bbox().center())
        if net is None:
            misses.append(f"supply die pin shape at {polygon.bbox()} on {metal}: no metal under it")
            continue
        supply_nets[net] = sorted({text for text, (where, point) in supply_labels(layout, top, labels).items()
                                   if polygon.bbox().contains(point) and where == metal} | set(supply_nets.get(net, [])))
    supplies_reached = []
    for net, names in sorted(supply_nets.items()):
        holders = on_net.get(net, [])
        for other in sorted({holder for holder in holders if not holder.endswith("/supply strap")}):
            misses.append(f"supply die pin {'/'.join(names) or net} reaches {other}")
        for other in die_on_net.get(net, []):
            misses.append(f"die pin {other} is on the supply net of {'/'.join(names) or net}")
        straps_of = Counter(holder for holder in holders if holder.endswith("/supply strap"))
        supplies_reached.append(f"{'/'.join(names) or net}: " + ", ".join(
            f"{count} straps of {holder.split('/')[0]}" for holder, count in sorted(straps_of.items())))

    for instance in sorted(instances):
        for pin in sorted(block_pins):
            if (instance, pin) not in reached:
                misses.append(f"block pin {instance}/{pin} is reached by no die pin meant for it")

    for miss in misses:
        print(f"connectivity: MISS {miss}")
    if supplies_reached:
        print(f"connectivity: supply die pins reach {'; '.join(supplies_reached)}")
    kept = "whole" if whole else f"in a {band} um band inside the outline below TopMetal1"
    print(f"connectivity: extracted {', '.join(f'{name} {die}+{inside}' for name, (die, inside) in counts.items())} "
          f"(die shapes + block shapes per instance, the block's {kept})")
    print(f"connectivity: {merged}: {len(signal)} die pins checked against {len(block_pins)} signal pins and "
          f"{len(straps)} supply straps of each of {len(instances)} instances ({', '.join(sorted(instances))}); "
          f"{len(reached)} block pins reached by their own die pin; {len(misses)} misses; "
          f"extraction {extracted:.1f} s, all {time.time() - start:.1f} s")
    return 1 if misses else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["--block"] and len(arguments) == 2:
        sys.exit(block_self_check(arguments[1]))
    whole = "--whole" in arguments
    band = float(arguments[arguments.index("--band") + 1]) if "--band" in arguments else BAND
    files = [word for word in arguments if not word.startswith("--") and word != str(band) and
             not (("--band" in arguments) and word == arguments[arguments.index("--band") + 1])]
    if len(files) != 2:
        sys.exit(__doc__)
    sys.exit(main(files[0], files[1], band, whole))
