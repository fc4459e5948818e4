"""The kit's DRC deck on the merged trial GDS, run as the sign-off runs it, over two kinds of region.

Usage: drc_regions.py MERGED.gds TRIAL.def OUT_DIR [--threads N] [--only bands|top_metals]

bands: along each instance's pin spans (west, east, north of the block), each span grown by 20 um
  along the edge, 20 um out into the die and 20 um into the block. The merged GDS is cut to the
  union of the bands grown by a 30 um halo (the deck's own tile border) and the deck runs on that
  cut; a marker counts when it touches a band, and markers wholly in the halo, where the cut leaves
  shapes open, are listed but not counted. The merged GDS has the kit's SRAM cells emptied (the
  sign-off treats them as black boxes), so a band or halo that reaches over an SRAM cuts none of it.
top_metals: the whole die, from a GDS that holds TopMetal1, TopVia2 and TopMetal2 only.

The deck runs in the sign-off's parts with its options: the FEOL tables flat, the well tables deep,
the BEOL with the pin, grid, angle and forbidden rules flat, and the extra rules flat, each with the
recommended rules on. The density rules are not run. On top_metals the FEOL and well parts are not
run (the GDS holds no FEOL layer). Zero counted markers passes.
"""

import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

import kit_layers
from trial_def import TrialDef, placed_instances

BLOCK = "dongying_pcp"
SRAM_PREFIX = "RM_IHPSG13_1P_"
ALONG, OUTSIDE, INSIDE, HALO = 20.0, 20.0, 20.0, 30.0
# how far from the cut its open shapes are expected to reach
EDGE_REACH = 12.0
TOP_METALS = ["TopMetal1", "TopVia2", "TopMetal2"]
WELL_TABLES = ["nwell", "nbulay"]
OFF = ["no_offgrid", "no_angle", "no_pin", "no_forbidden"]


def deck_dir():
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")


def feol_tables():
    names = sorted(os.path.splitext(name)[0].split("_", 2)[2]
                   for name in os.listdir(os.path.join(deck_dir(), "rule_decks", "feol")) if name.endswith(".drc"))
    return [name for name in names if name not in WELL_TABLES]


def parts(with_feol):
    main = os.path.join(deck_dir(), "ihp-sg13g2.drc")
    extra = os.path.join(deck_dir(), "rule_decks", "sg13g2_maximal.drc")
    found = []
    if with_feol:
        found.append(("front", main, "flat", ["no_feol", "no_beol"] + OFF, " ".join(feol_tables())))
        found.append(("wells", main, "deep", ["no_feol", "no_beol"] + OFF, " ".join(WELL_TABLES)))
    found.append(("back", main, "flat", ["no_feol"], None))
    found.append(("extra", extra, "flat", [], None))
    return found


