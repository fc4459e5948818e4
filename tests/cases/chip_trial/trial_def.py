"""What the checks need of a trial DEF: its units, die, components, pins and net connections."""

import re

import klayout.db as db

# DEF orientation -> quarter turns and mirror at the x axis (klayout applies the mirror first);
# the trial uses N (R0) and FN (MY)
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}


def expected_trans(origin, orientation, width, height, dbu_ratio):
    """Where the DEF puts the block: its placed bounding box has its lower left at the origin."""
    turns, mirror = ORIENTATIONS[orientation]
    turned = db.Trans(turns, mirror, 0, 0) * db.Box(0, 0, width, height)
    x, y = (round(value * dbu_ratio) for value in origin)
    return db.Trans(turns, mirror, x - turned.left, y - turned.bottom)


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        return []
    statements = []
    for statement in found.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[:1] == ["-"]:
            statements.append([word.replace("\\", "") for word in words[1:]])
    return statements


def placement(words):
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
            return (int(float(words[at + 2])), int(float(words[at + 3]))), words[at + 5]
    return None, None


class TrialDef:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.design = found.group(1) if found else None
        found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.units = int(found.group(1)) if found else None
        found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) for value in found.groups()) if found else None

        # components: name -> (master, (x, y), orientation)
        self.components = {}
        for words in section(text, "COMPONENTS"):
            origin, orientation = placement(words)
            self.components[words[0]] = (words[1], origin, orientation)

        # pins: name -> net; the supply pins by name
        self.pins = {}
        self.supply_pins = set()
        for words in section(text, "PINS"):
            net = words[words.index("NET") + 1] if "NET" in words else None
            self.pins[words[0]] = net
            use = words[words.index("USE") + 1] if "USE" in words else None
            if "SPECIAL" in words or use in ("POWER", "GROUND"):
                self.supply_pins.add(words[0])

        # nets: name -> [(component or PIN, pin)], up to the first option
        self.nets = {}
        for words in section(text, "NETS"):
            connections = []
            at = 1
            while at < len(words) and words[at] != "+":
                if words[at] == "(" and words[at + 3] == ")":
                    connections.append((words[at + 1], words[at + 2]))
                    at += 4
                else:
                    at += 1
            self.nets[words[0]] = connections

    def missing(self):
        return [item for item, value in (("DESIGN", self.design), ("UNITS", self.units), ("DIEAREA", self.die))
                if value is None]

    def instances_of(self, master):
        return {name: (origin, orientation) for name, (cell, origin, orientation) in self.components.items()
                if cell == master}


def placed_instances(layout, top, block, trial):
    """The block's instances in a merged GDS, named by the DEF's places: name -> Trans, misses."""
    outline = block.bbox()
    ratio = 1.0 / (layout.dbu * trial.units)
    by_trans = {expected_trans(origin, orientation, outline.width(), outline.height(), ratio).to_s(): name
                for name, (origin, orientation) in trial.instances_of(block.name).items()}
    instances, misses = {}, []
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            name = by_trans.get(instance.trans.to_s())
            if name is None:
                misses.append(f"an instance of {block.name} at {instance.trans} is not in the DEF")
            else:
                instances[name] = instance.trans
    for name in sorted(set(by_trans.values()) - set(instances)):
        misses.append(f"instance {name} of the DEF is not in the GDS")
    return instances, misses
