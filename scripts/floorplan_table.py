#!/usr/bin/env python3
"""The floorplan table of release 3.0: each placement region and each free area of the compact
floorplan with its area, and the standard cells in it at the start (the scan-inserted netlist's
members of each region), after placement and after layout, beside what the same parts held in
release 2.1's final layout. It shows whether the arrangement closes before any layout: each part
at no more than release 2.1's densities.

usage: floorplan_table.py LEF_DIR DEF_2_1_FINAL DEF_3_0_FLOORPLAN DEF_3_0_PLACE DEF_3_0_FINAL OUT.rst
"""
import re
import sys

HALO = 4.0
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def read_lef_sizes(lef_dir):
    sizes = {}
    for name in ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"):
        macro = None
        with open(f"{lef_dir}/{name}") as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("floorplan_table: no cell sizes read")
    return sizes


class Layout:
    """The components, regions and groups of a DEF."""

    def __init__(self, path, sizes):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise SystemExit(f"floorplan_table: {path} has no UNITS line")
        scale = float(units.group(1))
        die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
        if not die:
            raise SystemExit(f"floorplan_table: {path} has no DIEAREA")
        self.die = tuple(int(value) / scale for value in die.groups())
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"floorplan_table: {path} has no COMPONENTS")
        self.cells = {}
        self.macros = {}
        for entry in section.group(1).split(";\n"):
            entry = entry.strip()
            if not entry:
                continue
            head = re.match(r"- (\S+) (\S+)", entry)
            if not head:
                raise SystemExit(f"floorplan_table: unread component in {path}: {entry[:60]}")
            name, master = head.groups()
            if master not in sizes:
                raise SystemExit(f"floorplan_table: no size for {master}")
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            width, height = sizes[master]
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
            if master.startswith("RM_"):
                if not location:
                    raise SystemExit(f"floorplan_table: SRAM {name} is not placed in {path}")
                self.macros[name] = (location[0], location[1], location[0] + width, location[1] + height, master)
            else:
                self.cells[name] = (master, location, width * height)
        self.regions = {}
        section = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.M | re.S)
        for entry in (section.group(1).split(";\n") if section else []):
            entry = entry.strip()
            if not entry:
                continue
            name = re.match(r"- (\S+)", entry).group(1)
            points = [int(value) / scale for value in re.findall(r"-?\d+", entry[len(name) + 2:])]
            self.regions[name] = [tuple(points[i:i + 4]) for i in range(0, len(points) - len(points) % 4, 4)]
        self.groups = {}
        section = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS", text, re.M | re.S)
        for entry in (section.group(1).split(";\n") if section else []):
            entry = entry.strip()
            if not entry:
                continue
            words = entry.split()
            region = words.index("+")
            self.groups[words[1]] = words[2:region]

    def area_in(self, boxes, scan_twins=None):
        """Cell area and count with the cell's origin in any of the boxes."""
        area = 0.0
        count = 0
        for master, location, cell_area in self.cells.values():
            if not location:
                continue
            x, y = location
            if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes):
                area += cell_area
                count += 1
        return area, count

    def members(self, group, sizes):
        """Area and count of a group's members, every flop as its scan twin."""
        area = 0.0
        names = self.groups.get(group, [])
        for name in names:
            if name not in self.cells:
                raise SystemExit(f"floorplan_table: group {group} names {name}, which is no cell")
            master = self.cells[name][0]
            master = SCAN_TWIN.get(master, master)
            width, height = sizes[master]
            area += width * height
        return area, len(names)


