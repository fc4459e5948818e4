"""The logic that release 1.1 changes, found by comparing two synthesised netlists.

Every register input, clock-gate input, SRAM input and output port of the new netlist is an
endpoint. Its cone is the combinational logic behind it, back to registers, clock gates, SRAMs
and ports, which keep their names between the two netlists. The endpoints named in a list
(eco/cones.txt) are the ones that the change reaches; every input of a register or clock gate
that the old netlist lacks must be among them, clock, reset and test-enable pins aside, which
the change order connects by rule. Their cones are written as a Tcl file for the change order
(flow/eco_netlist.tcl), together with the registers and clock gates that are new.

usage: eco_cones.py OLD.v NEW.v LEF... --expect FILE --tcl OUT.tcl --report OUT.txt
"""

import argparse
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"^RM_")
# scan twin of each flop that synthesis gives, as the layout swaps them
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
# pins that the change order connects by rule rather than by cone: clocks, the asynchronous
# reset and the test enable of clock gates
RULE_PINS = {"CLK", "RESET_B", "SCE"}


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top, directions):
        with open(path) as netlist:
            text = netlist.read()
        match = re.search(r"^module %s\(.*?^endmodule" % re.escape(top), text, re.S | re.M)
        if not match:
            sys.exit("eco_cones: no module %s in %s" % (top, path))
        body = match.group(0)
        if re.search(r"^\s*assign\b", body, re.M) or "1'b" in body:
            sys.exit("eco_cones: %s holds assignments or constants, which this reader does not take" % path)
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        cell_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for master, name, pins in cell_pattern.findall(body):
            if master in ("module", "wire", "input", "output", "inout"):
                continue
            name = unescape(name.strip())
            connections = {pin: unescape(net.strip()) for pin, net in pin_pattern.findall(pins)}
            self.cells[name] = (master, connections)
            pin_directions = directions.get(master)
            for pin, net in connections.items():
                if pin_directions is None:
                    # a kept module: its outputs cannot be told from the instance
                    self.loads.setdefault(net, []).append((name, pin))
                    continue
                if pin not in pin_directions:
                    sys.exit("eco_cones: %s has no pin %s in the LEF" % (master, pin))
                if pin_directions[pin] == "OUTPUT":
                    if net in self.drivers:
                        sys.exit("eco_cones: net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.signatures = {}

    def kind(self, name):
        master = self.cells[name][0]
        if master not in self.directions:
            return "module"
        if MACRO.match(master):
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        if TIE.match(master):
            return "tie"
        return "gate"

    def source(self, net):
        """The named source of a net: a port, or an output pin of a register, clock gate, SRAM or
        kept module; None where a gate or tie cell drives it."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.drivers:
            return ("undriven", net)
        name, pin = self.drivers[net]
        if self.kind(name) in ("sequential", "macro", "module"):
            return ("cell", name, pin)
        return None

    def signature(self, net):
        """A hash of the logic behind a net, down to named sources."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.signatures[current] = repr(source)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, connections = self.cells[name]
            inputs = sorted((p, n) for p, n in connections.items() if p != pin)
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = master + pin + "".join(p + self.signatures[n] for p, n in inputs)
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Each input pin of a register, clock gate or SRAM, and each output port, with its net."""
        found = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) not in ("sequential", "macro"):
                continue
            for pin, net in connections.items():
                if self.directions[master][pin] != "OUTPUT":
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def cone(self, net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.source(current) is not None:
                continue
            name, pin = self.drivers[current]
            if name in gates:
                continue
            gates.add(name)
            for other_pin, other_net in self.cells[name][1].items():
                if other_pin != pin:
                    stack.append(other_net)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--top", default="dongying_pcp")
    parser.add_argument("--expect", required=True, help="the endpoints whose cones the change order copies")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    gone = sorted(set(old_endpoints) - set(new_endpoints))
    if gone:
        sys.exit("eco_cones: endpoints of the old netlist missing from the new one: %s" % gone[:10])

    # The endpoints to copy are named in the list: synthesis restructures logic far from the
    # change as well, so a comparison of structure alone would copy much of the design.
    with open(args.expect) as expect_file:
        patterns = [line.split("#")[0].strip() for line in expect_file]
    patterns = [p for p in patterns if p]
    def matches(pattern, key):
        expression = re.escape(pattern).replace(r"\*", ".*")
        return re.fullmatch(expression, "%s/%s" % key) is not None
    changed = sorted(key for key in new_endpoints if key[1] not in RULE_PINS
                     and any(matches(p, key) for p in patterns))
    unmatched = [p for p in patterns if not any(matches(p, key) for key in changed)]
    unexpected = sorted(key for key in new_endpoints if key[0] != "port" and key[0] not in old.cells
                        and key[1] not in RULE_PINS
                        and key not in changed)
    same = sum(1 for key in changed if key in old_endpoints
               and new.signature(new_endpoints[key]) == old.signature(old_endpoints[key]))
    # for the record: how many endpoints of both netlists synthesis built differently
    restructured = sum(1 for key in new_endpoints if key in old_endpoints
                       and new.signature(new_endpoints[key]) != old.signature(old_endpoints[key]))

    new_cells = sorted(name for name in new.cells if name not in old.cells and new.kind(name) in ("sequential", "macro"))
    gates = set()
    for key in changed:
        new.cone(new_endpoints[key], gates)

    with open(args.report, "w") as report:
        report.write("endpoints: %d in the new netlist, %d to copy, %d of them with the same structure in the old\n"
                     % (len(new_endpoints), len(changed), same))
        report.write("endpoints of both netlists whose cones differ in structure: %d\n" % restructured)
        for key in changed:
            report.write("changed %s/%s%s\n" % (key[0], key[1], "" if key[0] in old.cells else " (new)"))
        for name in new_cells:
            report.write("new %s %s\n" % (new.cells[name][0], name))
        report.write("cone gates: %d\n" % len(gates))
        masters = {}
        for name in gates:
            masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1
        for master in sorted(masters):
            report.write("  %s %d\n" % (master, masters[master]))
        for key in unexpected:
            report.write("UNLISTED %s/%s (a new cell)\n" % key)
        for pattern in unmatched:
            report.write("UNMATCHED %s\n" % pattern)
    if unexpected or unmatched:
        sys.exit("eco_cones: %d endpoints of new cells not listed, %d listed patterns that match nothing; see %s"
                 % (len(unexpected), len(unmatched), args.report))

    # Tcl: the cells to copy, each net as a source (a cell pin or a port of the database) or a
    # new net of the cone, and the endpoints to connect
    def net_source(net):
        source = new.source(net)
        if source is None:
            return "cone " + tcl_word(net)
        if source[0] == "port":
            return "port " + tcl_word(source[1])
        if source[0] == "undriven":
            sys.exit("eco_cones: undriven net %s in a changed cone" % net)
        name, pin = source[1], source[2]
        if new.kind(name) == "module":
            sys.exit("eco_cones: a changed cone reaches the kept module %s" % name)
        return "pin " + tcl_word(name) + " " + pin

    # A clock, reset or test-enable pin of a new cell follows the old cell whose same pin shares
    # its net in the new netlist, the one with the longest common name; a tie cell's output
    # becomes a tie of that level, and a clock gate's output stays a pin of that gate.
    def rule_source(name, pin, net):
        driver = new.drivers.get(net)
        if driver and new.kind(driver[0]) == "tie":
            return "tie " + ("hi" if new.cells[driver[0]][0].endswith("tiehi") else "lo")
        if driver and new.kind(driver[0]) == "sequential":
            return net_source(net)
        siblings = [other for other, other_pin in new.loads.get(net, [])
                    if other_pin == pin and other in old.cells and other != name]
        if not siblings:
            sys.exit("eco_cones: no old cell shares the %s net of %s" % (pin, name))
        def common(other):
            length = 0
            while length < min(len(name), len(other)) and name[length] == other[length]:
                length += 1
            return (length, other)
        sibling = max(siblings, key=common)
        return "like " + tcl_word(sibling) + " " + pin

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/eco_cones.py from %s and %s; do not edit\n" % (args.old, args.new))
        tcl.write("set eco_gates {\n")
        for name in sorted(gates):
            master, connections = new.cells[name]
            pins = " ".join("%s {%s}" % (pin, net_source(net)) for pin, net in sorted(connections.items()))
            tcl.write("    {%s %s {%s}}\n" % (tcl_word(name), master, pins))
        tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for name in new_cells:
            master, connections = new.cells[name]
            if master not in SCAN_TWINS and not SEQUENTIAL.match(master):
                sys.exit("eco_cones: new cell %s of %s is not a register or clock gate" % (name, master))
            twin = SCAN_TWINS.get(master, master)
            pins = " ".join("%s {%s}" % (pin, rule_source(name, pin, net) if pin in RULE_PINS else net_source(net))
                            for pin, net in sorted(connections.items()) if directions[master][pin] != "OUTPUT")
            tcl.write("    {%s %s {%s}}\n" % (tcl_word(name), twin, pins))
        tcl.write("}\n")
        tcl.write("set eco_endpoints {\n")
        for key in changed:
            if key[0] in old.cells:
                tcl.write("    {%s %s {%s}}\n" % (tcl_word(key[0]), key[1], net_source(new_endpoints[key])))
        tcl.write("}\n")
    print("eco_cones: %d changed endpoints, %d new registers and clock gates, %d cone gates"
          % (len(changed), len(new_cells), len(gates)))


if __name__ == "__main__":
    main()
