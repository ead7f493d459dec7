#!/usr/bin/env python3
# =============================================================================
# added_cells.py
# Cells added in layout, by kind, driver and region
# =============================================================================

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import NON_CELLS, PASS_THROUGH, Failure, read_lef, read_text, utilization
from layout_metrics import GRADES, grade_key, key_grade, pending_rows

# Targets of each grade. The released grade keeps release 1.2's. The 1.2 GHz
# grade has power budgets of its own, and its placed cells are reported
# beside the released grade's, without a bar (None).
TARGETS = {
    "1060": {"top_cells": 29000, "top_utilization": 0.70, "top_logic_mw": 13.0, "total_mw": 144.7,
             "part_cells": 16475},
    "1200": {"top_cells": None, "top_utilization": 0.70, "top_logic_mw": 15.0, "total_mw": 170.0,
             "part_cells": None},
}

PARTITION = "fogbank_part"
POWER_FIGURES = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                 ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
                 ("total", "power_mw")]
PHYSICAL = [("tap", r"^TAPCELL"), ("fill", r"^FILLER"), ("decap", r"^DECAP")]

# Repair kind by instance-name prefix, first match wins
PREFIXES = [
    (r"load_slew\d+$", "load_slew", "load_slew"),
    (r"hold\d+$", "hold", "hold"),
    (r"rebuffer\d+$", "rebuffer", "rebuffer"),
    (r"max_length\d+$", "max_length", "max_length"),
    (r"wire\d+$", "wire", "wire"),
    (r"split\d+$", "split", "split"),
    (r"clone\d+$", "clone", "clone"),
    (r"remap\d+$", "remap", "remap"),
    (r"input\d+$", "input", "port buffer"),
    (r"output\d+$", "output", "port buffer"),
    (r"clkbuf_leaf_\w+$", "clkbuf_leaf_", "clock tree"),
    (r"clkbuf_\w+$", "clkbuf_", "clock tree"),
    (r"clkload\d+$", "clkload", "clock tree"),
    (r"cts\w*$", "cts", "clock tree"),
    (r"delaybuf_?\d+$", "delaybuf", "clock tree"),
    (r"ANTENNA\w*$", "ANTENNA", "antenna"),
    (r"scan_out_\d+_buffer$", "scan_out_N_buffer", "scan stitch"),
    (r"\w+_(trunk|branch\d+|leaf\d+)$", "NET_REGION_trunk, branch, leaf", "control tree"),
]
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO", "WEIGHT", "REGION",
                  "EEQMASTER", "PROPERTY", "MASKSHIFT", "GENERATE"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "NONDEFAULTRULE", "FIXEDBUMP",
            "FREQUENCY", "PROPERTY", "XTALK", "VPIN", "SUBNET"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)$")
CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE = re.compile(r"\w+(?:\s+(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)"
                   r"|RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|VIRTUAL\s*\(\s*-?\d+\s+-?\d+\s*\)"
                   r"|MASK\s+\d+|STYLE\s+\d+|TAPERRULE\s+\S+|TAPER|[A-Za-z_]\w*))*\s*")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_netlist(path, level):
    """Masters and pin connections of the level's instances, by name"""
    text = read_text(path, "synthesized netlist")
    if not text.strip():
        raise Failure(f"synthesized netlist {path} is empty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(rf"^\s*module\s+{level}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not found:
        raise Failure(f"synthesized netlist {path} is truncated or holds no module {level}")
    instances = {}
    connections = {}
    statements = found.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply0|supply1|assign)\b", statement):
            continue
        instance = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise Failure(f"synthesized netlist {path} has a statement that cannot be parsed: {statement[:80]!r}")
        name = instance.group(2).lstrip("\\")
        instances[name] = instance.group(1)
        connections[name] = [(pin, net.strip().lstrip("\\"))
                             for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))]
    if not instances:
        raise Failure(f"synthesized netlist {path} holds no instances")
    return instances, connections