def boxes_area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def parts_3_0(layout):
    """The regions and the free areas of the compact floorplan, each as boxes."""
    corner_turn = sorted((box for box in layout.macros.values() if "1024x64" in box[4]), key=lambda box: (box[0], box[1]))
    coefficient = sorted((box for box in layout.macros.values() if "64x64" in box[4]), key=lambda box: box[0])
    if len(corner_turn) != 4 or len(coefficient) != 2:
        raise SystemExit("floorplan_table: expected four corner-turn and two coefficient SRAMs")
    core = (10.08, 11.34, layout.die[2] - 10.08, layout.die[3] - 11.34)
    west_column = corner_turn[0][0]
    west_column_right = corner_turn[0][2]
    east_column = corner_turn[2][0]
    east_column_right = corner_turn[2][2]
    lower_top = min(box[3] for box in corner_turn)
    upper_bottom = max(box[1] for box in corner_turn)
    band_bottom = max(box[3] for box in corner_turn) + HALO
    coefficient_bottom = coefficient[0][1] - HALO
    if "window" not in layout.regions:
        raise SystemExit("floorplan_table: the floorplan has no window region")
    window = layout.regions["window"]
    window_right = max(box[2] for box in window)
    window_bottom = min(box[1] for box in window)
    slices = {name: boxes for name, boxes in layout.regions.items() if name.startswith("bank_lane_")}
    parts = [("window", "region", window)]
    parts += [(name, "region", slices[name]) for name in sorted(slices)]
    parts += [
        ("lanes 0 and 1, under the west coefficient SRAM", "free",
         [(window_right + HALO, band_bottom, coefficient[0][2], coefficient_bottom)]),
        ("north-middle strip", "free", [(coefficient[0][2], band_bottom, coefficient[1][0], core[3])]),
        ("lanes 2 and 3, under the east coefficient SRAM", "free",
         [(coefficient[1][0], band_bottom, coefficient[1][2], coefficient_bottom)]),
        ("band's east end", "free", [(coefficient[1][2], band_bottom, core[2], core[3])]),
        ("west strip below the window", "free", [(core[0], core[1], west_column - HALO, window_bottom)]),
        ("east strip", "free", [(east_column_right + HALO, core[1], core[2], band_bottom)]),
        ("channel", "free", [(west_column, lower_top + HALO, east_column_right, upper_bottom - HALO)]),
        ("gap", "free", [(west_column_right + HALO, core[1], east_column - HALO, lower_top + HALO),
                         (west_column_right + HALO, upper_bottom - HALO, east_column - HALO, band_bottom)]),
    ]
    return parts, slices


def clip(boxes, holes):
    """Boxes less the holes' area, for areas only (holes lie wholly inside one box or outside)."""
    area = boxes_area(boxes)
    for hole in holes:
        for box in boxes:
            x0, y0 = max(box[0], hole[0]), max(box[1], hole[1])
            x1, y1 = min(box[2], hole[2]), min(box[3], hole[3])
            if x1 > x0 and y1 > y0:
                area -= (x1 - x0) * (y1 - y0)
    return area