def run_deck(gds, top, out_dir, with_feol, threads):
    """Each part in its own process, as many at once as threads allow; -> [(part, lyrdb, rules, seconds)]."""
    gds, out_dir = os.path.abspath(gds), os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    waiting = parts(with_feol)
    running, done = [], []
    while waiting or running:
        while waiting and len(running) < threads:
            name, deck, mode, switches, tables = waiting.pop(0)
            report = os.path.join(out_dir, name + ".lyrdb")
            command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
                       "-rd", f"top_cell={top}", "-rd", f"topcell={top}", "-rd", "thr=1", "-rd", "threads=1",
                       "-rd", f"run_mode={mode}", "-rd", "log=/dev/null", "-rd", "no_recommended=false"]
            command += [word for switch in switches for word in ("-rd", f"{switch}=true")]
            if tables:
                command += ["-rd", f"tables={tables}"]
            with open(os.path.join(out_dir, name + ".cmd"), "w") as handle:
                handle.write(" ".join(f"'{word}'" if " " in word else word for word in command) + "\n")
            log = open(os.path.join(out_dir, name + ".log"), "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            running.append((name, report, process, time.time(), log))
        time.sleep(1)
        for entry in list(running):
            name, report, process, start, log = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            seconds = time.time() - start
            with open(os.path.join(out_dir, name + ".log")) as handle:
                text = handle.read()
            rules = text.count("Executing rule ") + sum(1 for line in text.splitlines() if line.startswith("Rule "))
            if process.returncode != 0 or not os.path.exists(report) or "completed in" not in text:
                done.append((name, None, rules, seconds))
            else:
                done.append((name, report, rules, seconds))
    return done


def markers(report, dbu):
    """(rule, box in dbu) of every marker of a report."""
    database = rdb.ReportDatabase("")
    database.load(report)
    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_path():
                box = value.path().bbox()
            else:
                box = None
            found.append((category, box.to_itype(dbu) if box is not None else None))
            break
        else:
            found.append((category, None))
    return found


def sram_outline(name, dbu):
    """An SRAM's outline from the kit's abstract, as its emptied cell has none."""
    with open(os.path.join(kit_layers.platform(), "lef", name + ".lef")) as handle:
        found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not found:
        sys.exit(f"drc: no SIZE in the kit's abstract of {name}")
    return db.Box(0, 0, round(float(found.group(1)) / dbu), round(float(found.group(2)) / dbu))


def pin_spans(layout, block):
    """Edge -> box around the block's signal pin shapes on that edge, in the block's coordinates."""
    _, pins, _ = kit_layers.read_map()
    outline = block.bbox()
    spans = {}
    for metal in kit_layers.METALS:
        if metal in TOP_METALS:
            continue
        index = layout.find_layer(*pins[metal])
        if index is None:
            continue
        for polygon in db.Region(block.shapes(index)).each():
            box = polygon.bbox()
            edge = ("west" if box.left == outline.left else "east" if box.right == outline.right
                    else "north" if box.top == outline.top else "south" if box.bottom == outline.bottom else None)
            if edge:
                spans[edge] = spans.get(edge, db.Box()) + box
    return spans


def band_of(edge, span, outline, dbu):
    along, outside, inside = (round(value / dbu) for value in (ALONG, OUTSIDE, INSIDE))
    if edge == "west":
        return db.Box(outline.left - outside, span.bottom - along, outline.left + inside, span.top + along)
    if edge == "east":
        return db.Box(outline.right - inside, span.bottom - along, outline.right + outside, span.top + along)
    if edge == "north":
        return db.Box(span.left - along, outline.top - inside, span.right + along, outline.top + outside)
    return db.Box(span.left - along, outline.bottom - outside, span.right + along, outline.bottom + inside)


def cut(layout, top, region, path):
    """The merged GDS flattened and cut to a region, texts inside it kept."""
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    for index in layout.layer_indexes():
        target = clip.layer(layout.get_info(index))
        iterator = db.RecursiveShapeIterator(layout, top, index, region)
        cell.shapes(target).insert(db.Region(iterator) & region)
        iterator = db.RecursiveShapeIterator(layout, top, index, region)
        iterator.shape_flags = db.Shapes.STexts
        for item in iterator.each():
            text = item.shape().text.transformed(item.trans())
            if region.interacting(db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))).count():
                cell.shapes(target).insert(text)
    clip.write(path)


def top_metals_only(merged, path):
    drawing, _, _ = kit_layers.read_map()
    numbers = {drawing[name][0] for name in TOP_METALS}
    layout = db.Layout()
    layout.read(merged)
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer not in numbers:
            layout.delete_layer(index)
    layout.write(path)
    return sorted(str(layout.get_info(index)) for index in layout.layer_indexes())


def summary(label, results, regions, dbu, cut_edges=None):
    """Print the rules and markers of each part; -> counted markers, or None if a part did not run."""
    counted = 0
    failed = False
    for name, report, rules, seconds in results:
        if report is None or rules == 0:
            print(f"drc: {label} {name}: the deck did not complete ({rules} rules logged, {seconds:.0f} s); see its log")
            failed = True
            continue
        found = markers(report, dbu)
        inside, halo = {}, {}
        for rule, box in found:
            touches = box is None or regions is None or any(box.touches(band) for band in regions)
            (inside if touches else halo)[rule] = (inside if touches else halo).get(rule, 0) + 1
        counted += sum(inside.values())
        print(f"drc: {label} {name}: {rules} rules, {sum(inside.values())} markers"
              + (f", {sum(halo.values())} in the halo only (not counted)" if halo else "") + f", {seconds:.0f} s")
        if cut_edges is not None and halo:
            reach = round(EDGE_REACH / dbu)
            near = sum(1 for rule, box in found if box is not None and not any(box.touches(band) for band in regions)
                       and not cut_edges.interacting(db.Region(box.enlarged(reach, reach))).is_empty())
            print(f"drc: {label} {name}: {near} of the {sum(halo.values())} markers in the halo lie within "
                  f"{EDGE_REACH} um of the cut's edge")
        for rule, count in sorted(inside.items()):
            print(f"drc: MISS {label} {name} {rule}: {count} markers")
        for rule, count in sorted(halo.items()):
            print(f"drc: {label} {name} {rule}: {count} markers in the halo only")
    return None if failed else counted