def section_lines(lines, name, path):
    """Line numbers and lines of one DEF section, with its declared count"""
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise Failure(f"{path} has no {name} section")
    declared = re.match(rf"{name}\s+(\d+)\s*;\s*$", lines[start])
    if not declared:
        raise Failure(f"{path} line {start + 1}: {name} header cannot be parsed")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("END " + name)), None)
    if end is None:
        raise Failure(f"{path} has no END {name}, so it is truncated")
    return int(declared.group(1)), [(index + 1, lines[index]) for index in range(start + 1, end)]


def parse_components(lines, path):
    components = {}
    entry, first = "", 0
    for line_number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("-"):
            if entry:
                raise Failure(f"{path} line {first}: COMPONENTS entry without its ';'")
            entry, first = stripped, line_number
        elif stripped.startswith("+") and entry:
            entry += " " + stripped
        else:
            raise Failure(f"{path} line {line_number}: COMPONENTS line cannot be parsed: {stripped[:80]!r}")
        if not entry.endswith(";"):
            continue
        found = re.fullmatch(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]+)*)\s*;", entry)
        if not found:
            raise Failure(f"{path} line {first}: COMPONENTS entry cannot be parsed: {entry[:80]!r}")
        name, master, rest = found.groups()
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for attribute in re.split(r"\s+\+\s+", rest.strip(" +")) if rest.strip() else []:
            key = attribute.split()[0]
            if key not in COMPONENT_KEYS:
                raise Failure(f"{path} line {first}: COMPONENTS entry has an unknown attribute {key}")
            if key in ("PLACED", "FIXED", "COVER"):
                place = PLACEMENT.fullmatch(attribute.strip())
                if not place:
                    raise Failure(f"{path} line {first}: placement cannot be parsed: {attribute!r}")
                component.update(status=key, x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
        components[name.replace("\\", "")] = component
        entry = ""
    if entry:
        raise Failure(f"{path} line {first}: COMPONENTS entry without its ';'")
    return components


def parse_nets(lines, path):
    nets = {}
    name, state = None, "between"
    for line_number, line in lines:
        text = line.strip()
        if not text:
            continue
        ends = text.endswith(";")
        text = text[:-1].rstrip() if ends else text
        if text.startswith("- "):
            if state != "between":
                raise Failure(f"{path} line {line_number}: net starts before the last one ended")
            parts = text[2:].split(None, 1)
            name, text, state = parts[0].replace("\\", ""), parts[1] if len(parts) > 1 else "", "connections"
            if name in nets:
                raise Failure(f"{path} line {line_number}: net {name} appears twice")
            nets[name] = []
        elif state == "between":
            raise Failure(f"{path} line {line_number}: NETS line outside a net: {text[:80]!r}")

        # Connections, then fields and routes
        if text.startswith("NEW "):
            if state == "between" or not ROUTE.fullmatch(text[4:]):
                raise Failure(f"{path} line {line_number}: NETS route cannot be parsed: {text[:80]!r}")
            state = "fields"
        else:
            split = re.search(r"(?:^|\s)\+\s", text)
            head, tail = (text[:split.start()], text[split.start():]) if split else (text, "")
            if head.strip():
                if state != "connections" or not CONNECTIONS.fullmatch(head):
                    raise Failure(f"{path} line {line_number}: NETS line cannot be parsed: {text[:80]!r}")
                nets[name] += [(inst.replace("\\", ""), pin.replace("\\", ""))
                               for inst, pin in CONNECTION.findall(head)]
            for field in re.split(r"(?:^|\s)\+\s+", tail)[1:]:
                key = field.split()[0] if field.split() else ""
                if key in ROUTE_KEYS:
                    if key != "NOSHIELD" and not ROUTE.fullmatch(field[len(key):].strip()):
                        raise Failure(f"{path} line {line_number}: NETS route cannot be parsed: {text[:80]!r}")
                elif key not in NET_KEYS:
                    raise Failure(f"{path} line {line_number}: NETS field {key or '+'} cannot be parsed: "
                                  f"{text[:80]!r}")
                state = "fields"
        if ends:
            state = "between"
    if state != "between":
        raise Failure(f"{path}: net {name} has no closing ';'")
    return nets


def read_layout(path):
    text = read_text(path, "DEF")
    if not text.strip():
        raise Failure(f"DEF {path} is empty")
    if not re.search(r"^END DESIGN\b", text, re.M):
        raise Failure(f"DEF {path} has no END DESIGN, so it is truncated")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Failure(f"DEF {path} has no UNITS")
    lines = text.splitlines()

    count, component_lines = section_lines(lines, "COMPONENTS", path)
    components = parse_components(component_lines, path)
    if len(components) != count:
        raise Failure(f"DEF {path} declares {count} components and holds {len(components)}")

    count, net_lines = section_lines(lines, "NETS", path)
    nets = parse_nets(net_lines, path)
    if len(nets) != count:
        raise Failure(f"DEF {path} declares {count} nets and holds {len(nets)}")

    ports = {}
    _, pin_lines = section_lines(lines, "PINS", path)
    for entry in " ".join(line for _, line in pin_lines).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if found:
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            ports[found.group(1).replace("\\", "")] = direction.group(1) if direction else None

    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" and pin not in ports:
                raise Failure(f"DEF {path}: net {net} reaches port {pin}, which PINS does not hold")
            if inst != "PIN" and inst not in components:
                raise Failure(f"DEF {path}: net {net} reaches {inst}, which COMPONENTS does not hold")
    return {"units": int(units.group(1)), "components": components, "nets": nets, "ports": ports}


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path, "LEF")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", macro.group(2), re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            directions[macro.group(1)] = pins
    return directions


