"""The kit's layer numbers, read from its stream map at run time.

Each routing layer has a drawing, a pin and a label layer; each cut layer has one. The names are
the kit's own; the numbers come from the map, so nothing here repeats the kit's table.
"""

import os

STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METALS = STACK[0::2]
CUTS = STACK[1::2]


def platform():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def map_file():
    return os.path.join(platform(), "sg13g2.map")


def read_map(path=None):
    """Drawing, pin and label (layer, datatype) of each name of STACK."""
    path = path or map_file()
    drawing, pin, label = {}, {}, {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, uses, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and uses[0].endswith("/PIN"):
                label[uses[0][:-4]] = (number, datatype)
            elif name in CUTS and "VIA" in uses:
                drawing[name] = (number, datatype)
            elif name in METALS and "NET" in uses:
                drawing[name] = (number, datatype)
            elif name in METALS and uses == ["PIN", "LEFPIN"]:
                pin[name] = (number, datatype)
    missing = [name for name in STACK if name not in drawing]
    missing += [name + " pin" for name in METALS if name not in pin]
    missing += [name + " label" for name in METALS if name not in label]
    if missing:
        raise SystemExit(f"kit layers: {path} lacks {missing}")
    return drawing, pin, label
