#!/usr/bin/env python3
# ==============================================================================
# check_eco.py  Fixed items and disturbed-instance count of an ECO
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time

CELL_PREFIX = b"sky130_fd_sc_hd__"
SPARE_PREFIX = b"spare_"
FILLER = re.compile(rb"__(fill|decap)_\d+$")
TAP = re.compile(rb"__tap\w*_\d+$")
DRIVE = re.compile(rb"_\d+$")

# clock tree cell families with their clock input and output pins
TREE_FAMILIES = [
    (re.compile(rb"^(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$"), b"A", b"X"),
    (re.compile(rb"^(inv|clkinv|clkinvlp|bufinv)$"), b"A", b"Y"),
    (re.compile(rb"^s?dlclkp$"), b"CLK", b"GCLK"),
]
OUTPUT_PINS = {b"X", b"Y", b"GCLK"}
ROUTE_STATUS = (b"ROUTED", b"FIXED", b"COVER", b"SHIELD")
SHOWN = 8


class DefError(Exception):
    pass


def text(name):
    return name.decode("latin-1")


def family(master):
    return DRIVE.sub(b"", master[len(CELL_PREFIX):])


def tree_pins(master):
    if not master.startswith(CELL_PREFIX):
        return None
    cell_family = family(master)
    for pattern, input_pin, output_pin in TREE_FAMILIES:
        if pattern.match(cell_family):
            return input_pin, output_pin
    return None


def cell_class(master):
    if not master.startswith(CELL_PREFIX):
        return "macro"
    if FILLER.search(master):
        return "filler"
    if TAP.search(master):
        return "tap"
    return "cell"


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def percent(part, whole):
    return 100.0 * part / whole if whole else float("inf")


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}                            # instance -> (master, place), fill left out
        self.fillers = collections.Counter()       # (master, place) of fill and decap
        self.nets = {}                             # net -> [(instance, pin)]
        self.out_net = {}                          # instance -> net on its X, Y or GCLK pin
        self.special = {}                          # net -> (header, Counter of wire segments)
        self.vias = {}                             # via -> definition
        self.counts = collections.Counter()


def read_def(path):
    layout = Layout(path)
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    declared = {}
    ended = set()
    section = None
    statement = []
    net = None
    net_name = None
    connecting = False

    with handle:
        for line in handle:
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[0] in (b"COMPONENTS", b"NETS", b"SPECIALNETS", b"VIAS"):
                    if head[0] == b"NETS" and b"COMPONENTS" not in ended:
                        raise DefError("NETS come before COMPONENTS")
                    section = head[0]
                    try:
                        declared[section] = int(head[1])
                    except (IndexError, ValueError):
                        raise DefError(f"bad header {text(line.strip())}")
                elif head[:2] == [b"END", b"DESIGN"]:
                    ended.add(b"DESIGN")
                continue

            if line.startswith(b"END "):
                if line.split()[1] != section or statement:
                    raise DefError(f"{text(section)} ends at {text(line.strip())}")
                ended.add(section)
                section = None
                continue

            if section == b"NETS":
                stripped = line.lstrip()
                if stripped.startswith(b"- "):
                    tokens = stripped.split()
                    net_name = tokens[1]
                    net = []
                    layout.nets[net_name] = net
                    layout.counts[section] += 1
                    connecting = True
                    tokens = tokens[2:]
                elif connecting and stripped.startswith(b"("):
                    tokens = stripped.split()
                else:
                    connecting = False
                    continue
                index = 0
                while index < len(tokens) and tokens[index] == b"(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != b")":
                        raise DefError(f"bad connection in net {text(net_name)}")
                    instance, pin = tokens[index + 1], tokens[index + 2]
                    net.append((instance, pin))
                    if pin in OUTPUT_PINS:
                        layout.out_net[instance] = net_name
                    index += 4
                if index < len(tokens):
                    connecting = False

            elif section == b"COMPONENTS":
                statement.extend(line.split())
                if statement and statement[-1] == b";":
                    add_component(layout, statement)
                    layout.counts[section] += 1
                    statement = []

            elif section == b"SPECIALNETS":
                statement.append(line)
                if line.rstrip().endswith(b";"):
                    add_special_net(layout, statement)
                    layout.counts[section] += 1
                    statement = []

            elif section == b"VIAS":
                statement.extend(line.split())
                if statement and statement[-1] == b";":
                    if statement[0] != b"-" or len(statement) < 3:
                        raise DefError(f"bad via {text(b' '.join(statement))}")
                    layout.vias[statement[1]] = b" ".join(statement[2:-1])
                    layout.counts[section] += 1
                    statement = []

    if section is not None:
        raise DefError(f"the file ends inside {text(section)}")
    for required in (b"COMPONENTS", b"NETS", b"SPECIALNETS", b"DESIGN"):
        if required not in ended:
            raise DefError(f"no END {text(required)}")
    for name, number in declared.items():
        if layout.counts[name] != number:
            raise DefError(f"{text(name)} declares {number} and holds {layout.counts[name]}")
    return layout