def main(merged, definition, out_dir, threads, only):
    start = time.time()
    trial = TrialDef(definition)
    if trial.missing():
        sys.exit(f"drc: {definition} lacks {trial.missing()}")
    layout = db.Layout()
    layout.read(merged)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != trial.design:
        sys.exit(f"drc: expected the one top cell {trial.design}, found {[cell.name for cell in tops]}")
    top = tops[0]
    block = layout.cell(BLOCK)
    if block is None:
        sys.exit(f"drc: {merged} has no cell {BLOCK}")
    instances, misses = placed_instances(layout, top, block, trial)
    if misses or not instances:
        sys.exit("drc: " + "; ".join(misses or ["no instance of the block"]))
    dbu = layout.dbu
    os.makedirs(out_dir, exist_ok=True)
    verdicts = []

    if only in (None, "bands"):
        spans = pin_spans(layout, block)
        if sorted(spans) != ["east", "north", "west"]:
            sys.exit(f"drc: pin spans found on {sorted(spans)}, expected west, east and north")
        bands = []
        for name, trans in sorted(instances.items()):
            for edge, span in sorted(spans.items()):
                band = trans * band_of(edge, span, block.bbox(), dbu)
                bands.append(band)
                print(f"drc: band {name} {edge} edge of the block: {band.to_dtype(dbu)} "
                      f"(pins {(trans * span).to_dtype(dbu)})")
        # the SRAM places under the cut: their cells must be empty
        halo = round(HALO / dbu)
        for instance in block.each_inst():
            if not instance.cell.name.startswith(SRAM_PREFIX):
                continue
            outline = sram_outline(instance.cell.name, dbu)
            for name, trans in sorted(instances.items()):
                place = trans * instance.trans * outline
                under = [band for band in bands if band.enlarged(halo, halo).overlaps(place)]
                if not under:
                    continue
                if not instance.cell.is_empty():
                    sys.exit(f"drc: {instance.cell.name} of {name} lies under a band and is not empty")
                overlap = db.Region([band.enlarged(halo, halo) for band in under]) & db.Region(place)
                print(f"drc: the cut takes {overlap.area() * dbu * dbu:.0f} um2 over {name}'s "
                      f"{instance.cell.name} at {place.to_dtype(dbu)}, whose cell is empty")
        die = db.Box(*(round(value / (dbu * trial.units)) for value in trial.die))
        region = db.Region()
        for band in bands:
            region.insert(band.enlarged(round(HALO / dbu), round(HALO / dbu)))
        region = region.merged() & db.Region(die)
        path = os.path.join(out_dir, "bands.gds")
        cut(layout, top, region, path)
        print(f"drc: bands cut with a {HALO} um halo, {region.area() * dbu * dbu:.0f} um2 in "
              f"{region.count()} pieces: {path} ({time.time() - start:.0f} s)")
        results = run_deck(path, top.name, os.path.join(out_dir, "bands"), True, threads)
        verdicts.append(("bands", summary("bands", results, bands, dbu, region.edges())))

    if only in (None, "top_metals"):
        mark = time.time()
        path = os.path.join(out_dir, "top_metals.gds")
        kept = top_metals_only(merged, path)
        print(f"drc: top_metals: the whole die {top.bbox().to_dtype(dbu)}, layers {' '.join(kept)}: {path} "
              f"({time.time() - mark:.0f} s)")
        results = run_deck(path, top.name, os.path.join(out_dir, "top_metals"), False, threads)
        verdicts.append(("top_metals", summary("top_metals", results, None, dbu)))

    print("drc: density rules not run")
    failed = [label for label, counted in verdicts if counted is None]
    marked = sum(counted for _, counted in verdicts if counted)
    words = [f"{label} {'did not run' if counted is None else f'{counted} markers'}" for label, counted in verdicts]
    print(f"drc: {', '.join(words)}; {time.time() - start:.0f} s")
    return 1 if failed or marked else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    threads = int(arguments[arguments.index("--threads") + 1]) if "--threads" in arguments else 4
    only = arguments[arguments.index("--only") + 1] if "--only" in arguments else None
    files = [word for at, word in enumerate(arguments)
             if not word.startswith("--") and (at == 0 or arguments[at - 1] not in ("--threads", "--only"))]
    if len(files) != 3 or only not in (None, "bands", "top_metals"):
        sys.exit(__doc__)
    sys.exit(main(files[0], files[1], files[2], threads, only))
