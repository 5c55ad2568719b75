#!/usr/bin/env python3
# ============================================================================
# integration_tables.py  Pin, stripe and track tables from the final DEF
# ============================================================================

import argparse
import os
import re
import sys

EDGES = ["west", "south", "east", "north"]
STRIPE_LAYER = "met5"

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_DIRECTION = re.compile(r"DIRECTION\s+(\S+)")
PIN_USE = re.compile(r"USE\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+" + STRIPE_LAYER +
                    r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
TRACKS = re.compile(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+" + STRIPE_LAYER + r"\s*;")


def fail(message):
    print(f"integration_tables: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    tracks = None
    pin_text = []
    stripes = []
    section = None
    net = None

    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("TRACKS Y") and TRACKS.match(line):
                    start, count, step = (int(value) for value in TRACKS.match(line).groups())
                    tracks = (start, count, step)
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue

            if line.startswith("END "):
                section = None
                continue

            if section == "pins":
                pin_text.append(line)
            else:
                start = NET_START.match(line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.append((net, int(width), int(x1), int(y1), int(x2), int(y2)))

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not pin_text:
        fail(f"{path} has no PINS section")
    if tracks is None:
        fail(f"{path} has no {STRIPE_LAYER} TRACKS Y line")
    return units, die, tracks, parse_pins(pin_text), stripes


def parse_pins(lines):
    statements = []
    current = None
    for line in lines:
        if PIN_START.match(line):
            current = [line]
            statements.append(current)
        elif current is not None:
            current.append(line)

    pins = []
    for statement in statements:
        text = " ".join(statement)
        name = PIN_START.match(statement[0]).group(1)
        layers = PIN_LAYER.findall(text)
        place = PIN_PLACE.search(text)
        direction = PIN_DIRECTION.search(text)
        use = PIN_USE.search(text)
        if not layers or not place or not direction:
            fail(f"pin {name} has no layer, placement or direction")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            fail(f"pin {name} has orientation {orient}, only N is read")
        shapes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                  for layer, x1, y1, x2, y2 in layers]
        pins.append({
            "name": name,
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return pins


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def micron(value, units):
    return f"{value / units:,.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pin_edge(shape, die):
    _, x1, y1, x2, y2 = shape
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return None


def pin_table(units, die, pins):
    groups = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        shape = pin["shapes"][0]
        edge = pin_edge(shape, die)
        if edge is None:
            fail(f"pin {pin['name']} does not touch the outline")
        along = (shape[1] + shape[3]) // 2 if edge in ("south", "north") else (shape[2] + shape[4]) // 2
        port = re.sub(r"\[\d+\]$", "", pin["name"])
        groups.setdefault(port, []).append((edge, shape[0], pin["direction"].lower(), along))

    rows = []
    for port, members in groups.items():
        edges = {member[0] for member in members}
        layers = {member[1] for member in members}
        directions = {member[2] for member in members}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            fail(f"the bits of {port} lie on more than one edge, layer or direction")
        positions = sorted(member[3] for member in members)
        gaps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        pitch = micron(min(gaps), units) if gaps else "--"
        rows.append((EDGES.index(members[0][0]), positions[0], [
            f"``{port}``", members[0][2], len(members), members[0][0], members[0][1],
            micron(positions[0], units), micron(positions[-1], units), pitch,
        ]))
    rows.sort(key=lambda row: (row[0], row[1]))
    header = ["Port", "Dir", "Bits", "Edge", "Layer", "From (um)", "To (um)", "Pitch (um)"]
    return rst_table(header, [row[2] for row in rows])


def horizontal_stripes(stripes):
    flat = []
    for net, width, x1, y1, x2, y2 in stripes:
        if y1 != y2:
            fail(f"{net} has a {STRIPE_LAYER} stripe that is not horizontal")
        flat.append((net, width, min(x1, x2), max(x1, x2), y1))
    if not flat:
        fail(f"no {STRIPE_LAYER} stripes in SPECIALNETS")
    return flat


def stripe_table(units, stripes):
    groups = {}
    for net, width, x1, x2, y in horizontal_stripes(stripes):
        groups.setdefault((net, width, x1, x2), []).append(y)

    rows = []
    for (net, width, x1, x2), heights in groups.items():
        heights.sort()
        steps = {later - earlier for earlier, later in zip(heights, heights[1:])}
        if len(steps) > 1:
            fail(f"{net} stripes from {x1} to {x2} have an uneven pitch")
        pitch = micron(steps.pop(), units) if steps else "--"
        rows.append((heights[0], [
            net, len(heights), micron(heights[0], units), micron(heights[-1], units), pitch,
            micron(width, units), micron(x1, units), micron(x2, units),
        ]))
    rows.sort(key=lambda row: row[0])
    header = ["Net", "Stripes", "First y (um)", "Last y (um)", "Pitch (um)", "Width (um)",
              "From x (um)", "To x (um)"]
    return rst_table(header, [row[1] for row in rows])


def layer_rules(tech_lef):
    width = None
    spacing = None
    inside = False
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:2] == ["LAYER", STRIPE_LAYER]:
                inside = True
            elif inside and words[:1] == ["END"]:
                break
            elif inside and words[:1] == ["WIDTH"] and len(words) >= 2 and words[1] != "0":
                width = float(words[1].rstrip(";"))
            elif inside and words[:2] == ["WIDTH", "0"] and len(words) >= 3:
                spacing = float(words[2].rstrip(";"))
            elif inside and words[:1] == ["SPACING"] and len(words) >= 2:
                spacing = float(words[1].rstrip(";"))
    if width is None or spacing is None:
        fail(f"{tech_lef} gives no width or spacing for {STRIPE_LAYER}")
    return width, spacing


def track_table(units, die, tracks, stripes, tech_lef):
    width, spacing = layer_rules(tech_lef)
    clearance = round((width / 2 + spacing) * units)
    start, count, step = tracks
    flat = horizontal_stripes(stripes)
    longest = max(x2 - x1 for _, _, x1, x2, _ in flat)
    full = []
    part = []
    for net, stripe_width, x1, x2, y in flat:
        reach = stripe_width // 2 + clearance
        (full if x2 - x1 == longest else part).append((y - reach, y + reach))

    def blocked(y, spans):
        return any(low < y < high for low, high in spans)

    lowest = die[1] + round(width * units / 2)
    highest = die[3] - round(width * units / 2)
    inside = [start + index * step for index in range(count) if lowest <= start + index * step <= highest]
    blocked_full = [y for y in inside if blocked(y, full)]
    blocked_part = [y for y in inside if not blocked(y, full) and blocked(y, part)]
    free = len(inside) - len(blocked_full) - len(blocked_part)
    rows = [
        [f"{STRIPE_LAYER} tracks inside the outline", len(inside)],
        ["Blocked by the full-length stripes", len(blocked_full)],
        ["Blocked only by a shorter stripe", len(blocked_part)],
        ["Free over the whole length", free],
    ]
    return rst_table(["Tracks", "Count"], rows)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print a table of doc/integration.rst from a final DEF.")
    parser.add_argument("table", choices=["pins", "stripes", "tracks"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.def_file):
        fail(f"missing DEF {arguments.def_file}")
    units, die, tracks, pins, stripes = read_def(arguments.def_file)

    if arguments.table == "pins":
        print(pin_table(units, die, pins))
    elif arguments.table == "stripes":
        print(stripe_table(units, stripes))
    else:
        if not os.path.isfile(arguments.tech_lef):
            fail(f"missing technology LEF {arguments.tech_lef}")
        print(track_table(units, die, tracks, stripes, arguments.tech_lef))


if __name__ == "__main__":
    main()
