#!/usr/bin/env python3
# ==============================================================================
# check_spares.py  Spare cell clusters of a DEF: mix, ties and reach
# ==============================================================================

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(fill|decap|tap\w*)_\d+$")
SPARE_NAME = re.compile(r"^spare_(\d+)_\w+_\d+$")
TIE_NET = re.compile(r"^spare_\d+_tie$")
ROTATED = {"E", "W", "FE", "FW"}

# Legalization moves a cluster's cells by a few rows and sites, so its centre
# is held to its grid point within this margin.
GRID_TOLERANCE_UM = 25.0
SHOWN = 10


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cluster settings of the flow
# ------------------------------------------------------------------------------

def read_mix(text, name, path):
    match = re.search(rf"^set {name} \{{(.*?)^\}}", text, re.M | re.S)
    if not match:
        return None
    words = re.sub(r"#[^\n]*", " ", match.group(1)).split()
    if not words or len(words) % 2:
        raise ReadError(f"{path}: {name} is not a list of kinds and counts")
    mix = {}
    for kind, count in zip(words[0::2], words[1::2]):
        if not count.isdigit():
            raise ReadError(f"{path}: {name} count '{count}' of {kind} is not a number")
        mix[kind] = int(count)
    return mix


def read_settings(path):
    """The cluster mixes and the grid of flow/spares.tcl"""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    mix = read_mix(text, "spare_mix", path)
    if mix is None:
        raise ReadError(f"{path}: no spare_mix list")

    # The control clusters, two for each unit, follow the grid's and have a
    # mix of their own.
    control = read_mix(text, "control_mix", path)
    units = re.search(r"^foreach unit \{([^}]*)\}", text, re.M)
    if units is None:
        raise ReadError(f"{path}: no list of the units that get control clusters")
    control_count = 2 * len(units.group(1).split())
    grid = {"control_mix": control or mix, "control_count": control_count}
    for name in ("grid_columns", "grid_rows", "macro_margin"):
        setting = re.search(rf"^set {name}\s+([0-9.]+)\s*$", text, re.M)
        if not setting:
            raise ReadError(f"{path}: no setting {name}")
        grid[name] = float(setting.group(1))
    return mix, grid


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    """Adds each macro's class, size and pin directions, with SUPPLY for supply pins"""
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    macro = pin = None
    with handle:
        for number, line in enumerate(handle, start=1):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                macro = tokens[1]
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == macro:
                if masters[macro]["size"] is None:
                    raise ReadError(f"{path}: {macro} has no SIZE")
                macro = pin = None
            elif tokens[0] == "PIN" and len(tokens) > 1:
                pin = tokens[1]
                masters[macro]["pins"][pin] = None
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
            elif pin is None and tokens[0] == "CLASS":
                masters[macro]["class"] = " ".join(tokens[1:]).rstrip(" ;")
            elif pin is None and tokens[0] == "SIZE" and len(tokens) >= 4 and tokens[2] == "BY":
                try:
                    masters[macro]["size"] = (float(tokens[1]), float(tokens[3]))
                except ValueError:
                    raise ReadError(f"{path} line {number}: bad SIZE of {macro}")
            elif pin is not None and tokens[0] == "DIRECTION" and len(tokens) > 1:
                masters[macro]["pins"][pin] = tokens[1]
            elif pin is not None and tokens[0] == "USE" and tokens[1:2] in (["POWER"], ["GROUND"]):
                masters[macro]["pins"][pin] = "SUPPLY"
    if macro is not None:
        raise ReadError(f"{path}: the file ends inside MACRO {macro}")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []            # (x0, y, x1)
        self.components = {}      # name -> (master, x, y, orientation) in um, lower left
        self.spare_nets = {}      # net touching a spare -> [(instance, pin)]
        self.pin_net = {}         # (spare, pin) -> net
        self.unplaced = []
        self.declared = {}
        self.counts = Counter()