def add_component(layout, tokens):
    if tokens[0] != b"-" or len(tokens) < 4:
        raise DefError(f"bad component {text(b' '.join(tokens))}")
    name, master = tokens[1], tokens[2]
    place = None
    for status in (b"PLACED", b"FIXED", b"COVER"):
        if status in tokens:
            index = tokens.index(status)
            if tokens[index + 1] != b"(" or tokens[index + 4] != b")":
                raise DefError(f"bad location of {text(name)}")
            place = (tokens[index + 2], tokens[index + 3], tokens[index + 5])
            break
    if FILLER.search(master):
        layout.fillers[(master, place)] += 1
    else:
        layout.cells[name] = (master, place)


def add_special_net(layout, lines):
    header = []
    segments = collections.Counter()
    segment = None
    status = None
    for line in lines:
        tokens = line.split()
        if tokens and tokens[-1] == b";":
            tokens.pop()
        if not tokens:
            continue
        if tokens[0] == b"NEW":
            if status is None:
                raise DefError(f"special wire without a status: {text(line.strip())}")
            if segment:
                segments[b" ".join(segment)] += 1
            segment = [status] + tokens[1:]
        elif tokens[0] == b"+" and len(tokens) > 1 and tokens[1] in ROUTE_STATUS:
            if segment:
                segments[b" ".join(segment)] += 1
            status = tokens[1]
            segment = [status] + tokens[2:]
        elif segment is not None and tokens[0] != b"+":
            segment.extend(tokens)
        else:
            header.extend(tokens)
    if segment:
        segments[b" ".join(segment)] += 1
    if len(header) < 2 or header[0] != b"-":
        raise DefError("special net without a name")
    layout.special[header[1]] = (b" ".join(header), segments)


def load(path, role):
    started = time.time()
    layout = read_def(path)
    seconds = time.time() - started
    print(f"eco-check: {role:<6} {path}: {layout.counts[b'COMPONENTS']:,} components, "
          f"{layout.counts[b'NETS']:,} nets, read in {seconds:.1f} s")
    return layout


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

class ClockTree:
    def __init__(self, layout, ports):
        self.cells = {}    # instance -> (master, input net, output net)
        self.nets = {}     # net -> frozenset of (instance, pin)
        pending = [name for name, connections in layout.nets.items()
                   if any(instance == b"PIN" and pin in ports for instance, pin in connections)]
        found_ports = {pin for name in pending for instance, pin in layout.nets[name] if instance == b"PIN"}
        self.missing_ports = sorted(set(ports) - found_ports)
        while pending:
            net_name = pending.pop()
            if net_name in self.nets:
                continue
            connections = layout.nets[net_name]
            self.nets[net_name] = frozenset(connections)
            for instance, pin in connections:
                if instance == b"PIN" or instance not in layout.cells:
                    continue
                master = layout.cells[instance][0]
                pins = tree_pins(master)
                if pins is None or pin != pins[0]:
                    continue
                output_net = layout.out_net.get(instance)
                self.cells[instance] = (master, net_name, output_net)
                if output_net is not None:
                    pending.append(output_net)

    def sinks(self):
        return sum(1 for connections in self.nets.values() for instance, pin in connections
                   if instance != b"PIN" and instance not in self.cells)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_macros(base, eco):
    def blocks(layout):
        return {name: value for name, value in layout.cells.items() if cell_class(value[0]) == "macro"}

    before, after = blocks(base), blocks(eco)
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    lines = [f"{text(name)} removed" for name in removed]
    lines += [f"{text(name)} added" for name in added]
    for name in changed:
        (master, place), (new_master, new_place) = before[name], after[name]
        if master != new_master:
            lines.append(f"{text(name)} changed from {text(master)} to {text(new_master)}")
        if place != new_place:
            lines.append(f"{text(name)} moved from {format_place(place)} to {format_place(new_place)}")
    passed = not lines and len(before) > 0
    summary = (f"{len(before)} blocks, {len(changed)} moved or changed, "
               f"{len(added)} added, {len(removed)} removed")
    if not before:
        lines.append("the base has no block instance")
    return passed, summary, lines