def parts_2_1(layout):
    """Release 2.1's window, slices, channel and gap."""
    corner_turn = sorted((box for box in layout.macros.values() if "1024x64" in box[4]), key=lambda box: (box[0], box[1]))
    band_bottom = max(box[3] for box in corner_turn)
    lower_top = min(box[3] for box in corner_turn)
    upper_bottom = max(box[1] for box in corner_turn)
    if "window" not in layout.regions:
        raise SystemExit("floorplan_table: release 2.1's layout has no window region")
    return {
        "window": layout.regions["window"],
        "slices": [box for name, boxes in layout.regions.items() if name.startswith("bank_lane_") for box in boxes],
        "channel": [(corner_turn[0][0], lower_top, corner_turn[2][2], upper_bottom)],
        "gap": [(corner_turn[0][2], 11.34, corner_turn[2][0], lower_top),
                (corner_turn[0][2], upper_bottom, corner_turn[2][0], band_bottom)],
    }


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    lef_dir, old_final, start, place, final, out = sys.argv[1:]
    sizes = read_lef_sizes(lef_dir)
    old = Layout(old_final, sizes)
    start_layout = Layout(start, sizes)
    placed = Layout(place, sizes)
    finished = Layout(final, sizes)
    parts, slices = parts_3_0(start_layout)
    old_parts = parts_2_1(old)

    # release 2.1 after layout: the window, the slices, and the free logic of everything else
    old_window, _ = old.area_in(old_parts["window"])
    old_slices, _ = old.area_in(old_parts["slices"])
    old_total, _ = old.area_in([(0, 0, old.die[2], old.die[3])])
    old_free = old_total - old_window - old_slices
    old_channel, _ = old.area_in(old_parts["channel"] + old_parts["gap"])

    rows = []
    region_boxes = [box for name, kind, boxes in parts if kind == "region" for box in boxes]
    free_area = 0.0
    free_place = 0.0
    free_final = 0.0
    channel_area = channel_place = channel_final = 0.0
    for name, kind, boxes in parts:
        area = clip(boxes, [] if kind == "region" else region_boxes)
        if kind == "region":
            start_area, start_count = start_layout.members(name, sizes)
        else:
            start_area, start_count = None, None
        place_area, place_count = placed.area_in(boxes)
        final_area, final_count = finished.area_in(boxes)
        if kind == "free":
            inside = [box for box in region_boxes]
            place_in, place_in_count = placed.area_in([b for b in inside if any(
                b[0] >= x0 and b[2] <= x1 and b[1] >= y0 and b[3] <= y1 for x0, y0, x1, y1 in boxes)])
            final_in, final_in_count = finished.area_in([b for b in inside if any(
                b[0] >= x0 and b[2] <= x1 and b[1] >= y0 and b[3] <= y1 for x0, y0, x1, y1 in boxes)])
            place_area -= place_in
            place_count -= place_in_count
            final_area -= final_in
            final_count -= final_in_count
            free_area += area
            free_place += place_area
            free_final += final_area
            if name in ("channel", "gap"):
                channel_area += area
                channel_place += place_area
                channel_final += final_area
        rows.append((name, kind, area, start_area, start_count, place_area, place_count, final_area, final_count))

    def figure(value, digits=0):
        return "" if value is None else f"{value:,.{digits}f}"

    lines = [
        ".. generated by scripts/floorplan_table.py (make RELEASE=3.0 floorplan-table) from release 2.1's",
        "   final DEF and release 3.0's floorplan, placed and final DEFs; do not edit",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Part",
        "     - Kind",
        "     - Area (um2)",
        "     - Start: cells, um2, density",
        "     - Placed: cells, um2, density",
        "     - Final: cells, um2, density",
    ]
    for name, kind, area, start_area, start_count, place_area, place_count, final_area, final_count in rows:
        start_text = "" if start_area is None else f"{start_count:,}, {start_area:,.0f}, {start_area / area:.2f}"
        lines += [
            f"   * - {name}",
            f"     - {kind}",
            f"     - {figure(area)}",
            f"     - {start_text}",
            f"     - {place_count:,}, {place_area:,.0f}, {place_area / area:.2f}",
            f"     - {final_count:,}, {final_area:,.0f}, {final_area / area:.2f}",
        ]
    window_row = rows[0]
    slice_rows = [row for row in rows if row[0].startswith("bank_lane_")]
    slice_area = sum(row[2] for row in slice_rows)
    lines += [
        "",
        "Against release 2.1's final layout (the same netlist):",
        "",
        f"- window: 2.1 held {old_window:,.0f} um2 in its region after layout; in 3.0's "
        f"{window_row[2]:,.0f} um2 that is {old_window / window_row[2]:.2f} (2.1's start density 0.60, "
        f"its final {old_window / boxes_area(old_parts['window']):.2f}).",
        f"- bank slices: 2.1 held {old_slices:,.0f} um2 after layout; in 3.0's {slice_area:,.0f} um2 "
        f"that is {old_slices / slice_area:.2f} (2.1: {old_slices / boxes_area(old_parts['slices']):.2f}).",
        f"- all other cells: 2.1 held {old_free:,.0f} um2 after layout outside the window and the "
        f"slices; 3.0's free parts have {free_area:,.0f} um2, {old_free / free_area:.2f} if they hold as "
        f"much; after 3.0's placement {free_place:,.0f} um2 ({free_place / free_area:.2f}), after its "
        f"layout {free_final:,.0f} um2 ({free_final / free_area:.2f}).",
        f"- channel and gap: 2.1 held {old_channel:,.0f} um2 there after layout; 3.0's "
        f"{channel_area:,.0f} um2 hold {channel_place:,.0f} um2 placed ({channel_place / channel_area:.2f}) "
        f"and {channel_final:,.0f} um2 after layout ({channel_final / channel_area:.2f}).",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"floorplan_table: {len(rows)} parts written to {out}")


main()
