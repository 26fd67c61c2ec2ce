#!/usr/bin/env python3
"""Traces every scan chain of the finished engine through the top's and the lane's netlists.

engine_scan_chains.py TOP_NETLIST LANE_NETLIST CHAINS OUT.sv

Each chain runs from scan_in[i] through buffers, inverters, scan flops (SI to
QN, so each flop inverts) and a lane's chain to scan_out[i]. The length and
the inversion of each chain are written as a package for the shift bench.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "H", "L"}
PASS_CELLS = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")


def parse(path):
    """{module: (ports {name: (direction, width)}, instances [(master, name, {pin: [nets]})], aliases)}"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\[\d+:\d+\]|[(){},;.=]", text)
    modules = {}
    at = 0

    def net_list(start):
        """Nets of a connection from tokens[start], which is '(' ; returns (nets, next index)."""
        nets, depth, index = [], 0, start
        while True:
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return nets, index + 1
            elif token not in "{},":
                nets.append(token.rstrip())
            index += 1

    while at < len(tokens):
        if tokens[at] != "module":
            at += 1
            continue
        name = tokens[at + 1]
        ports, instances, aliases = {}, [], []
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in ("input", "output", "inout", "wire"):
                width = 1
                at += 1
                if tokens[at].startswith("["):
                    high, low = map(int, tokens[at][1:-1].split(":"))
                    width = abs(high - low) + 1
                    at += 1
                while tokens[at] != ";":
                    if tokens[at] != "," and word != "wire":
                        ports[tokens[at].rstrip()] = (word, width)
                    at += 1
                at += 1
            elif word == "assign":
                aliases.append((tokens[at + 1].rstrip(), tokens[at + 3].rstrip()))
                at = tokens.index(";", at) + 1
            else:
                master, instance = word, tokens[at + 1].rstrip()
                at += 2
                if tokens[at] != "(":
                    raise SystemExit(f"engine_scan_chains: cannot read {path} near {master} {instance}")
                at += 1
                pins = {}
                while tokens[at] != ")":
                    if tokens[at] == ".":
                        pin = tokens[at + 1].rstrip()
                        nets, at = net_list(at + 2)
                        pins[pin] = nets
                    else:
                        at += 1
                at = tokens.index(";", at) + 1
                instances.append((master, instance, pins))
        modules[name] = (ports, instances, aliases)
        at += 1
    return modules


class Module:
    def __init__(self, name, parsed, lane_ports=None):
        self.name = name
        ports, instances, aliases = parsed[name]
        self.ports = ports
        self.loads = {}
        self.driver_of = {}
        self.alias = {}
        for left, right in aliases:
            self.alias[right] = left
        for master, instance, pins in instances:
            for pin, nets in pins.items():
                if master == "lane":
                    width = lane_ports[pin][1]
                    bits = [f"{pin}[{width - 1 - k}]" if width > 1 else pin for k in range(len(nets))]
                    direction = lane_ports[pin][0]
                else:
                    bits = [pin]
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for bit, net in zip(bits, nets):
                    net = self.alias.get(net, net)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((master, instance, bit, pins))
                    else:
                        self.driver_of[(instance, bit)] = net


def output_net(module, instance, pins, pin):
    nets = pins.get(pin)
    return module.alias.get(nets[0], nets[0]) if nets else None


def next_stage(module, net, end):
    """The nearest chain stage after net, through buffers and inverters:
    (kind, instance, pin, pins, inversions), kind being flop, lane or end.
    The search covers the whole buffer tree of a register's output, however
    large: in the 1.1 GHz top, u_write_merge.read_pointer_q drives more
    than 64 repeater nets ahead of its scan load."""
    queue, seen = [(net, 0)], {net}
    while queue:
        net, inverted = queue.pop(0)
        if net == end:
            return "end", None, None, None, inverted
        loads = module.loads.get(net, [])
        for master, instance, pin, pins in loads:
            if pin == "SI" and master.startswith("SDF"):
                return "flop", instance, pin, pins, inverted
            if master == "lane" and pin.startswith("scan_in["):
                return "lane", instance, pin, pins, inverted
        for master, instance, pin, pins in loads:
            if master.startswith(PASS_CELLS) and pin == "A":
                after = output_net(module, instance, pins, "Y")
                if after and after not in seen:
                    seen.add(after)
                    queue.append((after, inverted + (1 if master.startswith(INVERTING) else 0)))
    return None


def walk(module, net, end, lane=None):
    """(flops, inversions, lane flops) from net to the net named end, or None."""
    flops = inversions = lane_flops = 0
    visited = set()
    while True:
        found = next_stage(module, net, end)
        if found is None:
            return None
        kind, instance, pin, pins, inverted = found
        inversions += inverted
        if kind == "end":
            return flops, inversions, lane_flops
        if instance in visited:
            return None
        visited.add(instance)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = output_net(module, instance, pins, "QN")
        elif lane is None:
            return None
        else:
            chain = pin[len("scan_in"):]
            inside = walk(lane, f"scan_in{chain}", f"scan_out{chain}")
            if inside is None:
                raise SystemExit(f"engine_scan_chains: {instance} chain {chain} does not reach its scan_out")
            flops += inside[0]
            inversions += inside[1]
            lane_flops += inside[0]
            net = module.driver_of.get((instance, f"scan_out{chain}"))
        if net is None:
            return None


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    top_path, lane_path, chains, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    lane_parsed = parse(lane_path)
    top_parsed = parse(top_path)
    if "lane" not in lane_parsed or "engine" not in top_parsed:
        sys.exit("engine_scan_chains: the netlists must define lane and engine")
    lane = Module("lane", lane_parsed)
    top = Module("engine", top_parsed, lane_parsed["lane"][0])

    lengths, inversions = [], []
    for chain in range(chains):
        found = walk(top, f"scan_in[{chain}]", f"scan_out[{chain}]", lane)
        if found is None:
            sys.exit(f"engine_scan_chains: chain {chain} does not reach scan_out[{chain}]")
        flops, inverted, lane_flops = found
        lengths.append(flops)
        inversions.append(inverted % 2)
        print(f"chain {chain}: {flops} flops ({flops - lane_flops} top, {lane_flops} lane), "
              f"{'inverting' if inverted % 2 else 'not inverting'}")
    with open(out, "w") as handle:
        handle.write("package engine_scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {chains};\n")
        handle.write(f"  localparam int LONGEST = {max(lengths)};\n")
        handle.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("  localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
        handle.write("endpackage\n")
    print(f"FIGURE engine_scan_longest_chain {max(lengths)}")


if __name__ == "__main__":
    main()
