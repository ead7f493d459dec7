#!/usr/bin/env python3
# =============================================================================
# floorplan.py
# Floorplan of partition and top in their fixed outlines
# =============================================================================

import argparse
import json
import math
import os
import re
import sys

# -----------------------------------------------------------------------------
# Plan figures
# -----------------------------------------------------------------------------

# Outline fixed at RTL freeze, die width and height in um. It was sized then
# for the synthesized cells at 52% of the free area, and a later change in
# cell count shows as utilization.
PART_OUTLINE   = (77.328, 92.880)
TOP_OUTLINE    = (474.552, 97.200)

UTILIZATION    = 0.52    # cells over the free area, for the top's west column
HALO           = 2.0     # um kept free of cells around every macro
PIN_CHANNEL    = 5.0     # um kept free at a macro's pin edge
CHANNEL        = 8.0     # um between the top region and each partition
CHANNEL_MAX    = 12.0
TOP_MARGIN     = 2.16    # um between the top's die and core
PART_HALO_WEST = 2.0     # um in front of the partition's pins
PART_HALO_EAST = 1.0
CHAIN_MAX      = 840     # flops in one chain, the partitions' 829 and a few over

# Placed utilization may rise above the floorplan's figure by the repair
# buffers and the resized cells, and must not fall far below it. A netlist
# above the band at the floorplan no longer fits the outline.
UTIL_BAND      = (0.46, 0.64)

# Scan ports of each level's own chains. The top's fifth to seventh chains
# take its three highest ports, so that the partitions keep ports 4 to 19.
CHAIN_PORTS = {
    "fogbank_part": [0, 1, 2, 3],
    "fogbank_top":  [0, 1, 2, 3, 20, 21, 22],
}
PARTITION_PORTS = list(range(4, 20))

SITE_WIDTH = 0.054
# Heights step by 2.16 um (eight rows), so that every macro flush with the
# north edge has its M4 pins on M4 tracks (0.048 um)
HEIGHT_STEP = 2.16
WIDTH_STEP  = 0.216

PAGE_BUFFER      = "fakeram7_64x256"
SELECTION_BUFFER = "fakeram_256x64"
BANK             = "fakeram_256x64"
RUN_BUFFER       = "fakeram7_128x64"
PARTITION        = "fogbank_part"

# Pin sides by interface, in order along each edge (north to south on the
# west edge, west to east on the north and south edges)
PIN_SIDES = {
    "fogbank_part": [
        ("west", r"blk_"),
        ("west", r"clk$"),
        ("west", r"bm_"),
        ("west", r"rst_n$"),
        ("west", r"bist_"),
        ("west", r"test_mode$|scan_en$"),
        ("west", r"scan_in\["),
        ("west", r"scan_out\["),
    ],
    "fogbank_top": [
        ("north", r"page_"),
        ("north_middle", r"clk$"),
        ("south", r"sel_"),
        ("west", r"rst_n$"),
        ("west", r"tck$|tms$|tdi$|trst_n$|tdo$|tdo_en$"),
        ("west", r"test_mode$|scan_en$"),
        ("west", r"scan_in\["),
        ("west", r"scan_out\["),
    ],
}
PIN_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