def read_power(path):
    text = read_text(path, "sign-off report")
    try:
        figures = json.loads(text)["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"sign-off report {path} holds no figures")
    power = {}
    for label, key in POWER_FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Failure(f"sign-off report {path} has no figure {key}")
        power[label] = float(value)
    power["logic"] = power["clock"] + power["sequential"] + power["combinational"]
    counts = {}
    for key in ("placed_cells", "synth_cells"):
        if not isinstance(figures.get(key), int):
            raise Failure(f"sign-off report {path} has no figure {key}")
        counts[key] = figures[key]
    return power, counts


# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

def function(master):
    return THRESHOLD.sub("", master)


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_group(name):
    """Register name without its bit and with its array indices folded"""
    return fold(re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name)))


def repair_kind(name, master, synthesized):
    for pattern, prefix, kind in PREFIXES:
        if re.match(pattern, name):
            return prefix, kind
    copy = re.match(r"(.+)_\d+$", name)
    if copy and copy.group(1) in synthesized:
        return "<synthesized name>_N", "tie" if TIE.match(master) else "copy"
    return re.sub(r"\d+", "N", name), "other"


# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

def regions_of(level, plan, units):
    """Named boxes in database units, west to east"""
    def box(values):
        return tuple(round(v * units) for v in values)

    if level == PARTITION:
        return [("partition", box(plan["regions"]["partition"]))]
    top = box(plan["regions"]["top"])
    core = box(plan["core"])
    parts = sorted((box(value), name) for name, value in plan["regions"].items() if name != "top")
    regions = [("top region", top)]
    west = top[2]
    for index, (part, name) in enumerate(parts):
        regions.append((f"channel {index}", (west, core[1], part[0], core[3])))
        regions.append((f"strip {name}", part))
        west = part[2]
    return regions


def region_at(x, y, regions):
    for name, (x1, y1, x2, y2) in regions:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "outside regions"


# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