def format_place(place):
    if place is None:
        return "unplaced"
    return f"({text(place[0])} {text(place[1])}) {text(place[2])}"


def check_grid(base, eco):
    lines = []
    shapes = 0
    vias_used = set()
    for name in sorted(set(base.special) | set(eco.special)):
        if name not in eco.special:
            lines.append(f"special net {text(name)} removed")
            continue
        if name not in base.special:
            lines.append(f"special net {text(name)} added")
            continue
        (header, segments), (new_header, new_segments) = base.special[name], eco.special[name]
        shapes += sum(segments.values())
        if header != new_header:
            lines.append(f"{text(name)} connections or properties changed: {text(new_header)}")
        lost = segments - new_segments
        gained = new_segments - segments
        if lost or gained:
            lines.append(f"{text(name)}: {sum(lost.values())} shapes of the base missing, "
                         f"{sum(gained.values())} new shapes")
            for segment in sorted(lost)[:SHOWN]:
                lines.append(f"  missing  {text(segment)}")
            for segment in sorted(gained)[:SHOWN]:
                lines.append(f"  new      {text(segment)}")
        for segment in segments:
            last = segment.rsplit(None, 1)[-1]
            if last in base.vias:
                vias_used.add(last)
    for via in sorted(vias_used):
        if eco.vias.get(via) != base.vias[via]:
            lines.append(f"via {text(via)} of the grid is redefined or missing")
    passed = not lines and shapes > 0
    summary = (f"{len(base.special)} special nets, {shapes:,} shapes of the base, "
               f"{len(vias_used)} generated vias")
    if shapes == 0:
        lines.append("the base has no special wiring")
    return passed, summary, lines


def check_clock_tree(base, eco, ports):
    before, after = ClockTree(base, ports), ClockTree(eco, ports)
    lines = []
    for tree, role in ((before, "base"), (after, "layout")):
        for port in tree.missing_ports:
            lines.append(f"clock port {text(port)} not found in the {role}")

    removed = sorted(set(before.cells) - set(after.cells))
    added = sorted(set(after.cells) - set(before.cells))
    resized = []
    moved = 0
    for name in removed:
        lines.append(f"tree cell {text(name)} ({text(before.cells[name][0])}) removed from the tree")
    for name in added:
        lines.append(f"tree cell {text(name)} ({text(after.cells[name][0])}) added to the tree")
    for name in sorted(set(before.cells) & set(after.cells)):
        master, input_net, output_net = before.cells[name]
        new_master, new_input, new_output = after.cells[name]
        if master != new_master:
            if family(master) != family(new_master):
                lines.append(f"tree cell {text(name)} changed function, "
                             f"{text(master)} to {text(new_master)}")
            else:
                resized.append(name)
        if (input_net, output_net) != (new_input, new_output):
            lines.append(f"tree cell {text(name)} rewired, {text(input_net)} -> {text(output_net or b'-')} "
                         f"became {text(new_input)} -> {text(new_output or b'-')}")
        if base.cells[name][1] != eco.cells[name][1]:
            moved += 1

    before_home = {connection: net_name for net_name, connections in before.nets.items()
                   for connection in connections}
    after_home = {connection: net_name for net_name, connections in after.nets.items()
                  for connection in connections}
    for net_name in sorted(set(before.nets) - set(after.nets)):
        lines.append(f"clock net {text(net_name)} left the tree")
    for net_name in sorted(set(after.nets) - set(before.nets)):
        lines.append(f"clock net {text(net_name)} joined the tree")
    for connection, net_name in sorted(before_home.items()):
        target = after_home.get(connection)
        if target != net_name:
            where = f"net {text(target)}" if target else "no clock net"
            role = "driver" if connection[0] in before.cells and connection[1] in OUTPUT_PINS else "sink"
            lines.append(f"clock {role} {text(connection[0])}/{text(connection[1])} moved from net "
                         f"{text(net_name)} to {where}")
    for connection, net_name in sorted(after_home.items()):
        if connection not in before_home:
            lines.append(f"clock net {text(net_name)} gained {text(connection[0])}/{text(connection[1])}")

    passed = not lines and len(before.cells) > 0
    summary = (f"{len(before.cells):,} buffers, inverters and gates on {len(before.nets):,} nets, "
               f"{before.sinks():,} sinks, {len(resized)} resized, {moved} moved")
    if not before.cells:
        lines.append("no clock tree cell found in the base")
    return passed, summary, lines


