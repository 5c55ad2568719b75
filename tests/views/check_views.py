#!/usr/bin/env python3
# ==============================================================================
# check_views.py  Hand-off views checked against the layout
# ==============================================================================

import argparse
import fnmatch
import re
import sys

DESIGN = "lectoure_dfts"
TOP = "lectoure_dfts_top"

# Pin edges and layers, as section 3 (Pins) of the floorplan gives them
PIN_RULES = [
    ("in_*", "west", "met3"),
    ("out_*", "east", "met3"),
    ("clk", "south", "met2"),
    ("axi_clk", "south", "met2"),
    ("rst_n", "south", "met2"),
    ("axi_rst_n", "south", "met2"),
    ("scan_*", "south", "met2"),
    ("test_mode", "south", "met2"),
    ("s_axi_*", "south", "met2"),
    ("irq", "south", "met2"),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "met5"
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]

TOLERANCE_UM = 0.001


class Findings:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def add(self, text):
        self.faults.append(text)

    def finish(self, passed_text):
        for fault in self.faults[:50]:
            print(f"{self.name}: {fault}")
        if len(self.faults) > 50:
            print(f"{self.name}: ... {len(self.faults) - 50} more")
        if self.faults:
            print(f"{self.name}: FAIL ({len(self.faults)} {'fault' if len(self.faults) == 1 else 'faults'})")
            return 1
        print(f"{self.name}: PASS, {passed_text}")
        return 0


def fail(text):
    print(f"check_views: {text}")
    print("check_views: FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def netlist_ports(path):
    """Port bits of the top module, as {name: direction}."""
    text = read_text(path)
    match = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {DESIGN} in {path}")
    ports = {}
    body = match.group(2)
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"no ports read from {path}")
    return ports


def def_die(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / units for value in match.groups()]
            if number > 200:
                break
    fail(f"no DIEAREA in the header of {path}")


def lef_macro(path):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no MACRO {DESIGN} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in MACRO {DESIGN} of {path}")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            shapes += layer_rects(port)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(text):
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
            shapes.append((layer, tuple(numbers)))
    return shapes