# Cells of the TAP, MBIST control and scan ends, which sit against the west edge
WEST_UNITS = r"^u_(tap|bist|discard_xfer)"


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Macro sizes and classes"""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
            }
    return masters


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(paths):
    """Ports and instances of each module"""
    text = strip_comments("\n".join(open(path).read() for path in paths))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        _, _, rest = body.partition(";")
        ports = []
        for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", rest):
            names = [n.strip() for n in decl.group(5).split(",") if n.strip()]
            for port in names:
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((f"{port}[{bit}]", decl.group(1)))
                else:
                    ports.append((port, decl.group(1)))
        instances = []
        for statement in rest.split(";"):
            statement = statement.strip()
            found = re.match(r"(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", statement, re.S)
            if not found:
                continue
            master = found.group(1)
            if master in ("input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1"):
                continue
            instances.append((master, found.group(3).lstrip("\\")))
        modules[name.lstrip("\\")] = {"ports": ports, "instances": instances}
    return modules


def flatten(modules, top, stop=(), prefix=""):
    """Leaf cells below a module, stopping at blocks"""
    leaves = []
    for master, name in modules[top]["instances"]:
        full = prefix + name
        if master in modules and master not in stop:
            leaves += flatten(modules, master, stop, full + ".")
        else:
            leaves.append((master, full))
    return leaves


def cell_area(leaves, masters):
    """Cell area, with scan twins for plain flops"""
    area = 0.0
    scan_extra = 0.0
    flops = 0
    register_area = 0.0
    west_registers = 0.0
    unknown = set()
    for master, name in leaves:
        if master == PARTITION:
            continue
        if master not in masters:
            unknown.add(master)
            continue
        lef = masters[master]
        if lef["class"] == "BLOCK":
            continue
        size = lef["width"] * lef["height"]
        area += size
        flop = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
        if flop and not re.search(r"(^|\.)u_(sync_|reset_sync|rst_sync)", name):
            twin = masters.get(f"SDFHx{flop.group(1)}_{flop.group(2)}")
            if twin:
                scan_extra += twin["width"] * twin["height"] - size
                flops += 1
        if re.match(r"(DFF|SDF|ASYNC)", master):
            register_area += size
            if re.search(WEST_UNITS, name):
                west_registers += size
    if unknown:
        sys.exit(f"floorplan.py: no LEF for {', '.join(sorted(unknown))}")

    # Only registers keep their unit's name in a flat netlist, so a unit's
    # area is taken as its share of the register area
    west = area * west_registers / register_area if register_area else 0.0
    return {"area": area, "scan_extra": scan_extra, "scan_flops": flops,
            "cells": len(leaves), "west_area": west}


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def union_area(rects, clip):
    """Area of clipped rectangles' union"""
    cx1, cy1, cx2, cy2 = clip
    boxes = []
    for x1, y1, x2, y2 in rects:
        x1, y1, x2, y2 = max(x1, cx1), max(y1, cy1), min(x2, cx2), min(y2, cy2)
        if x2 > x1 and y2 > y1:
            boxes.append((x1, y1, x2, y2))
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
            top = max(top, high)
        area += covered * (right - left)
    return area


def macro(master, index, x, y, orient, pins, masters):
    """Planned macro, halo widened at its pins"""
    lef = masters[master]
    halo = {side: HALO for side in ("west", "south", "east", "north")}
    halo[pins] = max(HALO, PIN_CHANNEL)
    return {
        "master": master, "index": index,
        "x": round(x, 3), "y": round(y, 3), "orient": orient, "pins": pins,
        "width": lef["width"], "height": lef["height"],
        "halo": [halo["west"], halo["south"], halo["east"], halo["north"]],
    }


def halo_box(item):
    west, south, east, north = item["halo"]
    return (item["x"] - west, item["y"] - south,
            item["x"] + item["width"] + east, item["y"] + item["height"] + north)


def partition_macros(width, height, masters):
    """Banks on the east edge, run buffer beside"""
    bank = masters[BANK]
    run = masters[RUN_BUFFER]
    bank_x = width - bank["width"]
    run_x = bank_x - PIN_CHANNEL - run["width"]
    return [
        macro(BANK, 0, bank_x, 0.0, "R0", "west", masters),
        macro(BANK, 1, bank_x, height - bank["height"], "R0", "west", masters),
        macro(RUN_BUFFER, 0, run_x, height - run["height"], "R0", "west", masters),
    ]