def analyse(level, layout, netlist, masters, directions, plan):
    components = layout["components"]
    units = layout["units"]
    synthesized, synthesized_pins = netlist
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise Failure(f"{level}: no LEF for masters {', '.join(unknown[:5])}")

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    # Layout against synthesis
    physical = {label: [0, 0.0] for label, _ in PHYSICAL}
    added = {}
    kept = blocks = 0
    kept_area = 0.0
    for name, component in components.items():
        master = component["master"]
        label = next((label for label, pattern in PHYSICAL if re.match(pattern, master)), None)
        if label:
            physical[label][0] += 1
            physical[label][1] += area(master)
        elif masters[master]["class"] == "BLOCK":
            blocks += 1
        elif name in synthesized:
            kept += 1
            kept_area += area(master)
        else:
            added[name] = component
    removed = Counter(function(master) for name, master in synthesized.items() if name not in components)

    # Kind, function and region of every added cell
    regions = regions_of(level, plan, units)
    cells = {}
    for name, component in added.items():
        master = component["master"]
        if component["x"] is None:
            raise Failure(f"{level}: added cell {name} is not placed")
        prefix, kind = repair_kind(name, master, synthesized)
        cells[name] = {"master": master, "function": function(master), "prefix": prefix, "kind": kind,
                       "area": area(master), "region": region_at(component["x"], component["y"], regions),
                       "through": bool(re.match(PASS_THROUGH, master))}

    # Driver of every net
    pin_net = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            pin_net[connection] = net

    def drivers(net):
        found = []
        for inst, pin in layout["nets"][net]:
            if inst == "PIN":
                if layout["ports"][pin] is None:
                    raise Failure(f"{level}: port {pin} has no DIRECTION, so net {net} cannot be traced")
                if layout["ports"][pin] == "INPUT":
                    found.append((inst, pin))
            elif directions.get(components[inst]["master"], {}).get(pin, ("",))[0] == "OUTPUT":
                found.append((inst, pin))
        return found

    def input_pin(name):
        master = components[name]["master"]
        pins = [pin for pin, (direction, use) in directions.get(master, {}).items()
                if direction == "INPUT" and use == "SIGNAL"]
        if len(pins) != 1:
            raise Failure(f"{level}: {master} of {name} has {len(pins)} signal inputs, not one")
        return pins[0]

    # Back through added buffers and inverters to the first other driver
    origin = {}
    for name in sorted(n for n, cell in cells.items() if cell["through"]):
        chain = []
        current = name
        while current not in origin:
            if current in chain:
                raise Failure(f"{level}: added cell {name} cannot be traced, its drivers loop at {current}")
            chain.append(current)
            net = pin_net.get((current, input_pin(current)))
            if net is None:
                raise Failure(f"{level}: added cell {name} cannot be traced, {current} has an open input")
            found = drivers(net)
            if len(found) != 1:
                raise Failure(f"{level}: added cell {name} cannot be traced, net {net} has {len(found)} drivers")
            inst, pin = found[0]
            if inst != "PIN" and inst in cells and cells[inst]["through"]:
                current = inst
                continue
            origin[current] = (inst, pin, net)
        for passed in chain:
            origin[passed] = origin[current]

    # Nets of remapped gates keep their names, so their synthesized drivers
    # are found by net name
    synthesized_drivers = {}
    for inst, pins in synthesized_pins.items():
        for pin, net in pins:
            if directions.get(synthesized[inst], {}).get(pin, ("",))[0] == "OUTPUT":
                synthesized_drivers[net] = inst

    for name, cell in cells.items():
        if not cell["through"]:
            continue
        inst, pin, net = origin[name]
        replaced = synthesized_drivers.get(net)
        if inst == "PIN":
            group = ("port", fold(pin))
        elif components[inst]["master"] == PARTITION:
            group = ("partition pin", f"{inst}/{fold(pin)}")
        elif masters[components[inst]["master"]]["class"] == "BLOCK":
            group = ("macro pin", f"{fold(inst)}/{fold(pin)}")
        elif inst in cells and replaced and replaced not in components:
            group = ("remapped gate", f"{function(synthesized[replaced])} to {cells[inst]['function']}")
        elif inst in cells:
            group = ("added gate", f"{cells[inst]['kind']} {cells[inst]['function']}")
        elif CLOCK_GATE.match(components[inst]["master"]):
            group = ("clock gate", fold(inst))
        elif SEQUENTIAL.match(components[inst]["master"]):
            group = ("register", register_group(inst))
        else:
            group = ("gate", function(components[inst]["master"]))
        cell["driver"] = group
        cell["net"] = net
        cell["source"] = "port" if inst == "PIN" else f"{inst}/{pin}"

    # Placed standard cells and utilization
    placed = sum(1 for c in components.values()
                 if not re.match(NON_CELLS, c["master"]) and masters[c["master"]]["class"] != "BLOCK")
    region = plan["regions"]["partition" if level == PARTITION else "top"]
    cell_area, free_area = utilization(layout, plan, masters, region)
    return {"cells": cells, "physical": physical, "kept": kept, "kept_area": kept_area, "blocks": blocks,
            "removed": removed, "synthesized": len(synthesized), "placed": placed,
            "synthesized_cells": sum(1 for m in synthesized.values() if masters.get(m, {}).get("class") != "BLOCK"),
            "utilization": (cell_area, free_area), "regions": [name for name, _ in regions] + ["outside regions"]}


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(headers, rows, text_columns=1):
    """Aligned table, text columns to the left and figures to the right"""
    texts = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in [headers] + texts) for index in range(len(headers))]
    lines = []
    for row in [headers] + texts:
        cells = [value.ljust(width) if index < text_columns else value.rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def number(value):
    return f"{value:,}"


def square(value):
    return f"{value:,.2f}"


def describe(level, result, power, counts):
    """Report lines, JSON figures and sum checks of one level"""
    cells = result["cells"]
    through = {name: cell for name, cell in cells.items() if cell["through"]}
    kinds = [kind for kind, _ in Counter(cell["kind"] for cell in cells.values()).most_common()]
    if "other" not in kinds:
        kinds.append("other")
    through_kinds = [kind for kind in kinds if any(cell["kind"] == kind for cell in through.values())]
    added_area = sum(cell["area"] for cell in cells.values())
    lines = [f"{level}", "=" * len(level), ""]
    checks = []

    # Cells of the layout
    rows = [("synthesized, kept in layout", number(result["kept"]), square(result["kept_area"])),
            ("added in layout", number(len(cells)), square(added_area))]
    rows += [(f"{label} cells", number(count), square(size)) for label, (count, size) in result["physical"].items()]
    rows += [("macros and partitions", number(result["blocks"]), ""),
             ("placed standard cells", number(result["placed"]), ""),
             ("synthesized, removed in layout", number(sum(result["removed"].values())), "")]
    lines += ["Layout cells against the synthesized netlist:", ""]
    lines += table(("cells", "count", "area um2"), rows) + [""]
    checks.append(("kept and added cells make the placed cells", result["kept"] + len(cells), result["placed"]))
    checks.append(("placed cells against the sign-off report", result["placed"], counts["placed_cells"]))
    checks.append(("synthesized cells against the sign-off report", result["synthesized_cells"],
                   counts["synth_cells"]))
    checks.append(("kept and removed cells make the synthesized netlist",
                   result["kept"] + result["blocks"] + sum(result["removed"].values()), result["synthesized"]))

    # Prefixes
    prefixes = Counter((cell["prefix"], cell["kind"]) for cell in cells.values())
    rows = [(prefix, kind, number(count)) for (prefix, kind), count in
            sorted(prefixes.items(), key=lambda item: (-item[1], item[0]))]
    lines += ["Instance-name prefixes of the added cells:", ""]
    lines += table(("prefix", "kind", "cells"), rows, 2) + [""]

    # Kinds
    rows = []
    sums = [0, 0.0, 0, 0, 0]
    for kind in kinds:
        members = [cell for cell in cells.values() if cell["kind"] == kind]
        buffers = sum(1 for cell in members if cell["function"].startswith(("BUF", "HB")))
        inverters = sum(1 for cell in members if cell["function"].startswith("INV"))
        size = sum(cell["area"] for cell in members)
        rows.append((kind, number(len(members)), square(size), number(buffers), number(inverters),
                     number(len(members) - buffers - inverters)))
        sums = [sums[0] + len(members), sums[1] + size, sums[2] + buffers, sums[3] + inverters,
                sums[4] + len(members) - buffers - inverters]
    rows.append(("total", number(sums[0]), square(sums[1]), number(sums[2]), number(sums[3]), number(sums[4])))
    lines += ["Added cells by repair kind:", ""]
    lines += table(("kind", "cells", "area um2", "buffers", "inverters", "others"), rows) + [""]
    checks.append(("kinds add up to the added cells", sums[0], len(cells)))
    checks.append(("kind areas add up to the added area", round(sums[1], 4), round(added_area, 4)))

    # Functions
    functions = Counter(cell["function"] for cell in cells.values())
    function_area = defaultdict(float)
    for cell in cells.values():
        function_area[cell["function"]] += cell["area"]
    rows = [(name, number(count), square(function_area[name])) for name, count in functions.most_common()]
    lines += ["Added cells by function and size:", ""]
    lines += table(("function", "cells", "area um2"), rows) + [""]
    checks.append(("functions add up to the added cells", sum(functions.values()), len(cells)))

    # Drivers
    def by_kind(members):
        counted = Counter(cell["kind"] for cell in members)
        return [number(counted[kind]) for kind in through_kinds]

    classes = defaultdict(list)
    groups = defaultdict(list)
    for cell in through.values():
        classes[cell["driver"][0]].append(cell)
        groups[cell["driver"]].append(cell)
    rows = [(name, number(len(members)), *by_kind(members))
            for name, members in sorted(classes.items(), key=lambda item: -len(item[1]))]
    rows.append(("total", number(len(through)), *by_kind(through.values())))
    lines += ["Added buffers and inverters by the class of their original driver. Gates are named by their",
              "master in the layout, after resizing.", ""]
    lines += table(("driver class", "cells", *through_kinds), rows) + [""]
    checks.append(("driver classes add up to the added buffers and inverters",
                   sum(len(members) for members in classes.values()), len(through)))

    shown = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    rest = [cell for _, members in shown[40:] for cell in members]
    rows = [(kind, group, number(len(members)), *by_kind(members)) for (kind, group), members in shown[:40]]
    if rest:
        rows.append((f"{len(shown) - 40} smaller groups", "", number(len(rest)), *by_kind(rest)))
    rows.append(("total", "", number(len(through)), *by_kind(through.values())))
    lines += ["Added buffers and inverters by original driver, largest groups first:", ""]
    lines += table(("driver class", "driver", "cells", *through_kinds), rows, 2) + [""]

    nets = defaultdict(list)
    for cell in through.values():
        nets[(cell["net"], cell["source"])].append(cell)
    ranked = sorted(nets.items(), key=lambda item: (-len(item[1]), item[0]))
    rows = [(net, source, number(len(members)), *by_kind(members)) for (net, source), members in ranked[:20]]
    lines += ["Original nets with the most added buffers and inverters:", ""]
    lines += table(("net", "driver", "cells", *through_kinds), rows, 2) + [""]

    # Regions
    rows = []
    region_sums = [0, 0.0]
    for region in result["regions"]:
        members = [cell for cell in cells.values() if cell["region"] == region]
        size = sum(cell["area"] for cell in members)
        counted = Counter(cell["kind"] for cell in members)
        rows.append((region, number(len(members)), square(size), *(number(counted[kind]) for kind in kinds)))
        region_sums = [region_sums[0] + len(members), region_sums[1] + size]
    lines += ["Added cells by region of placement:", ""]
    lines += table(("region", "cells", "area um2", *kinds), rows) + [""]
    checks.append(("regions add up to the added cells", region_sums[0], len(cells)))

    # Power
    rows = [(label, f"{power[label]:.3f}") for label, _ in POWER_FIGURES]
    rows.append(("logic (clock, sequential and combinational)", f"{power['logic']:.3f}"))
    lines += ["Power from the sign-off report:", ""]
    lines += table(("group", "mW"), rows) + [""]

    figures = {
        "synthesized_instances": result["synthesized"], "synthesized_cells": result["synthesized_cells"],
        "kept_cells": result["kept"], "kept_area_um2": round(result["kept_area"], 4),
        "added_cells": len(cells), "added_area_um2": round(added_area, 4),
        "physical": {label: {"cells": count, "area_um2": round(size, 4)}
                     for label, (count, size) in result["physical"].items()},
        "blocks": result["blocks"], "placed_cells": result["placed"],
        "removed_cells": dict(result["removed"].most_common()),
        "prefixes": [{"prefix": prefix, "kind": kind, "cells": count} for (prefix, kind), count in prefixes.items()],
        "kinds": {kind: {"cells": sum(1 for c in cells.values() if c["kind"] == kind),
                         "area_um2": round(sum(c["area"] for c in cells.values() if c["kind"] == kind), 4)}
                  for kind in kinds},
        "functions": {name: {"cells": count, "area_um2": round(function_area[name], 4)}
                      for name, count in functions.most_common()},
        "buffers_and_inverters": len(through),
        "driver_classes": {name: dict(Counter(c["kind"] for c in members)) for name, members in classes.items()},
        "drivers": [{"class": kind, "group": group, "cells": len(members),
                     "kinds": dict(Counter(c["kind"] for c in members))} for (kind, group), members in shown],
        "nets": [{"net": net, "driver": source, "cells": len(members),
                  "kinds": dict(Counter(c["kind"] for c in members))} for (net, source), members in ranked],
        "regions": {region: {"cells": sum(1 for c in cells.values() if c["region"] == region),
                             "area_um2": round(sum(c["area"] for c in cells.values() if c["region"] == region), 4),
                             "kinds": dict(Counter(c["kind"] for c in cells.values() if c["region"] == region))}
                    for region in result["regions"]},
        "utilization": {"cell_area_um2": round(result["utilization"][0], 4),
                        "free_area_um2": round(result["utilization"][1], 4)},
        "power_mw": {label: round(value, 6) for label, value in power.items()},
    }
    return lines, figures, checks


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Break down the cells added in layout at each level.")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist")
    parser.add_argument("--part-plan", required=True)
    parser.add_argument("--top-plan", required=True)
    parser.add_argument("--part-report", required=True, help="sign-off report.json")
    parser.add_argument("--top-report", required=True, help="sign-off report.json")
    parser.add_argument("--lef", required=True, nargs="+", help="cell, SRAM and partition LEF")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--grade", required=True, choices=GRADES)
    parser.add_argument("--part-cells-max", type=int,
                        help="partition's placed-cell bar in place of the grade's, for an ECO")
    parser.add_argument("--out", required=True, help="folder for REPORT.txt and added_cells.json")
    args = parser.parse_args()

    report_path = os.path.join(args.out, "REPORT.txt")
    json_path = os.path.join(args.out, "added_cells.json")
    for path in (report_path, json_path):
        if os.path.exists(path):
            os.remove(path)

    levels = [(PARTITION, args.part_def, args.part_netlist, args.part_plan, args.part_report),
              ("fogbank_top", args.top_def, args.top_netlist, args.top_plan, args.top_report)]
    lines = [f"Cells added in layout after synthesis, grade {args.grade}", ""]
    figures = {}
    checks = []
    try:
        masters = read_lef(args.lef)
        directions = pin_directions(args.lef)
        if PARTITION not in masters:
            raise Failure(f"no LEF names {PARTITION}")
        pending = pending_rows(args.pending)
        for level, def_path, netlist_path, plan_path, report_file in levels:
            power, counts = read_power(report_file)
            plan = json.loads(read_text(plan_path, "plan"))
            if plan.get("level") != level:
                raise Failure(f"plan {plan_path} is not that of {level}")
            netlist = read_netlist(netlist_path, level)
            layout = read_layout(def_path)
            result = analyse(level, layout, netlist, masters, directions, plan)
            level_lines, level_figures, level_checks = describe(level, result, power, counts)
            level_figures.update(def_file=os.path.abspath(def_path), netlist=os.path.abspath(netlist_path),
                                 report=os.path.abspath(report_file))
            lines += level_lines
            figures[level] = level_figures
            checks += [(f"{level}: {text}", found, expected) for text, found, expected in level_checks]
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    except (KeyError, ValueError, TypeError, AttributeError, IndexError) as error:
        print(f"FAIL  unreadable input: {error!r}")
        return 1

    # Totals
    failed = False
    lines += ["Checks", "======", ""]
    rows = []
    for text, found, expected in checks:
        status = "pass" if found == expected else "FAIL"
        failed |= status == "FAIL"
        rows.append((text, number(found) if isinstance(found, int) else found,
                     number(expected) if isinstance(expected, int) else expected, status))
    lines += table(("check", "figure", "expected", "status"), rows) + [""]

    # Targets
    targets = dict(TARGETS[args.grade])
    if args.part_cells_max is not None:
        targets["part_cells"] = args.part_cells_max
    top, part = figures["fogbank_top"], figures[PARTITION]
    cell_area, free_area = top["utilization"]["cell_area_um2"], top["utilization"]["free_area_um2"]
    share = cell_area / free_area if free_area > 0 else float("inf")
    logic, total = top["power_mw"]["logic"], top["power_mw"]["total"]

    def cells_row(level, count, limit):
        if limit is None:
            return ("placed cells", level, number(count), "(reported)", None)
        return ("placed cells", level, number(count), f"<= {number(limit)}", count <= limit)

    rows = [
        cells_row("fogbank_top", top["placed_cells"], targets["top_cells"]),
        ("utilization", "top region", f"{share:.1%} ({cell_area:.0f} of {free_area:.0f} um2)",
         f"<= {targets['top_utilization']:.0%}", share <= targets["top_utilization"]),
        ("logic power", "fogbank_top", f"{logic:.3f} mW", f"<= {targets['top_logic_mw']:.1f} mW",
         logic <= targets["top_logic_mw"]),
        ("total power", "fogbank_top", f"{total:.3f} mW", f"<= {targets['total_mw']:.1f} mW",
         total <= targets["total_mw"]),
        cells_row(PARTITION, part["placed_cells"], targets["part_cells"]),
    ]
    lines += ["Targets", "=======", ""]
    lines.append(f"{'metric':<12} {'level':<14} {'figure':<34} {'target':<16} status")
    missed = set()
    results = []
    for metric, level, figure, target, met in rows:
        key = grade_key("added_cells_" + re.sub(r"[^a-z0-9]+", "_", f"{metric} {level}".lower()).strip("_"),
                        args.grade)
        if met is None:
            status = "report"
        elif met:
            status = "pass"
        elif key in pending:
            status = "pend"
            missed.add(key)
        else:
            status = "FAIL"
            failed = True
        lines.append(f"{metric:<12} {level:<14} {figure:<34} {target:<16} {status}")
        if met is False:
            lines.append(f"{'':<12} {'':<14} missed, pending key {key}")
        if status == "pend":
            lines.append(f"{'':<12} {'':<14} pending row: {pending[key]}")
        results.append({"metric": metric, "level": level, "figure": figure, "target": target, "status": status,
                        "key": key})
    for key in sorted(pending):
        if key.startswith("added_cells_") and key_grade(key) == args.grade and key not in missed:
            lines.append(f"FAIL  nothing fails under the pending row {key}")
            failed = True

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(args.out, exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write(text)
    with open(json_path, "w") as handle:
        json.dump({"grade": args.grade, "levels": figures,
                   "checks": [{"check": c, "figure": f, "expected": e} for c, f, e in checks],
                   "targets": results, "failed": failed}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
