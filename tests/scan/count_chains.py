#!/usr/bin/env python3
# ============================================================================
# count_chains.py  Scan chain lengths traced through a flat netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8

SCAN_FLOP = re.compile(r"__s(e)?df\w*_\d+$")
PLAIN_FLOP = re.compile(r"__(e)?df\w*_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
LATCH = re.compile(r"__dlx\w*_\d+$")
# the gate between a chain's last flop and its scan_out, open while test_mode is 1
OUTPUT_GATE = re.compile(r"__and2_\d+$")
TIE_CELL = re.compile(r"__conb_1$")
SPARE_TIED_PINS = ("CLK", "D", "SCD", "SCE")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"count_chains: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(tokens):
    """Joins a single-bit reference such as name, name[3] or an escaped name."""
    name = "".join(tokens)
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_module(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"no module {top} in {path}")
    return match.group(1)


def parse(body):
    """Returns the instances (master, name, pins) and the assign aliases."""
    instances = []
    aliases = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if tokens[0] == "assign":
            if "=" in tokens:
                split = tokens.index("=")
                aliases.append((net_name(tokens[1:split]), net_name(tokens[split + 1:])))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master = tokens[0]
        name = net_name([tokens[1]])
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                depth = 1
                end = index + 3
                while end < len(tokens) and depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                inner = tokens[index + 3:end - 1]
                if inner:
                    pins[pin] = net_name(inner)
                index = end
            else:
                index += 1
        instances.append((master, name, pins))
    return instances, aliases


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)


def trace(chain, instances, nets):
    pins_of = {name: pins for _, name, pins in instances}
    sinks = {}
    outputs = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            sinks.setdefault(nets.find(net), []).append((master, name, pin))
        if SCAN_FLOP.search(master):
            outputs[name] = pins.get("Q")

    def next_stops(net):
        """Scan flop data inputs and scan_out ports reached through buffers,
        inverters, lockup latches and the output gates, with the parity of
        the inverters."""
        stops = []
        lockups = 0
        queue = [(nets.find(net), 0)]
        visited = set()
        while queue:
            net, parity = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in range(CHAINS):
                if nets.find(f"scan_out[{port}]") == net:
                    stops.append(("port", port, parity))
            for master, name, pin in sinks.get(net, []):
                if SCAN_FLOP.search(master) and pin == "SCD":
                    stops.append(("flop", name, parity))
                elif BUFFER.search(master) and pin == "A":
                    # a buffer left with its output open ends nothing
                    if "X" in pins_of[name]:
                        queue.append((nets.find(pins_of[name]["X"]), parity))
                elif INVERTER.search(master) and pin == "A":
                    if "Y" in pins_of[name]:
                        queue.append((nets.find(pins_of[name]["Y"]), parity ^ 1))
                elif OUTPUT_GATE.search(master) and pin == "A":
                    if "X" in pins_of[name]:
                        queue.append((nets.find(pins_of[name]["X"]), parity))
                elif LATCH.search(master) and pin == "D":
                    lockups += 1
                    queue.append((nets.find(pins_of[name]["Q"]), parity))
        return stops, lockups

    net = f"scan_in[{chain}]"
    members = []
    parity = 0
    lockups = 0
    while True:
        stops, latches = next_stops(net)
        lockups += latches
        if len(stops) != 1:
            where = members[-1] if members else f"scan_in[{chain}]"
            fail(f"chain {chain} reaches {len(stops)} scan inputs or outputs after {where}")
        kind, target, step_parity = stops[0]
        parity ^= step_parity
        if kind == "port":
            if target != chain:
                fail(f"chain {chain} ends at scan_out[{target}]")
            return members, lockups, parity
        if target in members:
            fail(f"chain {chain} loops at {target}")
        members.append(target)
        net = outputs[target]
        if net is None:
            fail(f"chain {chain} stops at {target}, whose Q is open")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lectoure_dfts")
    args = parser.parse_args()

    body = read_module(args.netlist, args.top)
    instances, aliases = parse(body)
    nets = Nets(aliases)

    for master, name, _ in instances:
        if not master.startswith("sky130_"):
            fail(f"{name} is a {master}, and only flat netlists are read")

    # Spare flops with clock, data, scan data and scan enable on a tie cell's
    # low output are left off the chains. Any other spare flop must be on one.
    tied_low = {nets.find(pins["LO"]) for master, _, pins in instances
                if TIE_CELL.search(master) and "LO" in pins}
    spare_flops = {name: pins for master, name, pins in instances
                   if SCAN_FLOP.search(master) and name.startswith("spare_")}
    exempt = {name for name, pins in spare_flops.items()
              if all(pin in pins and nets.find(pins[pin]) in tied_low for pin in SPARE_TIED_PINS)}

    scan_flops = {name for master, name, _ in instances if SCAN_FLOP.search(master)} - exempt
    plain_flops = [name for master, name, _ in instances
                   if PLAIN_FLOP.search(master) and not SCAN_FLOP.search(master)]
    if not scan_flops:
        fail(f"no scan flops in {args.netlist}")

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        members, lockups, parity = trace(chain, instances, nets)
        chained.update(members)
        lengths.append(len(members))
        print(f"chain {chain}: {len(members)} flops, {lockups} lockup latches"
              + (", inverted" if parity else ""))

    print(f"scan flops: {len(scan_flops)}, on chains: {len(chained)}, plain flops: {len(plain_flops)}")
    if spare_flops:
        print(f"spare flops: {len(spare_flops)}, {len(exempt)} tied off and exempt from the chains")
    else:
        print("spare flops: none in this netlist")
    status = 0
    untied = sorted(name for name in spare_flops if name not in exempt and name not in chained)
    for name in untied:
        pins = spare_flops[name]
        loose = [f"{pin} on {pins.get(pin, 'no net')}" for pin in SPARE_TIED_PINS
                 if pin not in pins or nets.find(pins[pin]) not in tied_low]
        print(f"count_chains: spare flop {name} is off the chains but not tied off: {', '.join(loose)}",
              file=sys.stderr)
    if chained != scan_flops:
        print(f"count_chains: {len(scan_flops - chained)} scan flops are on no chain, "
              f"for example {sorted(scan_flops - chained)[:3]}", file=sys.stderr)
        status = 1
    if plain_flops:
        print(f"count_chains: {len(plain_flops)} flops have no scan input, "
              f"for example {plain_flops[:3]}", file=sys.stderr)
        status = 1
    print("lengths " + ",".join(str(length) for length in lengths))
    sys.exit(status)


if __name__ == "__main__":
    main()
