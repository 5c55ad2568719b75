#!/usr/bin/env python3
# ==============================================================================
# power_groups.py  Sign-off power of one revision by group, unit and SRAM port
# ==============================================================================
# The total is rebuilt as sign-off builds it, from instances.tsv plus the
# stated power of each SRAM, and must lie within 0.1 mW of power_mw.

import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_ORIGIN = ROOT / "build" / "cell-origin" / "lists"
DEFAULT_LIMITS = ROOT / "signoff" / "lectoure_dfts.limits.toml"

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOTAL_TOLERANCE_MW = 0.1
# a macro's Liberty internal power against the sum of its pins' recomputed power
PIN_POWER_TOLERANCE = 1e-3

# stage databases of the flow, in flow order (flow/cell_origin.tcl)
STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
          "2_4_floorplan_pdn", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp",
          "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route",
          "5_3_fillcell", "6_final"]

CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|tap)\w*_\d+$")
SPARE_TIE = re.compile(r"^spare_\d+_tie$")
DRIVE = re.compile(r"_\d+$")
# buffer, inverter and delay families with their input and output pins
BUFFER_FAMILIES = [
    (re.compile(r"^(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)$"), "A", "X"),
    (re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$"), "A", "Y"),
]
GATE_FAMILY = re.compile(r"^s?dlclkp$")  # integrated clock gates, CLK to GCLK

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# the lines that apply the activities, after the table
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]

# origin classes of buffers, inverters and delay cells (r14, section 3)
ORIGINS = [
    ("synthesis", "synthesis"),
    ("floorplan", "setup repair before placement"),
    ("gpl", "timing-driven global placement repair"),
    ("design", "design repair (slew, capacitance, fanout)"),
    ("cts_setup", "clock-tree-stage setup repair"),
    ("hold", "hold repair"),
    ("other", "other"),
]
OTHER_ORIGINS = [
    ("port", "port buffers"),
    ("grt_setup", "global-route setup repair"),
    ("antenna", "antenna repair"),
    ("eco", "not in the base's lists (ECO rounds)"),
    ("unknown", "none of the above"),
]


class ReadError(Exception):
    pass


def fail(message):
    raise ReadError(message)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def to_float(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# ------------------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(need_file(path, "report").read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "internal_power_mw", "switching_power_mw",
              "leakage_power_mw", "workload_ns"]
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} missing or not a number")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        fail(f"{path}: no inputs with their SHA-256")
    return report, figures, inputs


def read_clocks(path):
    """The workload's clocks and periods, from the lines 'SIGNOFF clock NAME NS ...'"""
    clocks = {}
    for number, line in enumerate(need_file(path, "workload log").read_text().split("\n"), start=1):
        if line.startswith("SIGNOFF clock"):
            fields = line.split()
            if len(fields) < 4:
                fail(f"{path} line {number}: cannot read '{line}'")
            clocks[fields[2]] = to_float(fields[3], f"{path} line {number}")
    if not clocks:
        fail(f"{path}: no 'SIGNOFF clock' line, so no clock to trace")
    return clocks