def top_region_macros(x0, west_column, centre, height, masters):
    # Page buffers along the north edge, selection buffers along the south.
    # Each pair faces the centre column, where the page receiver, distributor,
    # merge and drain sit.
    page = masters[PAGE_BUFFER]
    selection = masters[SELECTION_BUFFER]
    page_west_x = x0 + west_column + HALO
    page_east_x = page_west_x + page["width"] + PIN_CHANNEL + centre + PIN_CHANNEL
    page_y = height - page["height"]
    return [
        macro(PAGE_BUFFER, 0, page_west_x, page_y, "MY", "east", masters),
        macro(PAGE_BUFFER, 1, page_east_x, page_y, "R0", "west", masters),
        macro(SELECTION_BUFFER, 0, page_west_x + page["width"] - selection["width"], 0.0, "MY", "east", masters),
        macro(SELECTION_BUFFER, 1, page_east_x, 0.0, "R0", "west", masters),
    ]


def top_region_fixed_width(masters):
    """Top region width without its two columns"""
    page = masters[PAGE_BUFFER]
    return HALO + page["width"] + PIN_CHANNEL + PIN_CHANNEL + page["width"] + HALO


def partition_places(region_east, part_width):
    """Partitions in a row east of the top region, and the core's east edge"""
    x = snap_up(region_east + CHANNEL, SITE_WIDTH)
    places = []
    for _ in range(4):
        places.append(x)
        x = snap_up(x + part_width + CHANNEL, SITE_WIDTH)
    return places, snap_up(x - CHANNEL + SITE_WIDTH, SITE_WIDTH)


def top_region_width(west_area, core, part_width, masters):
    """Widest top region that leaves the partitions room in the core"""
    height = core[3] - core[1]
    fixed = top_region_fixed_width(masters)
    west_column = max(HEIGHT_STEP, snap_up(west_area / UTILIZATION / height, WIDTH_STEP))
    centre = 5.4
    if partition_places(core[0] + west_column + centre + fixed, part_width)[1] > core[2] + 1e-6:
        sys.exit("floorplan.py: the top outline is too short for the top region's macros and the partitions")
    while partition_places(core[0] + west_column + centre + WIDTH_STEP + fixed, part_width)[1] <= core[2] + 1e-6:
        centre += WIDTH_STEP
    width = west_column + centre + fixed
    items = top_region_macros(0.0, west_column, centre, height, masters)
    blocked = union_area([halo_box(m) for m in items], (0, 0, width, height))
    return width, west_column, centre, blocked


def check_outline(masters):
    """Partition height against the top's core and the macro stacks"""
    bank = masters[BANK]
    page = masters[PAGE_BUFFER]
    selection = masters[SELECTION_BUFFER]
    height = PART_OUTLINE[1]
    if abs(TOP_OUTLINE[1] - 2 * TOP_MARGIN - height) > 1e-6:
        sys.exit("floorplan.py: the partition is not as high as the top's core")
    if height < max(2 * bank["height"] + 2 * HALO, page["height"] + selection["height"] + 2 * HALO):
        sys.exit("floorplan.py: the outline is lower than the macro stacks")


def check_fit(level, cells, free):
    if cells / free > UTIL_BAND[1]:
        sys.exit(f"floorplan.py: {level} cells take {cells / free:.1%} of the free area, over "
                 f"{UTIL_BAND[1]:.0%}, and no longer fit the outline")


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def bit_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def pin_groups(level, ports):
    """Ports by interface in edge order"""
    groups = []
    left = {name for name, _ in ports}
    for side, pattern in PIN_SIDES[level]:
        members = sorted((p for p in left if re.match(pattern, p)), key=bit_key)
        left -= set(members)
        groups.append((side, pattern, members))
    if left:
        sys.exit(f"floorplan.py: no side for ports {', '.join(sorted(left))}")
    return groups


def spread(names, start, end):
    """Even positions along an edge span"""
    step = (end - start) / len(names)
    return [(name, start + step * (k + 0.5)) for k, name in enumerate(names)]


def place_edge(groups, start, end, gap):
    """Edge shared among groups by pin count"""
    total = sum(len(members) for _, _, members in groups)
    usable = (end - start) - gap * (len(groups) - 1)
    placed = []
    position = start
    for _, _, members in groups:
        span = usable * len(members) / total
        placed += spread(members, position, position + span)
        position += span + gap
    return placed