def check_spares(base, eco):
    before = {name: value for name, value in base.cells.items() if is_spare(name)}
    after = {name: value for name, value in eco.cells.items() if is_spare(name)}
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    lines = [f"spare {text(name)} removed" for name in removed]
    lines += [f"spare {text(name)} added" for name in added]
    changed = 0
    for name in sorted(set(before) & set(after)):
        (master, place), (new_master, new_place) = before[name], after[name]
        if (master, place) != (new_master, new_place):
            changed += 1
        if master != new_master:
            lines.append(f"spare {text(name)} changed from {text(master)} to {text(new_master)}")
        if place is None or new_place is None or place[:2] != new_place[:2]:
            lines.append(f"spare {text(name)} moved from {format_place(place)} to {format_place(new_place)}")
        elif place[2] != new_place[2]:
            lines.append(f"spare {text(name)} turned from {text(place[2])} to {text(new_place[2])}")
    passed = not lines
    if before or after:
        summary = (f"{len(before):,} spare cells in the base, {changed} changed, "
                   f"{len(removed)} removed, {len(added)} added")
    else:
        summary = "no spare cell in the base or the layout"
    return passed, summary, lines


def check_disturbed(base, eco, limit):
    kinds = collections.OrderedDict((kind, set()) for kind in ("resized", "moved", "added", "removed"))
    taps = set()
    for name, (master, place) in base.cells.items():
        kind = cell_class(master)
        if kind == "macro" or is_spare(name):
            continue
        new = eco.cells.get(name)
        if new is None:
            changes = ["removed"]
        else:
            changes = []
            if new[0] != master:
                changes.append("resized")
            if new[1] != place:
                changes.append("moved")
        for change in changes:
            (taps if kind == "tap" else kinds[change]).add(name)
    for name, (master, place) in eco.cells.items():
        kind = cell_class(master)
        if name in base.cells or kind == "macro" or is_spare(name):
            continue
        (taps if kind == "tap" else kinds["added"]).add(name)

    disturbed = set().union(*kinds.values())
    cells = sum(1 for name, (master, place) in base.cells.items()
                if cell_class(master) == "cell" and not is_spare(name))
    spares = sum(1 for name in base.cells if is_spare(name))
    tap_cells = sum(1 for master, place in base.cells.values() if cell_class(master) == "tap")
    fraction = percent(len(disturbed), cells)
    with_taps = percent(len(disturbed) + len(taps), cells + tap_cells)
    filler_changes = sum(((base.fillers - eco.fillers) + (eco.fillers - base.fillers)).values())

    passed = cells > 0 and fraction <= limit
    summary = (f"{len(disturbed):,} of {cells:,} standard cells ({fraction:.3f}%), "
               f"limit {limit:.1f}%")
    lines = [", ".join(f"{kind} {len(names):,}" for kind, names in kinds.items())
             + f", counted once each: {len(disturbed):,}",
             f"with taps: {len(disturbed) + len(taps):,} of {cells + tap_cells:,} "
             f"({with_taps:.3f}%), {len(taps)} taps disturbed",
             f"fill and decap: {sum(base.fillers.values()):,} in the base, "
             f"{sum(eco.fillers.values()):,} in the layout, {filler_changes:,} removed or placed anew, "
             "not counted",
             f"spares: {spares:,} in the base, not counted" if spares else
             "spares: none in the base"]
    if cells == 0:
        lines.append("the base has no standard cell")
    elif not passed:
        lines.append(f"{fraction:.3f}% is above the limit of {limit:.1f}%")
        for kind, names in kinds.items():
            if names:
                shown = ", ".join(text(name) for name in sorted(names)[:SHOWN])
                lines.append(f"{kind}: {shown}{', ...' if len(names) > SHOWN else ''}")
    return passed, summary, lines


# ------------------------------------------------------------------------------
# Comparison of a layout with the base
# ------------------------------------------------------------------------------

