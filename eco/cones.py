#!/usr/bin/env python3
"""Edits that carry a resynthesized top's changed registers into the routed layout of its earlier release.

usage: cones.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST EDITS_TCL LIBERTY...

Every register, clock gate, lane pin and output port of the new netlist is compared with the old netlist by the
function of its input cone, simulated over random words at registers, ports and constants that both share by name. Where a
cone differs or the register is new, the new netlist's cone is written out as cells to add, and the endpoint as a
connection to change; the cone's leaves are the layout's own register outputs and ports. A net of a new cone that a
gate of the layout's own netlist already computes is taken from that gate, where both cones read the same few leaves
and agree on every assignment of them. The Tcl that this writes calls the procedures of
eco/no_slot.tcl.
"""

import hashlib
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^BUFx")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PINS = {"CLK"}


class Netlist:
    def __init__(self, path):
        self.cells = {}            # instance -> master
        self.pins = {}             # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}           # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        # Port declarations with their ranges
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]*);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                bits = [name]
                if width:
                    high, low = [int(value) for value in width.strip()[1:-1].split(":")]
                    step = 1 if high >= low else -1
                    bits = ["%s[%d]" % (name, index) for index in range(low, high + step, step)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit("cones: %s has assign statements, which this reader does not take" % path)
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
        for master, name, pins in instance.findall(body):
            if master in ("module", "input", "output", "wire", "endmodule"):
                continue
            name = name.lstrip("\\").strip()
            self.cells[name] = master
            connected = {}
            for pin, net in connection.findall(pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    bits = [("%s[%d]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]
                else:
                    bits = [(pin, net)]
                for bit_pin, bit in bits:
                    bit = bit.strip().lstrip("\\") if bit else ""
                    if not bit:
                        continue
                    if re.fullmatch(r"\d+'b[01]", bit):
                        bit = "const_" + bit[-1]
                    connected[bit_pin] = bit
            self.pins[name] = connected
        for port in self.inputs:
            self.driver[port] = ("", port)
        for name, connected in self.pins.items():
            for pin, net in connected.items():
                if self.is_output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, name, pin):
        master = self.cells[name]
        if master == "lane":
            return pin.split("[")[0] in LANE_OUTPUTS
        return pin in OUTPUT_PINS

    def kind(self, name):
        master = self.cells[name]
        if master == "lane":
            return "lane"
        if SEQUENTIAL.match(master):
            return "icg" if master.startswith("ICG") else "flop"
        if BUFFER.match(master):
            return "buffer"
        if TIE.match(master):
            return "tie"
        return "logic"


LANE_OUTPUTS = set()


def lane_outputs(path):
    """Output pins of the lane, from its port list in the RTL that synthesis read as a box."""
    text = open(path).read()
    header = text[text.index("module lane"):text.index(");")]
    for line in header.splitlines():
        match = re.match(r"\s*output\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", line)
        if match:
            LANE_OUTPUTS.add(match.group(1))


WIDTH = 256
EXHAUSTIVE_LEAVES = 20
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    """Output functions of every cell, as Python expressions over a dict of input words."""
    import gzip
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, cell + "/" + pin, "eval")
    return functions


def leaf_word(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest() * (WIDTH // 256), "big") & MASK


class Signatures:
    """Each net's value over random words at the registers, ports and lane pins, so that cones of equal
    function match however synthesis built them. A clock gate's output is named by its clock and enable."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.mask = MASK

    def leaf(self, key):
        return leaf_word(key)

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = [child for child in self.children(current) if child not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def children(self, net):
        netlist = self.netlist
        if net not in netlist.driver:
            return []
        name, pin = netlist.driver[net]
        if not name:
            return []
        kind = netlist.kind(name)
        if kind in ("buffer", "logic"):
            return [value for key, value in netlist.pins[name].items() if not netlist.is_output(name, key)]
        if kind == "icg":
            return [value for key, value in netlist.pins[name].items() if key in ("CLK", "ENA")]
        return []

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("const_"):
            return self.mask if net[-1] == "1" else 0
        if net not in netlist.driver:
            return self.leaf("undriven " + net)
        name, pin = netlist.driver[net]
        if not name:
            return self.leaf("port " + pin)
        kind = netlist.kind(name)
        pins = netlist.pins[name]
        if kind == "buffer":
            return self.memo[pins["A"]]
        if kind == "tie":
            return self.mask if netlist.cells[name].startswith("TIEHI") else 0
        if kind in ("flop", "lane"):
            return self.leaf("register %s/%s" % (name, pin))
        if kind == "icg":
            return self.leaf("gate %x %x" % (self.memo[pins["CLK"]], self.memo[pins["ENA"]]))
        function = self.functions.get(netlist.cells[name], {}).get(pin)
        if function is None:
            raise SystemExit("cones: no function for %s pin %s" % (netlist.cells[name], pin))
        values = {key: self.memo[value] for key, value in pins.items() if not netlist.is_output(name, key)}
        return eval(function, {}, {"v": values}) & self.mask


class Support(Signatures):
    """The leaves (registers, ports, lane pins, undriven nets) that a net's cone reads, as the keys that
    Signatures gives them."""

    def leaf(self, key):
        return frozenset([key])

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("const_"):
            return frozenset()
        if net not in netlist.driver:
            return self.leaf("undriven " + net)
        name, pin = netlist.driver[net]
        if not name:
            return self.leaf("port " + pin)
        kind = netlist.kind(name)
        if kind == "tie":
            return frozenset()
        if kind in ("flop", "lane"):
            return self.leaf("register %s/%s" % (name, pin))
        if kind == "icg":
            return self.leaf("gate %s" % name)
        return frozenset().union(*[self.memo[child] for child in self.children(net)])


class Exhaustive(Signatures):
    """Each net's value over every assignment of the given leaves: leaf i is the word whose bit j is bit i of
    j, so that two cones over the same few leaves are equal exactly when their words are."""

    def __init__(self, netlist, functions, leaves):
        super().__init__(netlist, functions)
        count = len(leaves)
        self.mask = (1 << (1 << count)) - 1
        self.words = {}
        for index, key in enumerate(sorted(leaves)):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, 1 << count, period):
                word |= block << start
            self.words[key] = word

    def leaf(self, key):
        if key not in self.words:
            raise SystemExit("cones: leaf %s is outside the support given" % key)
        return self.words[key]


class Structure(Signatures):
    """Hash of each net's cone as built: cell kinds and their inputs, with buffers passed through. Cones of equal
    structure are equal; cones that differ in structure may still be equal in function."""

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("const_"):
            return "C" + net[-1]
        if net not in netlist.driver:
            return "U:" + net
        name, pin = netlist.driver[net]
        if not name:
            return "P:" + pin
        kind = netlist.kind(name)
        pins = netlist.pins[name]
        if kind == "buffer":
            return self.memo[pins["A"]]
        if kind == "tie":
            return "C1" if netlist.cells[name].startswith("TIEHI") else "C0"
        if kind in ("flop", "lane"):
            return "Q:%s/%s" % (name, pin)
        if kind == "icg":
            text = "G:%s:%s" % (self.memo[pins["CLK"]], self.memo[pins["ENA"]])
        else:
            base = DRIVE.sub("", netlist.cells[name])
            inputs = ",".join("%s=%s" % (key, self.memo[value]) for key, value in sorted(pins.items())
                              if not netlist.is_output(name, key))
            text = "%s/%s(%s)" % (base, pin, inputs)
        return hashlib.sha1(text.encode()).hexdigest()


class Reach(Signatures):
    """Whether a net's cone reads any of the given registers."""

    def __init__(self, netlist, registers):
        super().__init__(netlist, None)
        self.registers = registers

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("const_") or net not in netlist.driver:
            return False
        name, pin = netlist.driver[net]
        if not name:
            return False
        kind = netlist.kind(name)
        if kind in ("flop", "lane"):
            return name in self.registers
        return any(self.memo[child] for child in self.children(net))


def bus_bit(name):
    """A register's name without its last bit index, and that index (0 if none)."""
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    if not match:
        return name, 0
    return match.group(1) + "[]" + match.group(3), int(match.group(2))


def quote(name):
    return "{" + name + "}"


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__.strip().splitlines()[2])
    old_path, new_path, layout_path, out_path = sys.argv[1:5]
    lane_outputs("rtl/lane/lane.sv")
    functions = liberty_functions(sys.argv[5:])
    old = Netlist(old_path)
    new = Netlist(new_path)
    layout_cells = set(re.findall(r"^\s*\S+\s+\\?(\S+)\s+\(", open(layout_path).read(), re.M))
    old_sig = Signatures(old, functions)
    new_sig = Signatures(new, functions)

    # Endpoints: every input of a register, clock gate or lane, and every output port
    endpoints = []
    for name, master in sorted(new.cells.items()):
        kind = new.kind(name)
        if kind not in ("flop", "icg", "lane"):
            continue
        for pin, net in sorted(new.pins[name].items()):
            if new.is_output(name, pin) or (kind == "icg" and pin == "SE"):
                continue
            endpoints.append((name, pin, net))
    for port in sorted(new.outputs):
        endpoints.append(("", port, port))

    # Clock gates of the old netlist by function, since their names follow
    # their order in synthesis
    old_gates = defaultdict(list)
    for name in old.cells:
        if old.kind(name) == "icg":
            old_gates[old_sig.net(old.pins[name]["GCLK"])].append(name)

    # A register is new if the old netlist lacks it. An endpoint has changed
    # if its cone differs in structure and either reads a new register or
    # differs in function on the random words; cones that differ only in
    # structure are listed, and the equivalence check of the result is the
    # judge of them.
    new_flops = sorted(name for name in new.cells if new.kind(name) == "flop" and name not in old.cells)
    old_structure = Structure(old, None)
    new_structure = Structure(new, None)
    reads_new = Reach(new, set(new_flops))
    changed = []
    restructured = []
    for name, pin, net in endpoints:
        kind = new.kind(name) if name else "port"
        if kind == "icg" or name in new_flops:
            continue
        old_net = (old.pins[name].get(pin) if name in old.cells else None) if name else pin
        if old_net is None or (not name and pin not in old.driver):
            raise SystemExit("cones: endpoint %s %s is not in the old netlist" % (name or "port", pin))
        if new_structure.net(net) == old_structure.net(old_net):
            continue
        differs = new_sig.net(net) != old_sig.net(old_net)
        if pin in CLOCK_PINS:
            if differs:
                raise SystemExit("cones: the clock of %s differs from the earlier netlist's" % name)
            continue
        if differs or reads_new.net(net):
            changed.append((name, pin, net))
        else:
            restructured.append((name, pin))

    if any(name in layout_cells for name in new_flops):
        raise SystemExit("cones: new registers already in the layout: %s" % " ".join(
            name for name in new_flops if name in layout_cells))
    for name, _, _ in changed:
        if name and name not in layout_cells:
            raise SystemExit("cones: changed register %s is not in the layout" % name)

    # A net of a new cone that a gate of the layout already computes is taken
    # from that gate rather than built again. The gates are read from the
    # layout's own netlist, since the layout's repairs resize, restructure
    # and rename the synthesized logic. Equal words over random inputs only
    # nominate a gate: it is taken where both cones read the same few leaves
    # and agree on every assignment of them. A decode that is near constant
    # over random words is thus never taken on its words alone.
    layout = Netlist(layout_path)
    layout_sig = Signatures(layout, functions)
    layout_by_function = defaultdict(list)
    for name in sorted(layout.cells):
        if layout.kind(name) != "logic":
            continue
        for pin, net in sorted(layout.pins[name].items()):
            if layout.is_output(name, pin):
                layout_by_function[layout_sig.net(net)].append((name, pin, net))
    layout_support = Support(layout, None)
    new_support = Support(new, None)
    reused = []
    refused = [0]

    def same_gate(net):
        """A gate of the layout whose output equals this new-netlist net, or None."""
        for name, pin, layout_net_name in layout_by_function.get(new_sig.net(net), []):
            leaves = new_support.net(net)
            if (leaves != layout_support.net(layout_net_name) or len(leaves) > EXHAUSTIVE_LEAVES
                    or any(key.startswith("gate ") for key in leaves)):
                refused[0] += 1
                continue
            if Exhaustive(layout, functions, leaves).net(layout_net_name) == Exhaustive(new, functions, leaves).net(net):
                return name, pin, "%d leaves" % len(leaves)
            refused[0] += 1
        return None

    # Cone cells, shared between endpoints, named in the order found
    lines = ["# Generated by eco/cones.py from %s and %s; do not edit" % (old_path, new_path), ""]
    created = {}
    counter = [0]
    cells_added = []

    def layout_net(net):
        """Tcl expression of the layout net that carries this new-netlist net."""
        if net in created:
            return created[net]
        if net.startswith("const_"):
            return tie(net[-1])
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("cones: net %s has no driver in the new netlist" % net)
        name, pin = driver
        if not name:
            created[net] = "[eco_port_net %s]" % quote(pin)
            return created[net]
        kind = new.kind(name)
        if kind == "buffer":
            created[net] = layout_net(new.pins[name]["A"])
            return created[net]
        if kind == "tie":
            created[net] = tie("1" if new.cells[name].startswith("TIEHI") else "0")
            return created[net]
        if kind in ("flop", "lane"):
            if name in new_flops:
                created[net] = "[eco_net %s]" % register_net(name)
            else:
                created[net] = "[eco_pin_net %s %s]" % (quote(name), pin)
            return created[net]
        if kind == "icg":
            raise SystemExit("cones: clock gate output %s reaches a data cone" % net)
        same = same_gate(net)
        if same is not None:
            reused.append((net,) + same)
            created[net] = "[eco_pin_net %s %s]" % (quote(same[0]), same[1])
            return created[net]
        counter[0] += 1
        cell = "eco_no_slot_%d" % counter[0]
        out = "eco_no_slot_net_%d" % counter[0]
        created[net] = "[eco_net %s]" % out
        inputs = [(key, value) for key, value in sorted(new.pins[name].items()) if not new.is_output(name, key)]
        resolved = [(key, layout_net(value)) for key, value in inputs]
        lines.append("eco_cell %s %s" % (cell, new.cells[name]))
        cells_added.append(cell)
        lines.append("eco_connect %s %s [eco_net %s]" % (cell, pin, out))
        for key, value in resolved:
            lines.append("eco_connect %s %s %s" % (cell, key, value))
        return created[net]

    def register_net(name):
        """The output net of a new register, numbered in the order of the new registers."""
        return "eco_no_slot_q_%d" % new_flops.index(name)

    def tie(value):
        key = "const_" + value
        if key not in created:
            counter[0] += 1
            cell = "eco_no_slot_tie_%d" % counter[0]
            out = "eco_no_slot_net_%d" % counter[0]
            lines.append("eco_cell %s %s" % (cell, "TIEHIx1_ASAP7_75t_L" if value == "1" else "TIELOx1_ASAP7_75t_L"))
            cells_added.append(cell)
            lines.append("eco_connect %s %s [eco_net %s]" % (cell, "H" if value == "1" else "L", out))
            created[key] = "[eco_net %s]" % out
        return created[key]

    # New registers: their clock from a register of the same clock, in the
    # old netlist's terms
    flop_lines = []
    for name in new_flops:
        pins = new.pins[name]
        clock = new_sig.net(pins["CLK"])
        siblings = sorted(other for other, connected in new.pins.items()
                          if other != name and other in old.cells and new.kind(other) == "flop"
                          and new_sig.net(connected["CLK"]) == clock)
        if not siblings:
            raise SystemExit("cones: no register of the layout shares the clock of %s" % name)
        # A register of the same bus where there is one, spread over its bits
        # so that no clock leaf takes all the new loads; else the nearest in
        # name and bit
        stem, index = bus_bit(name)
        same = sorted((bus_bit(other)[1], other) for other in siblings if bus_bit(other)[0] == stem)
        if same:
            sibling = same[index % len(same)][1]
        else:
            sibling = min(siblings, key=lambda other: (-len(os.path.commonprefix([stem, bus_bit(other)[0]])),
                                                       abs(bus_bit(other)[1] - index), other))
        data = layout_net(pins["D"])
        flop_lines.append("eco_flop %s %s %s %s [eco_net %s]" % (
            quote(name), new.cells[name], quote(sibling), data, register_net(name)))

    # Changed endpoints of the layout
    reconnect_lines = []
    for name, pin, net in changed:
        target = layout_net(net)
        if name:
            reconnect_lines.append("eco_reconnect %s %s %s" % (quote(name), pin, target))
        else:
            reconnect_lines.append("eco_reconnect_port %s %s" % (quote(pin), target))

    lines += [""] + flop_lines + [""] + reconnect_lines
    open(out_path, "w").write("\n".join(lines) + "\n")

    print("cones: %d endpoints compared, %d changed, %d new registers" % (len(endpoints), len(changed), len(new_flops)))
    for name, pin, _ in changed:
        print("cones: changed %s %s" % (name or "port", pin))
    for name in new_flops:
        print("cones: new register %s" % name)
    for name, pin in restructured:
        print("cones: kept %s %s, whose cone differs in structure only, equal on the random words" % (name or "port", pin))
    for net, name, pin, proof in reused:
        print("cones: net %s of the new cones is %s/%s of the layout (%s)" % (net, name, pin, proof))
    print("cones: %d nets of the new cones taken from the layout, %d nominations refused" % (len(reused), refused[0]))
    print("cones: %d cells to add beside the new registers" % len(cells_added))


if __name__ == "__main__":
    main()