# -----------------------------------------------------------------------------
# Writers
# -----------------------------------------------------------------------------

BANNER = "# " + "=" * 77


def write_if_changed(path, text):
    """Leave an unchanged file alone, so that make redoes no stage for it."""
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def write_macros_tcl(path, items, dbu, region=None):
    lines = [
        BANNER,
        "# macros.tcl",
        "# Generated by flow/floorplan.py, macro places and halos",
        BANNER,
        "",
        "set block [ord::get_db_block]",
        "",
        "# Macros of one master, in name order",
        "proc macros_of { master } {",
        "  set names {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if { [[$inst getMaster] getName] eq $master } {",
        "      lappend names [$inst getName]",
        "    }",
        "  }",
        "  return [lsort -dictionary $names]",
        "}",
        "",
    ]
    counts = {}
    for item in items:
        counts[item["master"]] = counts.get(item["master"], 0) + 1
    for master, count in sorted(counts.items()):
        lines += [
            f"if {{ [llength [macros_of {master}]] != {count} }} {{",
            f"  utl::error FLW 910 \"expected {count} instances of {master}\"",
            "}",
        ]
    lines.append("")
    for item in items:
        west, south, east, north = (round(v * dbu) for v in item["halo"])
        name = f"[lindex [macros_of {item['master']}] {item['index']}]"
        lines += [
            f"set name {name}",
            f"place_macro -macro_name $name -location {{{item['x']:.3f} {item['y']:.3f}}} "
            f"-orientation {item['orient']} -exact",
            f"odb::dbBox_create [$block findInst $name] {west} {south} {east} {north}",
            "",
        ]
    if region:
        x1, y1, x2, y2 = (round(v * dbu) for v in region)
        lines += [
            "# The top's own cells are held in the top region for global placement",
            "set region [odb::dbRegion_create $block top_region]",
            f"odb::dbBox_create $region {x1} {y1} {x2} {y2}",
            "$region setRegionType INCLUSIVE",
            "set group [odb::dbGroup_create $region top_logic]",
            "foreach inst [$block getInsts] {",
            "  if { ![[$inst getMaster] isBlock] && ![$inst isFixed] } {",
            "    $group addInst $inst",
            "  }",
            "}",
            "",
        ]
    write_if_changed(path, "\n".join(lines))


def write_pins_tcl(path, pins):
    lines = [
        BANNER,
        "# pins.tcl",
        "# Generated by flow/floorplan.py, port places by interface",
        BANNER,
        "",
    ]
    for pin in pins:
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary")
    write_if_changed(path, "\n".join(lines) + "\n")