def liberty_pins(path):
    text = read_text(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", text, re.M)
    if cells != [DESIGN]:
        fail(f"{path} holds the cells {cells}, not {DESIGN} alone")
    pins = {}
    for name, direction in re.findall(
            r"^\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text, re.M):
        pins[name] = direction
    if not pins:
        fail(f"no pins read from {path}")
    return pins


# ------------------------------------------------------------------------------
# Pins, outline and obstructions
# ------------------------------------------------------------------------------

def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) <= TOLERANCE_UM:
        edges.append("west")
    if abs(x1 - width) <= TOLERANCE_UM:
        edges.append("east")
    if abs(y0) <= TOLERANCE_UM:
        edges.append("south")
    if abs(y1 - height) <= TOLERANCE_UM:
        edges.append("north")
    return edges


def pin_rule(name):
    for pattern, edge, layer in PIN_RULES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge, layer
    return None


def check_pins(arguments):
    findings = Findings("check_views pins")

    ports = netlist_ports(arguments.netlist[0])
    for other in arguments.netlist[1:]:
        other_ports = netlist_ports(other)
        signals = {name: direction for name, direction in other_ports.items() if name not in SUPPLY_PINS}
        if signals != ports:
            findings.add(f"{other} and {arguments.netlist[0]} have different signal ports")

    x0, y0, x1, y1 = def_die(arguments.layout_def)
    width, height = x1 - x0, y1 - y0
    if abs(x0) > TOLERANCE_UM or abs(y0) > TOLERANCE_UM:
        findings.add(f"the die starts at ({x0}, {y0}), not at the origin")

    macro = lef_macro(arguments.lef)
    lef_width, lef_height = macro["size"]
    if abs(lef_width - width) > TOLERANCE_UM or abs(lef_height - height) > TOLERANCE_UM:
        findings.add(f"LEF size {lef_width} by {lef_height} um, the die is {width} by {height} um")

    # Signal pins on their edge and layer
    for name, direction in sorted(ports.items()):
        rule = pin_rule(name)
        if rule is None:
            findings.add(f"port {name} has no pin rule in the floorplan")
            continue
        edge, layer = rule
        pin = macro["pins"].get(name)
        if pin is None:
            findings.add(f"port {name} is not a pin of the LEF")
            continue
        if pin["direction"] != direction:
            findings.add(f"pin {name} is {pin['direction']} in the LEF and {direction} in the netlist")
        if not pin["shapes"]:
            findings.add(f"pin {name} has no shape in the LEF")
        for shape_layer, rect in pin["shapes"]:
            edges = edge_of(rect, width, height)
            if shape_layer != layer:
                findings.add(f"pin {name} lies on {shape_layer}, the floorplan gives {layer}")
            if edges != [edge]:
                where = " and ".join(edges) if edges else "no"
                findings.add(f"pin {name} lies on the {where} edge, the floorplan gives the {edge} edge")
            if rect[0] < -TOLERANCE_UM or rect[1] < -TOLERANCE_UM or \
                    rect[2] > width + TOLERANCE_UM or rect[3] > height + TOLERANCE_UM:
                findings.add(f"pin {name} reaches outside the die")

    for name in sorted(set(macro["pins"]) - set(ports) - set(SUPPLY_PINS)):
        findings.add(f"LEF pin {name} is not a port of the netlist")

    # Supply pins on the stripes
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            findings.add(f"supply pin {name} is missing from the LEF")
            continue
        if pin["use"] != use:
            findings.add(f"supply pin {name} has USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            findings.add(f"supply pin {name} has no shape")
        for shape_layer, rect in pin["shapes"]:
            if shape_layer != SUPPLY_LAYER:
                findings.add(f"supply pin {name} has a shape on {shape_layer}, not {SUPPLY_LAYER}")

    # Obstructions
    for layer in BLOCKED_LAYERS:
        whole = [rect for shape_layer, rect in macro["obstructions"]
                 if shape_layer == layer and rect[0] <= TOLERANCE_UM and rect[1] <= TOLERANCE_UM
                 and rect[2] >= width - TOLERANCE_UM and rect[3] >= height - TOLERANCE_UM]
        if not whole:
            findings.add(f"{layer} is not obstructed over the whole block")
    for shape_layer, rect in macro["obstructions"]:
        if shape_layer == SUPPLY_LAYER:
            findings.add(f"{SUPPLY_LAYER} carries an obstruction {rect}, but is left to the chip")

    # Liberty pins
    for path in arguments.lib:
        pins = liberty_pins(path)
        for name, direction in sorted(ports.items()):
            if name not in pins:
                findings.add(f"port {name} is not a pin of {path}")
            elif pins[name] != direction:
                findings.add(f"pin {name} is {pins[name]} in {path} and {direction} in the netlist")
        for name in sorted(set(pins) - set(ports)):
            findings.add(f"pin {name} of {path} is not a port of the netlist")

    return findings.finish(f"{len(ports)} ports on their edges and layers in the LEF and "
                           f"{len(arguments.lib)} Liberty views, LEF size {lef_width} by {lef_height} um "
                           f"equals the die")


# ------------------------------------------------------------------------------
# Top design around the block
# ------------------------------------------------------------------------------

def sdc_commands(text):
    """Commands of an SDC written by the timer, with continuation lines joined."""
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def write_top(arguments):
    ports = netlist_ports(arguments.netlist)
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)

    declarations = []
    connections = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        declarations.append(f"  {direction}{width} {base};")
        connections.append(f"    .{base}({base})")
    with open(arguments.top_verilog, "w") as handle:
        handle.write(f"module {TOP} (\n")
        handle.write(",\n".join(f"  {base}" for base in sorted(buses)) + "\n);\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write(f"  {DESIGN} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    # Reference arrivals of the flat run
    references = {}
    for line in read_text(arguments.flat).splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = {"min": float(fields[2]), "max": float(fields[3])}

    # The block's constraints at the top. Budgets move from their reference pin
    # to the clock port, and nothing that names an object inside the block is
    # kept. The design-wide derates still apply to the top's drivers, while the
    # block takes none, since its model holds derated delays.
    kept = []
    for command in sdc_commands(read_text(arguments.sdc)):
        words = command.split()
        if words[0] == "current_design":
            continue
        reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
        if reference:
            if words[0] not in ("set_input_delay", "set_output_delay"):
                fail(f"cannot move the reference pin of: {command}")
            pin = reference.group(1)
            if pin not in references:
                fail(f"no arrival of reference pin {pin} in {arguments.flat}")
            sides = [side for side in ("min", "max") if f"-{side}" in words]
            if len(sides) != 1:
                fail(f"a budget with both sides in one command cannot be moved: {command}")
            arrival = references[pin][sides[0]]
            value = float(words[1])
            value += arrival if words[0] == "set_input_delay" else -arrival
            command = command.replace(reference.group(0), "").replace(words[1], f"{value:.6f}", 1)
        elif re.search(r"get_(pins|cells|nets)\b", command):
            continue
        kept.append(command)
    for kind in ("cell_delay", "cell_check"):
        for side in ("early", "late"):
            kept.append(f"set_timing_derate -{kind} -{side} 1.0 [get_cells u_block]")
    with open(arguments.top_sdc, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"check_views top: {len(buses)} ports, {len(kept)} constraints, "
          f"{len(references)} reference pins moved to the clock ports")
    return 0


# ------------------------------------------------------------------------------
# Slack comparison
# ------------------------------------------------------------------------------

def port_slacks(path):
    slacks = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            slacks[fields[1]] = float(fields[3])
    return slacks


def compare(arguments):
    """The worst port slack at the top may not read better than flat by more
    than the bound, and no port may either. Ports that read worse at the top
    are listed, since a pessimistic model is safe."""
    findings = Findings(f"check_views {arguments.label}")
    flat = port_slacks(arguments.flat)
    top = port_slacks(arguments.top)
    skipped = set(arguments.skip or [])
    if not flat:
        fail(f"no port slack in {arguments.flat}")

    rows = []
    for name in sorted(set(flat) | set(top)):
        if name in skipped:
            continue
        if name not in top:
            findings.add(f"port {name}: {flat[name]:.4f} ns flat, no path at the top")
        elif name not in flat:
            findings.add(f"port {name}: {top[name]:.4f} ns at the top, no path flat")
        else:
            rows.append(((top[name] - flat[name]) * 1000.0, name, flat[name], top[name]))
    if not rows:
        fail("no port was timed at both levels")

    worst_flat = min(rows, key=lambda row: row[2])
    worst_top = min(rows, key=lambda row: row[3])
    worst_difference = (worst_top[3] - worst_flat[2]) * 1000.0
    print(f"{findings.name}: worst slack {worst_flat[2]:.4f} ns flat ({worst_flat[1]}), "
          f"{worst_top[3]:.4f} ns at the top ({worst_top[1]}), {worst_difference:+.1f} ps")
    # The views give each port's arcs as tables over slew and load, and the
    # worst port may read worse at the top than flat between their points.
    # That is safe, so only an optimistic worst slack fails.
    if worst_difference > arguments.bound_ps:
        findings.add(f"worst slack differs by {worst_difference:+.1f} ps")
    elif worst_difference < -arguments.bound_ps:
        print(f"{findings.name}: pessimistic worst slack, {worst_difference:+.1f} ps")

    within = 0
    for difference, name, flat_slack, top_slack in sorted(rows):
        text = f"port {name}: {flat_slack:.4f} ns flat, {top_slack:.4f} ns at the top, {difference:+.1f} ps"
        if difference > arguments.bound_ps:
            findings.add(text)
        elif difference < -arguments.bound_ps:
            print(f"{findings.name}: pessimistic {text}")
        else:
            within += 1
    low, high = min(rows)[0], max(rows)[0]
    print(f"{findings.name}: {within} of {len(rows)} ports within {arguments.bound_ps:.0f} ps, "
          f"differences from {low:+.1f} to {high:+.1f} ps")
    return findings.finish(f"worst slack and every port within {arguments.bound_ps:.0f} ps "
                           f"on the optimistic side")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", action="append", required=True)
    pins.add_argument("--netlist", action="append", required=True)
    pins.add_argument("--layout-def", required=True)

    top = commands.add_parser("top")
    top.add_argument("--netlist", required=True)
    top.add_argument("--sdc", required=True)
    top.add_argument("--flat", required=True)
    top.add_argument("--top-verilog", required=True)
    top.add_argument("--top-sdc", required=True)

    slack = commands.add_parser("compare")
    slack.add_argument("--label", required=True)
    slack.add_argument("--flat", required=True)
    slack.add_argument("--top", required=True)
    slack.add_argument("--bound-ps", type=float, required=True)
    slack.add_argument("--skip", action="append")

    arguments = parser.parse_args()
    if arguments.command == "pins":
        return check_pins(arguments)
    if arguments.command == "top":
        return write_top(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
