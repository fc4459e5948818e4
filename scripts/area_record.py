#!/usr/bin/env python3
"""The area record of release 3.0 against release 2.1, from their sign-off runs and final layouts:
die and core, placed cells by kind, wire length by layer, the clock tree, power, slack, the worst
path classes and global routing's count of gcell edges over the adjusted capacity.

usage: area_record.py LEF_DIR OUT.rst NAME=LAYOUT_DIR,SIGNOFF_RUN,CHECK_DIR NAME=... (old release first)
"""
import json
import re
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
KINDS = (
    ("synthesized logic and registers", lambda name, master: re.match(r"(u_|gen_)", name) or re.match(r"_\d+_$", name)),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clock_", "clkinv", "sram_clock"))),
    ("setup and design repair", lambda name, master: name.startswith(
        ("rebuffer", "fanout", "load_slew", "max_cap", "wire", "split", "limit_buffer", "sram_limit_buffer",
         "sram_read_buffer", "gate_buffer"))),
    ("hold repair", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: name.startswith(("input", "output", "scan_out_buffer"))),
    ("spare groups", lambda name, master: name.startswith("spare_")),
    ("tie cells of the logic", lambda name, master: master.startswith("sg13g2_tie")),
    ("scan lockup latches", lambda name, master: name.startswith("scan_lockup")),
)


def fail(text):
    raise SystemExit(f"area_record: {text}")


def read_lef_sizes(lef_dir):
    sizes = {}
    macro = None
    with open(f"{lef_dir}/sg13g2_stdcell.lef") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no cell sizes read")
    return sizes


def layout_figures(def_path, sizes):
    text = open(def_path).read()
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (scale and die and components and nets):
        fail(f"{def_path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    scale = float(scale.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    kinds = {kind: [0, 0.0] for kind, _ in KINDS}
    kinds["other"] = [0, 0.0]
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_")):
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        for kind, match in KINDS:
            if match(name, master):
                break
        else:
            kind = "other"
        kinds[kind][0] += 1
        kinds[kind][1] += sizes[master]
    wire = dict.fromkeys(LAYERS, 0.0)
    for statement in re.findall(r"(?:ROUTED|NEW) (\S+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \)| \S+)*)", nets.group(1)):
        layer, rest = statement
        if layer not in wire:
            continue
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", rest)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                wire[layer] += (abs(nx - x) + abs(ny - y)) / scale
            x, y = nx, ny
    return width, height, kinds, wire


def read_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"the sign-off report has no figure {name}")
    return value


def clock_figures(check_dir):
    text = open(f"{check_dir}/clock_slow.log").read()
    insertion = re.search(r"^insertion delay: ([\d.]+) ns at \S+, least ([\d.]+) ns", text, re.M)
    skew = re.search(r"^skew: ([\d.]+) ns", text, re.M)
    if not (insertion and skew):
        fail(f"{check_dir}/clock_slow.log has no insertion or skew line")
    return f"{insertion.group(2)} to {insertion.group(1)} ns", f"{skew.group(1)} ns"


def path_classes(layout_dir):
    classes = {}
    for line in open(f"{layout_dir}/classes_6_final.txt"):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        classes[words[0]] = float(words[1])
    if not classes:
        fail(f"{layout_dir}/classes_6_final.txt holds no class")
    return classes


def overflow(layout_dir):
    lines = re.findall(r"GRT-9010\] (\d+) gcell edges exceed", open(f"{layout_dir}/5_route.log").read())
    if not lines:
        fail(f"{layout_dir}/5_route.log has no count of edges over capacity")
    return int(lines[-1])


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    lef_dir, out = sys.argv[1], sys.argv[2]
    releases = []
    for item in sys.argv[3:]:
        name, folders = item.split("=", 1)
        layout_dir, run, check_dir = folders.split(",")
        report = read_json(f"{run}/report.json")
        width, height, kinds, wire = layout_figures(f"{layout_dir}/6_final.def", read_lef_sizes(lef_dir))
        releases.append({
            "name": name, "run": run, "width": width, "height": height, "kinds": kinds, "wire": wire,
            "power": figure(report, "power_mw"), "setup": figure(report, "setup_slack_ns"),
            "hold": figure(report, "hold_slack_ns"), "clock": clock_figures(check_dir),
            "classes": path_classes(layout_dir), "overflow": overflow(layout_dir),
        })
    old, new = releases
    lines = [
        ".. generated by scripts/area_record.py (make area-record) from the final DEFs, the sign-off runs'",
        "   reports, the clock reports, the path classes and the route logs; do not edit",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        f"     - Release {old['name']}",
        f"     - Release {new['name']}",
    ]

    def row(label, first, second):
        lines.extend([f"   * - {label}", f"     - {first}", f"     - {second}"])

    row("die", f"{old['width']:,.2f} x {old['height']:,.2f} um, {old['width'] * old['height']:,.0f} um2",
        f"{new['width']:,.2f} x {new['height']:,.2f} um, {new['width'] * new['height']:,.0f} um2")
    for kind in list(old["kinds"]):
        (old_count, old_area), (new_count, new_area) = old["kinds"][kind], new["kinds"][kind]
        row(f"cells: {kind}", f"{old_count:,} ({old_area:,.0f} um2)", f"{new_count:,} ({new_area:,.0f} um2)")
    old_total = sum(count for count, _ in old["kinds"].values())
    new_total = sum(count for count, _ in new["kinds"].values())
    old_area = sum(area for _, area in old["kinds"].values())
    new_area = sum(area for _, area in new["kinds"].values())
    row("placed cells, all", f"{old_total:,} ({old_area:,.0f} um2)", f"{new_total:,} ({new_area:,.0f} um2)")
    for layer in LAYERS:
        row(f"wire on {layer}", f"{old['wire'][layer]:,.0f} um", f"{new['wire'][layer]:,.0f} um")
    row("wire, all", f"{sum(old['wire'].values()):,.0f} um", f"{sum(new['wire'].values()):,.0f} um")
    row("clock insertion at slow (clock report)", old["clock"][0], new["clock"][0])
    row("clock skew at slow (clock report)", old["clock"][1], new["clock"][1])
    row("workload power, typical", f"{old['power']:.2f} mW", f"{new['power']:.2f} mW")
    row("setup slack at slow; hold slack, worst corner", f"{old['setup']:+.3f} ns; {old['hold']:+.3f} ns",
        f"{new['setup']:+.3f} ns; {new['hold']:+.3f} ns")
    for name in sorted(old["classes"], key=lambda name: new["classes"].get(name, 1e9)):
        if name == "all":
            continue
        row(f"path class {name}, final, slow", f"{old['classes'][name]:+.3f} ns",
            f"{new['classes'][name]:+.3f} ns" if name in new["classes"] else "none")
    row("gcell edges over the adjusted capacity, global routing", f"{old['overflow']:,}", f"{new['overflow']:,}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"area_record: {out} written")


main()