def compare(arguments):
    try:
        base = load(arguments.base, "base")
        eco = load(arguments.layout, "layout")
    except DefError as error:
        print(f"eco-check: FAIL, {error}")
        return 1

    ports = [port.encode() for port in arguments.clock_ports.split(",")]
    checks = [
        ("macros", check_macros(base, eco)),
        ("power grid", check_grid(base, eco)),
        ("clock tree", check_clock_tree(base, eco, ports)),
        ("spares", check_spares(base, eco)),
        ("disturbed", check_disturbed(base, eco, arguments.limit)),
    ]
    failed = []
    for name, (passed, summary, lines) in checks:
        print(f"eco-check {name}: {'PASS' if passed else 'FAIL'}, {summary}")
        for line in lines[:4 * SHOWN]:
            print(f"    {line}")
        if len(lines) > 4 * SHOWN:
            print(f"    ... {len(lines) - 4 * SHOWN} more")
        if not passed:
            failed.append(name)
    print(f"eco-check: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Test inputs: a legal ECO and one bad layout per fault, edited from the base
# ------------------------------------------------------------------------------

class Edit:
    def __init__(self, note):
        self.note = note
        self.components = {}                                  # instance -> (master, place)
        self.new_components = []
        self.drop = collections.defaultdict(set)              # net -> connections taken off
        self.join = collections.defaultdict(list)             # net -> connections put on
        self.new_nets = []
        self.special = None                                   # edit of the first line it takes
        self.fillers_moved = 0
        self.truncate = None


def component_line(name, master, place):
    x, y, orientation = place
    return b"    - %s %s + PLACED ( %s %s ) %s ;\n" % (name, master, x, y, orientation)


def rewrite_component(line, master, place):
    tokens = line.split()
    tokens[2] = master
    for status in (b"PLACED", b"FIXED"):
        if status in tokens:
            index = tokens.index(status)
            tokens[index + 2], tokens[index + 3], tokens[index + 5] = place
    return line[:line.index(b"-")] + b" ".join(tokens) + b"\n"


def next_drive(master):
    drive = int(master.rsplit(b"_", 1)[1])
    bigger = {1: 2, 2: 4, 4: 8, 8: 16}.get(drive, 1)
    return DRIVE.sub(b"_%d" % bigger, master)


def shift(place, dx):
    return (b"%d" % (int(place[0]) + dx), place[1], place[2])


def shorten_stripe(line):
    match = re.search(rb"( met5 \d+ \+ SHAPE STRIPE \( )(\d+) (\d+) \) \( (\d+) (\S+) \)", line)
    if not match:
        return None
    start, end = int(match.group(2)), int(match.group(4))
    return line[:match.start(4)] + b"%d" % (end - 20000 if end > start else end + 20000) + line[match.end(4):]


def plan_edits(base, tree, base_size):
    cells = {name: value for name, value in base.cells.items()
             if cell_class(value[0]) == "cell" and not is_spare(name)}
    logic = sorted(name for name in cells if name not in tree.cells)
    edits = {}

    # legal ECO
    sample = Edit("three logic cells and one clock buffer resized, one of the three and one register "
                  "moved, one buffer added, five fill cells moved: 6 disturbed, 1 clock cell resized")
    resized = []
    for cell_family in (b"nand2", b"o21ai", b"a22o"):
        master = CELL_PREFIX + cell_family + b"_1"
        name = next(name for name in logic if cells[name][0] == master)
        resized.append(name)
        place = shift(cells[name][1], 460) if len(resized) == 1 else cells[name][1]
        sample.components[name] = (next_drive(master), place)
    register = next(name for name in logic if family(cells[name][0]) == b"sdfxtp")
    sample.components[register] = (cells[register][0], shift(cells[register][1], 4600))
    clock_cell = min(name for name in tree.cells if family(tree.cells[name][0]) == b"clkbuf"
                     and not tree.cells[name][0].endswith(b"_16"))
    sample.components[clock_cell] = (next_drive(tree.cells[clock_cell][0]), cells[clock_cell][1])
    tree_nets = set(tree.nets)
    for net_name in sorted(base.nets):
        connections = base.nets[net_name]
        drivers = [c for c in connections if c[1] in OUTPUT_PINS]
        if (net_name not in tree_nets and len(connections) >= 3 and len(drivers) == 1
                and all(c[0] in cells and c[0] not in tree.cells for c in connections)):
            break
    sink = [c for c in connections if c not in drivers][-1]
    buffer_name, buffer_net = b"eco_buffer_0", b"eco_net_0"
    sample.new_components.append(component_line(buffer_name, CELL_PREFIX + b"buf_4",
                                                (cells[sink[0]][1][0], cells[sink[0]][1][1], b"N")))
    sample.drop[net_name].add(sink)
    sample.join[net_name].append((buffer_name, b"A"))
    sample.new_nets.append(b"    - %s ( %s X ) ( %s %s ) + USE SIGNAL ;\n"
                           % (buffer_net, buffer_name, sink[0], sink[1]))
    sample.fillers_moved = 5
    edits["sample"] = sample

    # macro moved
    macro = max(name for name, value in base.cells.items() if cell_class(value[0]) == "macro")
    fault = Edit(f"{text(macro)} moved 4.6 um east")
    fault.components[macro] = (base.cells[macro][0], shift(base.cells[macro][1], 4600))
    edits["macro_moved"] = fault

    # stripe shortened
    fault = Edit("the first met5 stripe of the grid 20 um shorter")
    fault.special = shorten_stripe
    edits["stripe_shortened"] = fault

    # clock sink on another buffer
    leaves = sorted(net_name for net_name, connections in tree.nets.items()
                    if sum(1 for instance, pin in connections
                           if instance in cells and instance not in tree.cells and pin == b"CLK") >= 2)
    leaf = leaves[0]
    flop = min(c for c in tree.nets[leaf] if c[0] not in tree.cells and c[1] == b"CLK")
    parent = tree.cells[next(c[0] for c in tree.nets[leaf] if c[0] in tree.cells and c[1] in OUTPUT_PINS)][1]
    siblings = [net_name for net_name in leaves if net_name != leaf and any(
        c[0] in tree.cells and c[1] in OUTPUT_PINS and tree.cells[c[0]][1] == parent
        for c in tree.nets[net_name])]
    other = (siblings or [net_name for net_name in leaves if net_name != leaf])[0]
    fault = Edit(f"{text(flop[0])}/CLK moved from {text(leaf)} to {text(other)}")
    fault.drop[leaf].add(flop)
    fault.join[other].append(flop)
    edits["clock_sink_moved"] = fault

    # clock inverter turned into a plain inverter
    inverter = min(name for name, (master, input_net, output_net) in tree.cells.items()
                   if family(master) == b"clkinv" and output_net is not None)
    master = tree.cells[inverter][0]
    fault = Edit(f"{text(inverter)} changed from {text(master)} to inv")
    fault.components[inverter] = (master.replace(b"__clkinv_", b"__inv_"), cells[inverter][1])
    edits["clock_function"] = fault

    # five percent of the cells resized
    count = -(-len(cells) * 5 // 100)
    fault = Edit(f"{count} logic cells resized, 5% of {len(cells)}")
    for name in logic[:count]:
        fault.components[name] = (next_drive(cells[name][0]), cells[name][1])
    edits["mass_resize"] = fault

    # spare moved
    spares = sorted(name for name in base.cells if is_spare(name))
    if spares:
        fault = Edit(f"{text(spares[0])} moved 4.6 um east")
        fault.components[spares[0]] = (base.cells[spares[0]][0], shift(base.cells[spares[0]][1], 4600))
        edits["spare_moved"] = fault

    # cut in half
    fault = Edit("the first half of the base DEF")
    fault.truncate = base_size // 2
    edits["truncated"] = fault
    return edits


def write_test_inputs(arguments):
    base = load(arguments.base, "base")
    ports = [port.encode() for port in arguments.clock_ports.split(",")]
    tree = ClockTree(base, ports)
    edits = plan_edits(base, tree, os.path.getsize(arguments.base))
    os.makedirs(arguments.folder, exist_ok=True)

    # An older input of the spare fault must not stand in for one that this
    # base cannot give.
    if "spare_moved" not in edits:
        stale = os.path.join(arguments.folder, "spare_moved.def")
        if os.path.exists(stale):
            os.remove(stale)
        print("eco-check: the base holds no spare cell, so spare_moved.def is not written")

    outputs = {name: open(os.path.join(arguments.folder, name + ".def"), "wb") for name in edits}
    written = dict.fromkeys(edits, 0)
    moved_fillers = {name: [] for name in edits}
    touched_cells = set().union(*(edit.components for edit in edits.values()))
    touched_nets = set().union(*(set(edit.drop) | set(edit.join) for edit in edits.values()))

    section = None
    net_name = None
    connecting = False
    with open(arguments.base, "rb") as handle:
        for line in handle:
            versions = None
            head = line.split(None, 2)
            if section is None and head and head[0] in (b"COMPONENTS", b"NETS", b"SPECIALNETS"):
                section = head[0]
                versions = {}
                for name, edit in edits.items():
                    if section == b"COMPONENTS":
                        delta = len(edit.new_components)
                    elif section == b"NETS":
                        delta = len(edit.new_nets)
                    else:
                        delta = 0
                    versions[name] = b"%s %d ;\n" % (section, int(head[1]) + delta)
            elif section is not None and line.startswith(b"END "):
                versions = {}
                for name, edit in edits.items():
                    extra = b""
                    if section == b"COMPONENTS":
                        extra = b"".join(edit.new_components) + b"".join(moved_fillers[name])
                    elif section == b"NETS":
                        extra = b"".join(edit.new_nets)
                    versions[name] = extra + line
                section = None
            elif section == b"COMPONENTS" and len(head) > 1:
                name = head[1]
                if name in touched_cells:
                    versions = {key: rewrite_component(line, *edit.components[name])
                                for key, edit in edits.items() if name in edit.components}
                elif FILLER.search(head[2].split(None, 1)[0]):
                    for key, edit in edits.items():
                        if len(moved_fillers[key]) < edit.fillers_moved:
                            tokens = line.split()
                            index = tokens.index(b"PLACED")
                            place = shift((tokens[index + 2], tokens[index + 3], tokens[index + 5]), 460)
                            moved_fillers[key].append(component_line(
                                b"FILLER_ECO_%d" % len(moved_fillers[key]), tokens[2], place))
                            versions = versions or {}
                            versions[key] = b""
            elif section == b"NETS":
                stripped = line.lstrip()
                if stripped.startswith(b"- "):
                    net_name = stripped.split(None, 2)[1]
                    connecting = True
                elif not stripped.startswith(b"("):
                    connecting = False
                if connecting and net_name in touched_nets:
                    versions = {}
                    for key, edit in edits.items():
                        edited = line
                        for instance, pin in edit.drop.get(net_name, ()):
                            edited = re.sub(rb"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)),
                                            b"", edited)
                        if stripped.startswith(b"- ") and edit.join.get(net_name):
                            added = b"".join(b"( %s %s ) " % c for c in edit.join[net_name])
                            prefix = line[:line.index(b"- ")] + b"- " + net_name + b" "
                            edited = prefix + added + edited[len(prefix):]
                        versions[key] = edited
            elif section == b"SPECIALNETS" and b" met5 " in line:
                for key, edit in edits.items():
                    if edit.special is not None:
                        edited = edit.special(line)
                        if edited is not None:
                            versions = versions or {}
                            versions[key] = edited
                            edit.special = None

            for key, output in outputs.items():
                if output.closed:
                    continue
                data = line if versions is None else versions.get(key, line)
                output.write(data)
                written[key] += len(data)
                limit = edits[key].truncate
                if limit is not None and written[key] >= limit:
                    output.close()

    with open(os.path.join(arguments.folder, "inputs.txt"), "w") as notes:
        for key, output in outputs.items():
            output.close()
            print(f"eco-check: wrote {key}.def: {edits[key].note}")
            notes.write(f"{key}.def  {edits[key].note}\n")
    return 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_eco.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="check an ECO layout against the base")
    command.add_argument("base")
    command.add_argument("layout")
    command.add_argument("--limit", type=float, default=4.0, help="disturbed cells, percent")
    command.add_argument("--clock-ports", default="clk,axi_clk")
    command = commands.add_parser("test-inputs", help="write a legal ECO and bad layouts from the base")
    command.add_argument("base")
    command.add_argument("folder")
    command.add_argument("--clock-ports", default="clk,axi_clk")
    arguments = parser.parse_args()

    started = time.time()
    try:
        if arguments.command == "compare":
            status = compare(arguments)
        else:
            status = write_test_inputs(arguments)
    except DefError as error:
        print(f"eco-check: FAIL, {error}")
        status = 1
    print(f"eco-check: {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