def read_instances(path):
    """instances.tsv: {instance: (cell, internal, switching, leakage, total)} in watts"""
    data = need_file(path, "instance power table").read_bytes()
    if not data.endswith(b"\n"):
        fail(f"{path}: the last line is not ended, so the table is cut short")
    lines = data.decode("utf-8", errors="strict").split("\n")[:-1]
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    if header != TSV_COLUMNS:
        missing = [column for column in TSV_COLUMNS if column not in header]
        fail(f"{path}: header is {header}; missing column(s) {missing or '(order differs)'}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if len(fields) != len(TSV_COLUMNS):
            fail(f"{where}: expected {len(TSV_COLUMNS)} tab-separated fields, found {len(fields)}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            fail(f"{where}: empty instance or cell name")
        internal, switching, leakage, total = (to_float(text, f"{where} ({column})")
                                               for text, column in zip(fields[2:], TSV_COLUMNS[2:]))
        parts = internal + switching + leakage
        if abs(parts - total) > 1e-6 * max(abs(total), abs(parts)) + 1e-15:
            fail(f"{where}: total_w {total!r} is not internal + switching + leakage ({parts!r})")
        if name in table:
            fail(f"{where}: instance {name} listed twice")
        table[name] = (cell, internal, switching, leakage, total)
    return table


def read_activity(path):
    """activity.tcl: {pin or port name: (toggles per second, duty)}"""
    lines = need_file(path, "activity file").read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    activity = {}
    tail = 0
    for number, line in enumerate(lines, start=1):
        where = f"{path} line {number}"
        if tail:
            if tail > len(ACTIVITY_TAIL) or line.strip() != ACTIVITY_TAIL[tail - 1]:
                fail(f"{where}: cannot parse '{line[:80]}'")
            tail += 1
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = unescape(match.group(1))
            rate = to_float(match.group(2), where)
            duty = to_float(match.group(3), where)
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{where}: rate {rate} or duty {duty} out of range")
            activity[name] = (rate, duty)
        elif line.strip() == ACTIVITY_TAIL[0]:
            tail = 2
        else:
            fail(f"{where}: cannot parse '{line[:80]}'")
    if tail != len(ACTIVITY_TAIL) + 1:
        fail(f"{path}: the closing foreach block is missing or cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_power_libs(path):
    text = need_file(path, "power script").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no 'set ::so::libs [list ...]' line")
    libs = re.findall(r'"([^"]+)"', match.group(1))
    if not libs:
        fail(f"{path}: empty Liberty list")
    return libs


def read_stated(path):
    try:
        limits = tomllib.loads(need_file(path, "limits file").read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        fail(f"{path}: no [power] macro_mw entries")
    for cell, value in stated.items():
        if not isinstance(value, (int, float)):
            fail(f"{path}: macro_mw.{cell} is not a number")
    return stated


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(path, cells):
    """Adds each cell of a Liberty file to cells: pin directions, clock pins, kind,
    and the scalar internal energies of each pin as (when, rise, fall). Returns
    the energy unit in joules."""
    text = need_file(path, "Liberty file").read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    units = {}
    stack = []
    cell = power = None
    pins = []  # enclosing pin and bus names
    for number, raw in enumerate(text.split("\n"), start=1):
        line = raw.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            group, argument = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "clock_pins": set(), "kind": None, "energy": defaultdict(list),
                        "area": None}
                cells[argument] = cell
            elif cell is not None and group in ("pin", "bus"):
                name = argument.split("[")[0]
                cell["pins"].setdefault(name, None)
                pins.append(name)
            elif cell is not None and group in ("ff", "latch") and len(stack) == 3:
                cell["kind"] = group
            elif cell is not None and group == "internal_power" and pins:
                power = {"when": None, "rise": None, "fall": None, "table": False, "in": None}
                cell["energy"][pins[-1]].append(power)
            elif power is not None and group in ("rise_power", "fall_power"):
                power["in"] = group[:4]
                if argument != "scalar":
                    power["table"] = True
            line = line[opened.end():]
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if len(stack) == 1 and key in ("time_unit", "voltage_unit", "current_unit"):
                units[key] = value
            elif cell is not None and len(stack) == 2 and key == "area":
                cell["area"] = to_float(value, f"{path} line {number}")
            elif cell is not None and pins and stack and stack[-1] in ("pin", "bus"):
                if key == "direction":
                    cell["pins"][pins[-1]] = value
                elif key == "clock" and value == "true":
                    cell["clock_pins"].add(pins[-1])
            elif power is not None and stack and stack[-1] == "internal_power" and key == "when":
                power["when"] = value
        values = re.match(r'^values\s*\(\s*"([^"]*)"\s*\)', line)
        if values and power is not None and power["in"]:
            numbers = values.group(1).split(",")
            if len(numbers) == 1:
                power[power["in"]] = to_float(numbers[0], f"{path} line {number}")
            else:
                power["table"] = True
        for char in line:
            if char == "{":
                stack.append("?")
            elif char == "}":
                if not stack:
                    fail(f"{path} line {number}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus") and pins:
                    pins.pop()
                elif closed == "internal_power":
                    power = None
                elif closed in ("rise_power", "fall_power") and power is not None:
                    power["in"] = None
    if stack:
        fail(f"{path}: unbalanced braces at the end")
    scale = 1.0
    for key, unit in (("time_unit", "s"), ("voltage_unit", "V"), ("current_unit", "A")):
        if key not in units:
            fail(f"{path}: no {key}")
        match = re.match(r"^(\d+(?:\.\d*)?)\s*([munpf]?)" + unit + "$", units[key])
        if not match:
            fail(f"{path}: cannot read {key} '{units[key]}'")
        scale *= float(match.group(1)) * {"": 1, "m": 1e-3, "u": 1e-6, "n": 1e-9,
                                          "p": 1e-12, "f": 1e-15}[match.group(2)]
    return scale


def pin_direction(lib_cells, cell, pin):
    info = lib_cells.get(cell)
    if info is None:
        fail(f"cell {cell} is in no Liberty file that the power check read")
    direction = info["pins"].get(pin)
    if direction is None:
        direction = info["pins"].get(pin.split("[")[0])
    if direction is None:
        fail(f"pin {pin} of {cell} has no direction in its Liberty")
    return direction


# ------------------------------------------------------------------------------
# Layout and cell origin
# ------------------------------------------------------------------------------

def read_def(path):
    """components {instance: master}, ports {port: net}, nets {net: [(instance, pin)]}"""
    need_file(path, "DEF")
    components, ports, nets = {}, {}, {}
    section = None
    declared = {}
    current = None
    collecting = False
    header = re.compile(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+(\d+)\s*;")
    with open(path, "r", encoding="latin-1") as handle:
        for number, line in enumerate(handle, start=1):
            if section is None:
                match = header.match(line)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            stripped = line.strip()
            if stripped.startswith("END "):
                if stripped != f"END {section}":
                    fail(f"{path} line {number}: '{stripped}' inside {section}")
                section = None
                collecting = False
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    if len(fields) < 3:
                        fail(f"{path} line {number}: cannot read the component")
                    components[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    match = re.match(r"^- (\S+) \+ NET (\S+)", stripped)
                    if not match:
                        fail(f"{path} line {number}: cannot read the pin")
                    ports[unescape(match.group(1))] = unescape(match.group(2))
            elif section == "NETS":
                if stripped.startswith("- "):
                    fields = stripped.split(None, 2)
                    if len(fields) < 2:
                        fail(f"{path} line {number}: cannot read the net")
                    current = unescape(fields[1])
                    if current in nets:
                        fail(f"{path} line {number}: net {current} twice")
                    nets[current] = []
                    rest = fields[2] if len(fields) > 2 else ""
                    collecting = True
                elif collecting and stripped.startswith("("):
                    rest = stripped
                else:
                    collecting = False
                    continue
                cut = len(rest)
                for mark in (" + ", ";"):
                    index = rest.find(mark)
                    if index >= 0:
                        cut = min(cut, index)
                        collecting = False
                if rest.startswith("+"):
                    cut = 0
                    collecting = False
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest[:cut]):
                    nets[current].append((unescape(inst), unescape(pin)))
    for section, items in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if declared[section] != len(items):
            fail(f"{path}: {section} declares {declared[section]} items, {len(items)} read")
    return components, ports, nets


def read_origin(folder):
    """{instance: first stage} over the stage lists, and the final list's masters"""
    folder = Path(folder)
    first, final = {}, {}
    for stage in STAGES:
        path = need_file(folder / f"{stage}.tsv", "cell-origin list")
        with open(path) as handle:
            count = 0
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not all(fields) or not line.endswith("\n"):
                    fail(f"{path} line {number}: expected instance, master and type")
                count += 1
                first.setdefault(fields[0], stage)
                if stage == "6_final":
                    final[fields[0]] = fields[1]
            if not count:
                fail(f"{path}: empty")
    return first, final


def buffer_origin(name, stage):
    if stage is None:
        return "eco"
    if stage == "1_synth":
        return "synthesis"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("load_slew", "max_cap", "wire")):
        return "design"
    if stage.startswith("2_"):
        return "floorplan"
    if name.startswith(("input", "output")):
        return "port"
    if name.startswith(("antbuf", "antload", "ANTENNA")) or stage in ("5_2_route", "5_3_fillcell", "6_final"):
        return "antenna"
    if name.startswith(("rebuffer", "remap", "split", "gate_clone")):
        return {"3_3_place_gp": "gpl", "4_1_cts": "cts_setup", "5_1_grt": "grt_setup"}.get(stage, "unknown")
    return "unknown"


def is_spare(name):
    return name.startswith("spare_")


def family(master):
    return DRIVE.sub("", master[len(CELL_PREFIX):]) if master.startswith(CELL_PREFIX) else None


def buffer_pins(master):
    cell_family = family(master)
    if cell_family is None:
        return None
    for pattern, input_pin, output_pin in BUFFER_FAMILIES:
        if pattern.match(cell_family):
            return input_pin, output_pin
    return None


def is_gate(master):
    cell_family = family(master)
    return cell_family is not None and bool(GATE_FAMILY.match(cell_family))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.2f}"


def table(headers, rows, left=1):
    widths = [len(h) for h in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(str(cell)))
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(c).ljust(w) if i < left else str(c).rjust(w)
                         for i, (c, w) in enumerate(zip(cells, widths))).rstrip()
    out = [rule, line(headers), rule]
    out += [line(row) for row in rows]
    out.append(rule)
    return "\n".join(out)


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

def when_probability(expression, inst, activity, where):
    if expression is None:
        return 1.0
    probability = 1.0
    for literal in expression.replace(" ", "").split("&"):
        match = re.match(r"^(!?)(\w+)$", literal)
        if not match:
            fail(f"{where}: cannot evaluate the condition '{expression}'")
        key = f"{inst}.{match.group(2)}"
        if key not in activity:
            fail(f"{where}: no activity for {key}, named by '{expression}'")
        duty = activity[key][1]
        probability *= (1 - duty) if match.group(1) else duty
    return probability


def analyse(args):
    run = Path(args.run)
    report, figures, inputs = read_report(run / "report.json")
    clocks = read_clocks(run / "activity" / "run.log")
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    libs = read_power_libs(run / "power" / "power.tcl")
    stated = read_stated(args.limits)

    # The cell Liberty is the one that the power check read; the macro views
    # are the run's own copies in its power folder.
    lib_cells = {}
    macro_libs = sorted((run / "power").glob("macro*.lib"))
    if not macro_libs:
        fail(f"{run / 'power'}: no macro*.lib")
    cell_libs = [lib for lib in libs if Path(lib).name not in {p.name for p in macro_libs}]
    if not cell_libs:
        fail(f"{run / 'power' / 'power.tcl'}: no cell Liberty besides the macro views")
    for lib in cell_libs:
        read_liberty(lib, lib_cells)
    energy_unit = {}
    for lib in macro_libs:
        before = set(lib_cells)
        scale = read_liberty(lib, lib_cells)
        for cell in set(lib_cells) - before:
            energy_unit[cell] = scale

    digest = hashlib.sha256(need_file(args.def_file, "DEF").read_bytes()).hexdigest()
    matches = [name for name, value in inputs.items() if value == digest and name.endswith(".def")]
    if not matches:
        fail(f"{args.def_file}: SHA-256 {digest[:12]}... is none of the DEFs that {run} read")
    components, ports, nets = read_def(args.def_file)
    first_stage, final_masters = read_origin(args.origin)

    # instances.tsv and the DEF must hold the same instances of the same masters
    missing = [name for name in components if name not in instances]
    extra = [name for name in instances if name not in components]
    if missing or extra:
        fail(f"instances.tsv and the DEF differ: {len(missing)} instance(s) only in the DEF "
             f"(e.g. {missing[:3]}), {len(extra)} only in instances.tsv (e.g. {extra[:3]})")
    differ = [name for name, master in components.items() if instances[name][0] != master]
    if differ:
        fail(f"instances.tsv and the DEF differ in the master of {len(differ)} instance(s), e.g. {differ[:3]}")

    # ------------------------------------------------------------------ total
    macros = {name: row for name, row in instances.items() if row[0] in energy_unit}
    for name, row in macros.items():
        if row[0] not in stated:
            fail(f"macro {name} ({row[0]}) has no stated power in {args.limits}")
    liberty_sum = sum(row[4] for row in instances.values())
    stated_sum = sum(stated[row[0]] * 1e-3 for row in macros.values())
    total = liberty_sum + stated_sum
    difference = total * 1e3 - figures["power_mw"]
    if abs(difference) > TOTAL_TOLERANCE_MW:
        fail(f"rebuilt total {total * 1e3:.3f} mW differs from report.json power_mw "
             f"{figures['power_mw']:.3f} mW by {difference:+.3f} mW (tolerance {TOTAL_TOLERANCE_MW})")
    macro_total = sum(row[4] for row in macros.values()) + stated_sum
    if abs(macro_total * 1e3 - figures["macro_power_mw"]) > TOTAL_TOLERANCE_MW:
        fail(f"rebuilt macro power {macro_total * 1e3:.3f} mW differs from macro_power_mw "
             f"{figures['macro_power_mw']:.3f} mW")

    # ------------------------------------------------------------------ connectivity
    drivers = defaultdict(list)   # net: [(instance, pin)]
    loads = defaultdict(list)
    out_nets = defaultdict(list)  # instance: [(pin, net)] outputs
    in_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in components:
                fail(f"net {net} names instance {inst}, which is not a component")
            direction = pin_direction(lib_cells, components[inst], pin)
            if direction == "output":
                drivers[net].append((inst, pin))
                out_nets[inst].append((pin, net))
            else:
                loads[net].append((inst, pin))
                in_nets[inst].append((pin, net))

    # ------------------------------------------------------------------ clock tree
    tree = {}        # instance: (clock, level, kind)
    sinks = {}       # instance: (clock, gated, depth)
    clock_logic = set()
    for clock in sorted(clocks):
        if clock not in ports:
            fail(f"clock {clock} of the workload is no port of the DEF")
        frontier = [(ports[clock], 0, False)]
        while frontier:
            net, level, gated = frontier.pop()
            for inst, pin in loads[net]:
                master = components[inst]
                pins = buffer_pins(master)
                if pins and pin == pins[0]:
                    if inst not in tree:
                        tree[inst] = (clock, level + 1, "buffer")
                        for out_pin, out_net in out_nets[inst]:
                            frontier.append((out_net, level + 1, gated))
                elif is_gate(master) and pin == "CLK":
                    if inst not in tree:
                        tree[inst] = (clock, level + 1, "gate")
                        for out_pin, out_net in out_nets[inst]:
                            frontier.append((out_net, level + 1, True))
                elif pin in lib_cells[master]["clock_pins"]:
                    if inst in sinks and sinks[inst][0] != clock:
                        fail(f"{inst} is clocked by both {sinks[inst][0]} and {clock}")
                    sinks[inst] = (clock, gated, level)
                elif family(master) != "diode":
                    clock_logic.add(inst)

    def unit_of_name(name):
        return name.split(".", 1)[0] if "." in name else None

    # ------------------------------------------------------------------ units
    unit = {}
    for name, (cell, *_rest) in instances.items():
        if PHYSICAL.search(cell) or name in tree or is_spare(name):
            continue
        unit[name] = unit_of_name(name)
    fanout = {}
    fanin = {}
    for name in unit:
        fanout[name] = {inst for _pin, net in out_nets[name] for inst, _p in loads[net]
                        if inst in unit}
        fanin[name] = {inst for _pin, net in in_nets[name] for inst, _p in drivers[net]
                       if inst in unit}
    rule = {name: "name" for name, value in unit.items() if value}
    def propagate(neighbours, how):
        changed = True
        rounds = 0
        while changed:
            changed = False
            rounds += 1
            proposals = {}
            for name, value in unit.items():
                if value:
                    continue
                found = {unit[other] for other in neighbours[name] if unit[other]}
                if len(found) == 1:
                    proposals[name] = found.pop()
            for name, value in proposals.items():
                unit[name] = value
                rule[name] = how
                changed = True
            if how == "driver":
                break
        return rounds
    while True:
        before = sum(1 for value in unit.values() if value)
        propagate(fanout, "load")
        propagate(fanin, "driver")
        if sum(1 for value in unit.values() if value) == before:
            break
    shared = {}
    for name, value in unit.items():
        if value:
            continue
        found = Counter(unit[other] for other in fanout[name] if unit[other])
        if not found:
            found = Counter(unit[other] for other in fanin[name] if unit[other])
        if found:
            shared[name] = found
    # the clock tree: a cell whose sinks all lie in one unit belongs to it
    tree_units = {}
    children = defaultdict(set)
    for inst in tree:
        for _pin, net in out_nets[inst]:
            for load, _p in loads[net]:
                children[inst].add(load)
    def below(inst):
        if inst in tree_units:
            return tree_units[inst]
        found = set()
        for child in children[inst]:
            if child in tree:
                found |= below(child)
            elif child in sinks or child in clock_logic:
                found.add(unit.get(child) or unit_of_name(child) or "(flat)")
        tree_units[inst] = found
        return found
    sys.setrecursionlimit(10000)
    for inst in tree:
        below(inst)

    # ------------------------------------------------------------------ groups
    def power(name):
        return instances[name][4]

    groups = defaultdict(float)
    counts = Counter()
    buffer_class = {}
    spare_area = defaultdict(float)
    sram_clock = {}       # (macro, clock pin): watts
    sram_rest = {}
    for name, (cell, internal, switching, leakage, total_w) in instances.items():
        if name in macros:
            pins = lib_cells[cell]["energy"]
            computed = 0.0
            for pin, entries in pins.items():
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity for macro pin {key}")
                rate = activity[key][0]
                for entry in entries:
                    if entry["table"] or entry["rise"] is None or entry["fall"] is None:
                        fail(f"{cell} pin {pin}: internal power is not a scalar rise and fall energy")
                    probability = when_probability(entry["when"], name, activity, f"{cell} pin {pin}")
                    watts = rate * probability * (entry["rise"] + entry["fall"]) / 2 * energy_unit[cell]
                    computed += watts
                    if pin in lib_cells[cell]["clock_pins"]:
                        sram_clock[(name, pin)] = sram_clock.get((name, pin), 0.0) + watts
            if abs(computed - internal) > PIN_POWER_TOLERANCE * max(internal, 1e-12):
                fail(f"{name}: pin energies give {computed * 1e3:.4f} mW of internal power, "
                     f"instances.tsv {internal * 1e3:.4f} mW")
            clock_part = sum(w for (inst, _p), w in sram_clock.items() if inst == name)
            groups["sram_clock"] += clock_part
            groups["sram_rest"] += total_w - clock_part
            sram_rest[name] = total_w - clock_part
            counts["sram"] += 1
            continue
        if PHYSICAL.search(cell):
            groups["physical"] += total_w
            counts["physical"] += 1
            continue
        if is_spare(name):
            used = any(not SPARE_TIE.match(net) for _pin, net in in_nets[name] + out_nets[name])
            key = "spare_used" if used else "spare_unused"
            if lib_cells[cell]["area"] is None:
                fail(f"spare {name}: cell {cell} has no area in its Liberty")
            groups[key] += total_w
            counts[key] += 1
            spare_area[key] += lib_cells[cell]["area"]
            continue
        if name in tree:
            key = "tree_gate" if tree[name][2] == "gate" else "tree_buffer"
        elif name in sinks and lib_cells[cell]["kind"] in ("ff", "latch"):
            key = "seq_gated" if sinks[name][1] else "seq_free"
        elif lib_cells[cell]["kind"] in ("ff", "latch"):
            key = "seq_unclocked"
        elif buffer_pins(cell):
            origin = buffer_origin(name, first_stage.get(name) if name in final_masters else None)
            buffer_class[name] = origin
            key = "buf_" + origin
        else:
            key = "logic"
        groups[key] += total_w
        counts[key] += 1
    groups["sram_stated"] = stated_sum
    counts["sram_stated"] = len(macros)
    summed = sum(groups.values())
    if abs(summed - total) > 1e-9:
        fail(f"the groups add up to {summed * 1e3:.4f} mW, not {total * 1e3:.4f} mW")
    return locals()


def render(data, name):
    g, c = data["groups"], data["counts"]
    total = data["total"]
    figures = data["figures"]
    out = []

    def pct(watts):
        return f"{100 * watts / total:.1f}"

    out.append(f"power_groups: {name}")
    out.append(f"  run     {data['run']}")
    out.append(f"  layout  {data['args'].def_file} (SHA-256 {data['digest'][:16]}..., "
               f"input {data['matches'][0]} of the run)")
    out.append(f"  origin  {data['args'].origin}")
    out.append(f"  clocks  " + ", ".join(f"{k} {v:g} ns" for k, v in sorted(data['clocks'].items()))
               + f"; workload {figures['workload_ns']:g} ns")
    out.append("")
    out.append("TOTAL")
    out.append(table(["Figure", "mW"], [
        ["Liberty power of the instances (instances.tsv)", mw(data["liberty_sum"])],
        [f"Stated SRAM power ({len(data['macros'])} macros)", mw(data["stated_sum"])],
        ["Total, rebuilt", f"{total * 1e3:.3f}"],
        ["power_mw of report.json", f"{figures['power_mw']:.3f}"],
        ["Difference", f"{data['difference']:+.4f}"],
        ["macro_power_mw, rebuilt / report.json",
         f"{data['macro_total'] * 1e3:.3f} / {figures['macro_power_mw']:.3f}"],
    ]))
    out.append("")

    rows = []
    def row(label, key_or_watts, count=None):
        watts = g[key_or_watts] if isinstance(key_or_watts, str) else key_or_watts
        number = c[key_or_watts] if isinstance(key_or_watts, str) and count is None else count
        rows.append([label, "" if number is None else f"{number:,}", mw(watts), pct(watts)])
    row("SRAM clock pins (Liberty internal power)", "sram_clock", c["sram"])
    row("SRAM, rest of own Liberty power", "sram_rest", c["sram"])
    row("SRAM, stated power", "sram_stated")
    tree_w = g["tree_buffer"] + g["tree_gate"]
    row("Clock tree cells and clock gates", tree_w, c["tree_buffer"] + c["tree_gate"])
    row("  clock tree buffers, inverters, delay", "tree_buffer")
    row("  clock gates", "tree_gate")
    seq = g["seq_gated"] + g["seq_free"] + g["seq_unclocked"]
    row("Flops and lockup latches", seq, c["seq_gated"] + c["seq_free"] + c["seq_unclocked"])
    row("  behind a clock gate", "seq_gated")
    row("  on an ungated clock", "seq_free")
    if c["seq_unclocked"]:
        row("  clock not traced to a port", "seq_unclocked")
    buffers = sum(g["buf_" + key] for key, _ in ORIGINS[:-1]) + sum(g["buf_" + key] for key, _ in OTHER_ORIGINS)
    buffer_count = sum(c["buf_" + key] for key, _ in ORIGINS[:-1]) + sum(c["buf_" + key] for key, _ in OTHER_ORIGINS)
    row("Buffers, inverters, delay cells (data)", buffers, buffer_count)
    for key, label in ORIGINS[:-1]:
        row("  " + label, "buf_" + key)
    other_w = sum(g["buf_" + key] for key, _ in OTHER_ORIGINS)
    row("  other", other_w, sum(c["buf_" + key] for key, _ in OTHER_ORIGINS))
    for key, label in OTHER_ORIGINS:
        if c["buf_" + key]:
            row("    " + label, "buf_" + key)
    row("Other logic", "logic")
    row("Spare cells", g["spare_unused"] + g["spare_used"], c["spare_unused"] + c["spare_used"])
    row("  unused, inputs tied low", "spare_unused")
    if c["spare_used"]:
        row("  in use", "spare_used")
    row("Taps and fill", "physical")
    rows.append(["Total", "", f"{total * 1e3:.2f}", "100.0"])
    out.append("GROUPS")
    out.append(table(["Group", "Cells", "mW", "%"], rows))
    out.append(f"  sign-off's own split (report.json): clock {figures['clock_power_mw']:.2f}, "
               f"sequential {figures['sequential_power_mw']:.2f}, combinational "
               f"{figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f} mW")
    spare_cells = c["spare_unused"] + c["spare_used"]
    if spare_cells:
        out.append(f"  spare cells: {spare_cells:,} ({c['spare_used']:,} in use), "
                   f"{sum(data['spare_area'].values()):,.2f} um2 by their Liberty area")
    else:
        out.append("  spare cells: none in this layout")
    if data["clock_logic"]:
        out.append(f"  clock nets also load {len(data['clock_logic'])} other cell(s), counted as logic: "
                   + ", ".join(sorted(data["clock_logic"])[:6]))
    out.append("")

    # ------------------------------------------------------------------ units
    instances, unit, tree, sinks = data["instances"], data["unit"], data["tree"], data["sinks"]
    per = defaultdict(lambda: defaultdict(float))
    cells_per = Counter()
    for inst, value in unit.items():
        key = value or ("(shared by several units)" if inst in data["shared"] else "(unattributed)")
        cells_per[key] += 1
        if inst in data["macros"]:
            per[key]["sram"] += instances[inst][4]
            per[key]["stated"] += data["stated"][instances[inst][0]] * 1e-3
        elif inst in sinks and data["lib_cells"][instances[inst][0]]["kind"] in ("ff", "latch"):
            per[key]["flops"] += instances[inst][4]
        else:
            per[key]["logic"] += instances[inst][4]
    for inst in instances:
        if is_spare(inst):
            cells_per["(spare cells)"] += 1
            per["(spare cells)"]["logic"] += instances[inst][4]
    for inst in tree:
        found = data["tree_units"][inst]
        name_unit = data["unit_of_name"](inst)
        key = name_unit or (next(iter(found)) if len(found) == 1 else "(clock tree, shared)")
        cells_per[key] += 1
        per[key]["tree"] += instances[inst][4]
    by_rule = Counter(data["rule"].values())
    rows = []
    order = sorted((k for k in per if not k.startswith("(")),
                   key=lambda k: -sum(per[k].values()))
    order += [k for k in ("(clock tree, shared)", "(shared by several units)", "(unattributed)",
                          "(spare cells)") if k in per]
    for key in order:
        v = per[key]
        whole = sum(v.values())
        rows.append([key, f"{cells_per[key]:,}", mw(v["flops"]), mw(v["logic"]), mw(v["tree"]),
                     mw(v["sram"]), mw(v["stated"]), mw(whole), pct(whole)])
    everything = sum(sum(v.values()) for v in per.values())
    physical = data["groups"]["physical"]
    rows.append(["Total (taps and fill aside)", "", "", "", "", "", "", mw(everything), pct(everything)])
    out.append("UNITS")
    out.append(table(["Unit", "Cells", "Flops", "Logic", "Clock tree", "SRAM Lib.", "SRAM stated",
                      "mW", "%"], rows))
    out.append(f"  cells by rule: {by_rule['name']:,} by name, {by_rule['load']:,} by the cells they drive, "
               f"{by_rule['driver']:,} by their drivers; {len(data['shared']):,} shared, "
               f"{cells_per['(unattributed)']:,} unattributed; taps and fill {mw(physical)} mW aside")
    shared_w = defaultdict(float)
    for inst, found in data["shared"].items():
        size = sum(found.values())
        for key, n in found.items():
            shared_w[key] += instances[inst][4] * n / size
    top = sorted(shared_w.items(), key=lambda kv: -kv[1])[:8]
    out.append("  shared cells split by their loads' count (estimate): "
               + ", ".join(f"{k} {mw(w)}" for k, w in top))
    out.append("")

    # ------------------------------------------------------------------ flops
    activity = data["activity"]
    lib_cells = data["lib_cells"]
    rows = []
    flop_units = defaultdict(lambda: {"gated": 0, "free": 0, "gated_w": 0.0, "free_w": 0.0, "quiet": 0,
                                      "quiet_w": 0.0, "changes": 0.0})
    for inst, (clock, gated, depth) in sinks.items():
        cell = instances[inst][0]
        if lib_cells[cell]["kind"] not in ("ff", "latch"):
            continue
        key = unit.get(inst) or "(flat)"
        entry = flop_units[key]
        kind = "gated" if gated else "free"
        entry[kind] += 1
        entry[kind + "_w"] += instances[inst][4]
        clock_pins = [p for p in lib_cells[cell]["clock_pins"]]
        outputs = [p for p, d in lib_cells[cell]["pins"].items() if d == "output"]
        clock_rate = max(activity.get(f"{inst}.{p}", (None,))[0] or 0 for p in clock_pins) if clock_pins else 0
        out_rate = 0.0
        for p in outputs:
            if f"{inst}.{p}" in activity:
                out_rate = max(out_rate, activity[f"{inst}.{p}"][0])
        if not gated:
            if clock_rate <= 0:
                fail(f"{inst}: no clock activity on {clock_pins}")
            # changes of Q per rising clock edge
            entry["changes"] += out_rate / (clock_rate / 2)
            if out_rate < 0.05 * clock_rate / 2:
                entry["quiet"] += 1
                entry["quiet_w"] += instances[inst][4]
    for key in sorted(flop_units, key=lambda k: -(flop_units[k]["free_w"])):
        e = flop_units[key]
        mean = f"{100 * e['changes'] / e['free']:.1f}" if e["free"] else "--"
        rows.append([key, f"{e['free']:,}", mw(e["free_w"]), mean, f"{e['quiet']:,}", mw(e["quiet_w"]),
                     f"{e['gated']:,}", mw(e["gated_w"])])
    out.append("FLOPS BY UNIT (ungated: mean Q changes per 100 rising clock edges, and the quiet ones,")
    out.append("under 5 per 100; gated: behind a clock gate)")
    out.append(table(["Unit", "Ungated", "mW", "Q per 100", "Quiet", "mW", "Gated", "mW"], rows))
    out.append("")

    # ------------------------------------------------------------------ clock tree
    rows = []
    for clock in sorted(data["clocks"]):
        levels = defaultdict(lambda: [0, 0.0])
        for inst, (tree_clock, level, kind) in tree.items():
            if tree_clock == clock:
                levels[level][0] += 1
                levels[level][1] += instances[inst][4]
        depths = [depth for inst, (c_, g_, depth) in sinks.items() if c_ == clock]
        if not depths:
            fail(f"clock {clock} reaches no register or macro")
        for level in sorted(levels):
            rows.append([clock, str(level), f"{levels[level][0]:,}", mw(levels[level][1])])
        rows.append([clock, "sinks", f"{len(depths):,}",
                     f"depth {min(depths)} to {max(depths)}, mean {sum(depths) / len(depths):.1f}"])
    out.append("CLOCK TREE BY LEVEL (cells from the port, gates counted as a level)")
    out.append(table(["Clock", "Level", "Cells", "mW"], rows, left=2))
    out.append("")

    # ------------------------------------------------------------------ SRAM ports
    rows = []
    sums = [0.0, 0.0]
    for (inst, pin), watts in sorted(data["sram_clock"].items()):
        port = pin[-1]
        key = f"{inst}.csb{port}"
        if key not in activity:
            fail(f"no activity for {key}, the select of port {pin}")
        duty = activity[key][1]
        rate = activity[f"{inst}.{pin}"][0]
        rows.append([inst, f"{pin} / csb{port}", f"{rate / 2e6:.1f}", f"{100 * (1 - duty):.1f}",
                     f"{watts * 1e3:.3f}", f"{watts * duty * 1e3:.3f}"])
        sums[0] += watts
        sums[1] += watts * duty
    rows.append(["Total", "", "", "", f"{sums[0] * 1e3:.3f}", f"{sums[1] * 1e3:.3f}"])
    out.append("SRAM PORTS (selected = 1 - duty of csb; clock power spent while deselected)")
    out.append(table(["Macro", "Port", "Clock MHz", "Selected %", "Clock mW", "Deselected mW"], rows, left=2))
    out.append("  stated power per macro: " + ", ".join(
        f"{cell} {value:g} mW" for cell, value in sorted(data["stated"].items())))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one revision by group, unit and SRAM port")
    parser.add_argument("--run", required=True, help="sign-off output folder of the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run read")
    parser.add_argument("--origin", default=str(DEFAULT_ORIGIN), help="cell-origin lists of r14")
    parser.add_argument("--limits", default=str(DEFAULT_LIMITS), help="limits file with power.macro_mw")
    parser.add_argument("--name", default="", help="revision name for the banner")
    args = parser.parse_args()
    try:
        data = analyse(args)
        text = render(data, args.name or args.run)
    except ReadError as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