def write_make(path, die, core, out):
    lines = [
        BANNER,
        "# floorplan.mk",
        "# Generated by flow/floorplan.py, floorplan settings",
        BANNER,
        "",
        f"export DIE_AREA            = {' '.join(f'{v:.3f}' for v in die)}",
        f"export CORE_AREA           = {' '.join(f'{v:.3f}' for v in core)}",
        f"export MACRO_PLACEMENT_TCL = {os.path.abspath(os.path.join(out, 'macros.tcl'))}",
        f"export FOOTPRINT_TCL       = {os.path.abspath(os.path.join(out, 'pins.tcl'))}",
    ]
    write_if_changed(path, "\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

def level_cells(netlist, level, masters):
    modules = read_netlist(netlist)
    if level not in modules:
        sys.exit(f"floorplan.py: module {level} not in {' '.join(netlist)}")
    leaves = flatten(modules, level, stop=(PARTITION,) if level != PARTITION else ())
    return modules[level]["ports"], leaves, cell_area(leaves, masters)


def plan_partition(args, masters):
    ports, _, area = level_cells(args.netlist, PARTITION, masters)
    part_cells = area["area"] + area["scan_extra"]
    width, height = PART_OUTLINE
    if width < masters[BANK]["width"] + masters[RUN_BUFFER]["width"] + 2 * PIN_CHANNEL:
        sys.exit("floorplan.py: the partition is narrower than its macros")
    items = partition_macros(width, height, masters)
    blocked = union_area([halo_box(m) for m in items], (0, 0, width, height))
    free = width * height - blocked
    check_fit(PARTITION, part_cells, free)

    # partition pins on the west edge, clear of the corners by a row step
    groups = pin_groups(PARTITION, ports)
    pins = [{"name": name, "side": "west", "layer": PIN_LAYER["west"], "x": 0.0, "y": y}
            for name, y in place_edge(groups[::-1], HEIGHT_STEP, height - HEIGHT_STEP, 1.08)]

    figures = {
        "cells": area["cells"],
        "cell_area_um2": round(area["area"], 1),
        "scan_flops": area["scan_flops"],
        "scan_extra_um2": round(area["scan_extra"], 1),
        "cell_area_with_scan_um2": round(part_cells, 1),
        "macro_halo_area_um2": round(blocked, 1),
        "free_area_um2": round(free, 1),
        "utilization": round(part_cells / free, 4),
    }
    if args.top_netlist:
        _, _, top_area = level_cells(args.top_netlist, "fogbank_top", masters)
        figures["top_cell_area_um2"] = round(top_area["area"] + top_area["scan_extra"], 1)
    return {
        "level": PARTITION,
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "macros": items,
        "pins": pins,
        "sides": {name: side for side, _, members in groups for name in members},
        "figures": figures,
        "regions": {"partition": [0.0, 0.0, width, height]},
    }


def plan_top(args, masters):
    ports, _, area = level_cells(args.netlist, "fogbank_top", masters)
    top_cells = area["area"] + area["scan_extra"]
    part = masters.get(PARTITION)
    if part is None:
        sys.exit("floorplan.py: the partition abstract is not among the LEF files")
    if abs(part["width"] - PART_OUTLINE[0]) > 1e-6 or abs(part["height"] - PART_OUTLINE[1]) > 1e-6:
        sys.exit("floorplan.py: the partition abstract is not the partition's outline")
    part_width, height = PART_OUTLINE
    die = [0.0, 0.0, *TOP_OUTLINE]
    core = [TOP_MARGIN, TOP_MARGIN, die[2] - TOP_MARGIN, die[3] - TOP_MARGIN]
    x0, y0 = core[0], core[1]

    region_width, west_column, centre, blocked = top_region_width(area["west_area"], core, part_width, masters)
    region = [x0, y0, x0 + region_width, y0 + height]
    items = top_region_macros(x0, west_column, centre, height, masters)
    for item in items:
        item["y"] = round(item["y"] + y0, 3)

    # partitions in a row, west to east, pins facing west
    places, _ = partition_places(region[2], part_width)
    for index, x in enumerate(places):
        items.append({"master": PARTITION, "index": index, "x": round(x, 3), "y": y0, "orient": "R0",
                      "pins": "west", "width": part_width, "height": height,
                      "halo": [PART_HALO_WEST, 0.0, PART_HALO_EAST, 0.0]})
    channels = [places[0] - region[2]] + [east - west - part_width for west, east in zip(places, places[1:])]

    groups = pin_groups("fogbank_top", ports)
    pins = []
    for side, pattern, members in groups:
        if not members:
            continue
        if side == "north_middle":
            pins += [{"name": n, "side": "north", "layer": PIN_LAYER["north"], "x": die[2] / 2, "y": die[3]}
                     for n in members]
    north = [g for g in groups if g[0] == "north"]
    south = [g for g in groups if g[0] == "south"]
    west = [g for g in groups if g[0] == "west"]
    for name, x in place_edge(north, region[0] + 1.08, region[2] - 1.08, 1.08):
        pins.append({"name": name, "side": "north", "layer": PIN_LAYER["north"], "x": x, "y": die[3]})
    for name, x in place_edge(south, region[0] + 1.08, region[2] - 1.08, 1.08):
        pins.append({"name": name, "side": "south", "layer": PIN_LAYER["south"], "x": x, "y": 0.0})
    for name, y in place_edge(west[::-1], core[1] + HEIGHT_STEP, core[3] - HEIGHT_STEP, 1.08):
        pins.append({"name": name, "side": "west", "layer": PIN_LAYER["west"], "x": 0.0, "y": y})

    sides = {}
    for side, _, members in groups:
        for name in members:
            sides[name] = "north" if side == "north_middle" else side

    free_region = region_width * height - blocked
    check_fit("fogbank_top", top_cells, free_region)
    part_area = 4 * part_width * height
    top_free = (core[2] - core[0]) * height - part_area - blocked
    return {
        "level": "fogbank_top",
        "die": die,
        "core": core,
        "macros": items,
        "pins": pins,
        "sides": sides,
        "figures": {
            "cells": area["cells"],
            "cell_area_um2": round(area["area"], 1),
            "scan_flops": area["scan_flops"],
            "scan_extra_um2": round(area["scan_extra"], 1),
            "cell_area_with_scan_um2": round(top_cells, 1),
            "top_region_width_um": round(region_width, 3),
            "west_column_um": round(west_column, 3),
            "centre_column_um": round(centre, 3),
            "macro_halo_area_um2": round(blocked, 1),
            "top_region_free_area_um2": round(free_region, 1),
            "top_region_utilization": round(top_cells / free_region, 4),
            "top_free_area_um2": round(top_free, 1),
            "top_utilization": round(top_cells / top_free, 4),
            "channels_um": [round(c, 3) for c in channels],
            "aspect": round(die[2] / die[3], 3),
        },
        "regions": {"top": region,
                    **{f"u_part{k}": [items[4 + k]["x"], y0, items[4 + k]["x"] + part_width, y0 + height]
                       for k in range(4)}},
    }


def report(plan):
    figures = plan["figures"]
    die, core = plan["die"], plan["core"]
    print(f"{plan['level']} floorplan")
    print(f"  die                   {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"  core                  {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    for key, value in figures.items():
        print(f"  {key:<28} {value}")
    for item in plan["macros"]:
        print(f"  {item['master']:<18} {item['index']}  at ({item['x']:.3f}, {item['y']:.3f}) "
              f"{item['orient']:<3} pins {item['pins']:<5} halo {item['halo']}")


def main():
    parser = argparse.ArgumentParser(description="Plan a level's floorplan in its fixed outline.")
    parser.add_argument("--level", required=True, choices=[PARTITION, "fogbank_top"])
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--top-netlist", nargs="+", help="top netlist, for the report only")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    check_outline(masters)
    dbu = 1000
    plan = plan_partition(args, masters) if args.level == PARTITION else plan_top(args, masters)
    for key in ("die", "core"):
        plan[key] = [round(v, 3) for v in plan[key]]
    plan["regions"] = {name: [round(v, 3) for v in box] for name, box in plan["regions"].items()}
    plan["limits"] = {
        "utilization_band": list(UTIL_BAND),
        "channel_max_um": CHANNEL_MAX,
        "chain_ports": CHAIN_PORTS[args.level],
        "chain_max": CHAIN_MAX,
    }
    if args.level == "fogbank_top":
        plan["limits"]["partition_ports"] = PARTITION_PORTS

    os.makedirs(args.out, exist_ok=True)
    write_macros_tcl(os.path.join(args.out, "macros.tcl"), plan["macros"], dbu,
                     plan["regions"].get("top"))
    write_pins_tcl(os.path.join(args.out, "pins.tcl"), plan["pins"])
    write_make(os.path.join(args.out, "floorplan.mk"), plan["die"], plan["core"], args.out)
    write_if_changed(os.path.join(args.out, "plan.json"), json.dumps(plan, indent=1) + "\n")
    report(plan)


if __name__ == "__main__":
    main()