def read_def(path):
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    layout = Layout()
    section = None
    statement = []
    net = None
    connections = None
    connecting = False
    ended = set()

    def end_net():
        if net is not None and any(instance.startswith("spare_") for instance, _ in connections):
            layout.spare_nets[net] = connections
            for instance, pin in connections:
                if instance.startswith("spare_"):
                    layout.pin_net[(instance, pin)] = net

    with handle:
        for number, line in enumerate(handle, start=1):
            tokens = line.split()
            if section is None:
                if not tokens:
                    continue
                try:
                    if tokens[0] == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                        layout.dbu = float(tokens[3])
                    elif tokens[0] == "ROW":
                        x, y = float(tokens[3]), float(tokens[4])
                        layout.rows.append((x, y, x + int(tokens[7]) * float(tokens[11])))
                    elif tokens[0] in ("COMPONENTS", "NETS"):
                        section = tokens[0]
                        layout.declared[section] = int(tokens[1])
                    elif tokens[:2] == ["END", "DESIGN"]:
                        ended.add("DESIGN")
                except (IndexError, ValueError):
                    raise ReadError(f"{path} line {number}: cannot read '{line.strip()}'")
                continue

            if tokens and tokens[0] == "END":
                if tokens[1:2] != [section] or statement:
                    raise ReadError(f"{path} line {number}: {section} ends at '{line.strip()}'")
                if section == "NETS":
                    end_net()
                ended.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(tokens)
                if statement and statement[-1] == ";":
                    add_component(layout, statement, path, number)
                    statement = []

            elif section == "NETS":
                if tokens and tokens[0] == "-":
                    end_net()
                    if len(tokens) < 2:
                        raise ReadError(f"{path} line {number}: net without a name")
                    net = tokens[1]
                    connections = []
                    layout.counts["NETS"] += 1
                    connecting = True
                    tokens = tokens[2:]
                elif not connecting or not tokens or tokens[0] != "(":
                    connecting = False
                    continue
                index = 0
                while index < len(tokens) and tokens[index] == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise ReadError(f"{path} line {number}: bad connection in net {net}")
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                if index < len(tokens):
                    connecting = False

    if section is not None:
        raise ReadError(f"{path}: the file ends inside {section}")
    for required in ("COMPONENTS", "NETS", "DESIGN"):
        if required not in ended:
            raise ReadError(f"{path}: no END {required}")
    for section, number in layout.declared.items():
        if layout.counts[section] != number:
            raise ReadError(f"{path}: {section} declares {number} and holds {layout.counts[section]}")
    if layout.dbu is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout.rows:
        raise ReadError(f"{path}: no ROW")
    return layout


def add_component(layout, tokens, path, number):
    if tokens[0] != "-" or len(tokens) < 4:
        raise ReadError(f"{path} line {number}: bad component '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    layout.counts["COMPONENTS"] += 1
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            index = tokens.index(status)
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                orientation = tokens[index + 5]
            except (IndexError, ValueError):
                raise ReadError(f"{path} line {number}: bad location of {name}")
            layout.components[name] = (master, x, y, orientation)
            return
    layout.unplaced.append(name)
    layout.components[name] = (master, None, None, None)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def centre(layout, masters, name):
    master, x, y, orientation = layout.components[name]
    width, height = masters[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    return x / layout.dbu + width / 2, y / layout.dbu + height / 2


def box(layout, masters, name):
    master, x, y, orientation = layout.components[name]
    width, height = masters[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    x, y = x / layout.dbu, y / layout.dbu
    return x, y, x + width, y + height


def grid_points(layout, masters, grid):
    """The kept grid points of flow/spares.tcl, in cluster order"""
    dbu = layout.dbu
    x0 = min(row[0] for row in layout.rows) / dbu
    x1 = max(row[2] for row in layout.rows) / dbu
    heights = sorted({row[1] for row in layout.rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0) / dbu
    y0 = heights[0] / dbu
    y1 = heights[-1] / dbu + pitch
    margin = grid["macro_margin"]
    blocks = []
    for name, (master, x, y, orientation) in layout.components.items():
        if masters.get(master, {}).get("class") == "BLOCK" and x is not None:
            left, bottom, right, top = box(layout, masters, name)
            blocks.append((left - margin, bottom - margin, right + margin, top + margin))
    columns, rows = int(grid["grid_columns"]), int(grid["grid_rows"])
    pitch_x, pitch_y = (x1 - x0) / columns, (y1 - y0) / rows
    points = []
    for row in range(rows):
        for column in range(columns):
            x = x0 + (column + 0.5) * pitch_x
            y = y0 + (row + 0.5) * pitch_y
            if not any(left < x < right and bottom < y < top for left, bottom, right, top in blocks):
                points.append((x, y))
    return points, (x1 - x0) * (y1 - y0), len(blocks)


def check(layout, masters, mix, grid, limit):
    points, core_area, block_count = grid_points(layout, masters, grid)
    control = range(len(points), len(points) + grid["control_count"])

    failures = []

    # spare cells by cluster
    clusters = defaultdict(list)
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"spare {name}: the name is not spare_CLUSTER_KIND_INDEX")
            continue
        clusters[int(match.group(1))].append(name)
    if not clusters:
        failures.append("the layout holds no spare cell (no instance named spare_*)")
        return failures, {}

    for name in layout.unplaced:
        failures.append(f"{name} is not placed")
    for name, (master, *_rest) in layout.components.items():
        if master not in masters:
            failures.append(f"{name}: master {master} is in no LEF read")
    if failures:
        return failures, {}

    # mix
    area = 0.0
    for cluster, names in sorted(clusters.items()):
        kinds = Counter()
        for name in names:
            master = layout.components[name][0]
            width, height = masters[master]["size"]
            area += width * height
            if master.startswith(CELL_PREFIX):
                kinds[master[len(CELL_PREFIX):]] += 1
        wanted = grid["control_mix"] if cluster in control else mix
        for kind, count in wanted.items():
            if kinds[kind] < count:
                failures.append(f"cluster {cluster} holds {kinds[kind]} {kind}, its mix asks for {count}")

    # ties and loads
    used = []
    for cluster, names in sorted(clusters.items()):
        tie = f"spare_{cluster}_tie"
        tie_connections = layout.spare_nets.get(tie, [])
        tie_driver = (f"spare_{cluster}_conb_1_0", "LO")
        drivers = [(instance, pin) for instance, pin in tie_connections if instance in layout.components
                   and masters[layout.components[instance][0]]["pins"].get(pin) == "OUTPUT"]
        if drivers != [tie_driver]:
            shown = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
            failures.append(f"cluster {cluster}: net {tie} is driven by {shown}, "
                            f"expected {tie_driver[0]}/LO alone")
        for name in names:
            pins = masters[layout.components[name][0]]["pins"]
            nets = {pin: layout.pin_net.get((name, pin)) for pin, direction in pins.items()
                    if direction != "SUPPLY"}
            others = {pin: net for pin, net in nets.items() if net is not None and not TIE_NET.match(net)}
            if others:
                used.append((name, others))
                continue
            for pin, net in sorted(nets.items()):
                direction = pins[pin]
                if direction == "INPUT" and net != tie:
                    failures.append(f"unused spare {name}: input {pin} is on "
                                    f"{'no net' if net is None else 'net ' + net}, not on {tie}")
                elif direction == "OUTPUT" and net is not None and (name, pin) != tie_driver:
                    failures.append(f"unused spare {name}: output {pin} is on net {net}, which has loads")
                elif direction not in ("INPUT", "OUTPUT") and net is not None:
                    failures.append(f"unused spare {name}: {direction.lower()} pin {pin} is on net {net}")

    # Neighbouring clusters overlap in reach, so one moved off its point need
    # not leave a cell beyond the limit. Each grid cluster is held to its point.
    centres = {}
    for cluster, names in clusters.items():
        cell_centres = [centre(layout, masters, name) for name in names]
        centres[cluster] = (sum(x for x, _ in cell_centres) / len(names),
                            sum(y for _, y in cell_centres) / len(names))
    if block_count == 0:
        failures.append("no block instance with a LEF, so the grid points cannot be placed")
    if len(clusters) < len(points):
        failures.append(f"{len(clusters)} clusters, fewer than the {len(points)} grid points")
    largest_offset = 0.0
    for index, (x, y) in enumerate(points):
        if index not in centres:
            failures.append(f"cluster {index} of grid point ({x:.1f}, {y:.1f}) is missing")
            continue
        cx, cy = centres[index]
        offset = abs(cx - x) + abs(cy - y)
        largest_offset = max(largest_offset, offset)
        if offset > GRID_TOLERANCE_UM:
            failures.append(f"cluster {index} is centred at ({cx:.1f}, {cy:.1f}), {offset:.1f} um from "
                            f"its grid point ({x:.1f}, {y:.1f}), more than {GRID_TOLERANCE_UM:.0f} um")

    # distance of every logic cell to the nearest cluster
    targets = sorted(centres.items())
    target_points = [point for _, point in targets]
    worst = (-1.0, None, None)
    far = []
    measured = 0
    for name, (master, *_rest) in layout.components.items():
        info = masters[master]
        if (name.startswith("spare_") or not info["class"].startswith("CORE")
                or info["class"] in ("CORE WELLTAP", "CORE SPACER") or PHYSICAL.search(master)):
            continue
        measured += 1
        x, y = centre(layout, masters, name)
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in target_points)
        if distance > worst[0] or distance > limit:
            nearest = min(targets, key=lambda item: abs(x - item[1][0]) + abs(y - item[1][1]))[0]
            if distance > worst[0]:
                worst = (distance, name, nearest)
            if distance > limit:
                far.append((distance, name, nearest))
    for distance, name, nearest in sorted(far, reverse=True)[:SHOWN]:
        failures.append(f"{name} is {distance:.1f} um from the nearest cluster ({nearest}), "
                        f"limit {limit:.0f} um")
    if len(far) > SHOWN:
        failures.append(f"... {len(far) - SHOWN} more cells beyond {limit:.0f} um")
    if measured == 0:
        failures.append("no standard cell to measure")

    figures = {
        "clusters": len(clusters),
        "cells": sum(len(names) for names in clusters.values()),
        "area": area,
        "core_area": core_area,
        "grid": len(points),
        "offset": largest_offset,
        "measured": measured,
        "worst": worst,
        "used": used,
    }
    return failures, figures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_spares.py")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell LEF, then the macro LEFs; may be given several times")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "spares.tcl"))
    parser.add_argument("--limit", type=float, default=250.0, help="distance to a cluster, um")
    arguments = parser.parse_args()

    started = time.time()
    try:
        mix, grid = read_settings(arguments.settings)
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        layout = read_def(arguments.def_file)
    except ReadError as error:
        print(f"FAIL: {error}")
        print("spare check: FAIL, the inputs cannot be read")
        return 1
    print(f"spare check: {arguments.def_file}, {layout.counts['COMPONENTS']:,} components, "
          f"read in {time.time() - started:.1f} s")

    failures, figures = check(layout, masters, mix, grid, arguments.limit)
    if figures:
        distance, name, nearest = figures["worst"]
        print(f"spare check: {figures['clusters']} clusters ({figures['grid']} on the grid), "
              f"{figures['cells']:,} spare cells, {figures['area']:,.2f} um2 "
              f"({100 * figures['area'] / figures['core_area']:.2f}% of the core)")
        print(f"spare check: grid cluster centres at most {figures['offset']:.1f} um from their points, "
              f"tolerance {GRID_TOLERANCE_UM:.0f} um")
        print(f"spare check: mix of {sum(mix.values())} cells, "
              + ", ".join(f"{kind} {count}" for kind, count in mix.items())
              + f"; {grid['control_count']} control clusters of {sum(grid['control_mix'].values())} cells")
        print(f"spare check: {figures['measured']:,} cells measured, largest distance {distance:.1f} um "
              f"at {name} (cluster {nearest}), limit {arguments.limit:.0f} um")
        print(f"spare check: {len(figures['used'])} spares in use")
        for spare, nets in figures["used"]:
            print(f"    {spare}: " + ", ".join(f"{pin} on {net}" for pin, net in sorted(nets.items())))
    for failure in failures[:5 * SHOWN]:
        print(f"FAIL: {failure}")
    if len(failures) > 5 * SHOWN:
        print(f"FAIL: ... {len(failures) - 5 * SHOWN} more")
    if failures:
        print(f"spare check: FAIL, {len(failures)} failures")
        return 1
    print("spare check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
