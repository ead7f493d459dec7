#!/usr/bin/env python3
# =============================================================================
# abstract.py
# LEF abstracts of the partition and the top
# =============================================================================

import argparse
import json
import re
import sys

# Layers that the partition fills, closed to the top. M6 holds only the
# partition's supply straps, which become the supply pins, so the top's link
# and return wires can cross on M6 between them.
CLOSED_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
STRAP_LAYER   = "M6"
PIN_CLEARANCE = 0.1      # um of M4 left open in front of the pins

# DEF orientations as maps of a pin shape's corner
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not found:
        sys.exit(f"abstract.py: no {name} section")
    return found.group(1)


def read_def(path, straps_needed=True):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        if re.search(r"\+\s+SPECIAL", entry):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", entry).group(1)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            sys.exit(f"abstract.py: pin {name.group(1)} is not placed")
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            ax, ay = ORIENT[orient](int(x1), int(y1))
            bx, by = ORIENT[orient](int(x2), int(y2))
            shapes.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
        pins.append({"name": name.group(1), "direction": direction, "shapes": shapes})

    straps = {"VDD": [], "VSS": []}
    for entry in section(text, "SPECIALNETS").split(";"):
        net = re.search(r"-\s+(\S+)", entry)
        if not net or net.group(1) not in straps:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s*\+\s*SHAPE\s+\w+)?(?:\s*\+\s*MASK\s+\d+)?"
                r"\s*\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)",
                entry):
            if layer != STRAP_LAYER:
                continue
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2:
                straps[net.group(1)].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                straps[net.group(1)].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if layer == STRAP_LAYER:
                straps[net.group(1)].append((int(x1), int(y1), int(x2), int(y2)))
    for net, shapes in straps.items():
        if straps_needed and not shapes:
            sys.exit(f"abstract.py: no {STRAP_LAYER} straps on {net}")
    return design, units, die, pins, straps


def rect(values, origin, units):
    x1, y1, x2, y2 = values
    return (f"RECT {(x1 - origin[0]) / units:.3f} {(y1 - origin[1]) / units:.3f} "
            f"{(x2 - origin[0]) / units:.3f} {(y2 - origin[1]) / units:.3f} ;")


def write_lef(path, design, units, die, pins, straps, layers):
    origin = (die[0], die[1])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {design} 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    pin_reach = {}
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;",
                  "    USE SIGNAL ;", "    PORT"]
        for layer, *box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        {rect(box, origin, units)}"]
            pin_reach[layer] = max(pin_reach.get(layer, 0), box[2] - origin[0])
        lines += ["    END", f"  END {pin['name']}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {STRAP_LAYER} ;"]
        lines += [f"        {rect(box, origin, units)}" for box in straps[net]]
        lines += ["    END", f"  END {net}"]

    # Closed layers; the pins' own layers stay open over the pin depth
    lines.append("  OBS")
    for layer in CLOSED_LAYERS:
        if layer not in layers:
            continue
        left = 0.0
        if layer in pin_reach:
            left = pin_reach[layer] / units + PIN_CLEARANCE
        lines += [f"    LAYER {layer} ;", f"      RECT {left:.3f} 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


# -----------------------------------------------------------------------------
# Top: bump straps as supply pins, every layer closed up to theirs
# -----------------------------------------------------------------------------

def read_supply_ports(path):
    """Each supply pin's ports, as lists of (layer, x1, y1, x2, y2) in DEF units"""
    text = open(path).read()
    ports = {}
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+SPECIAL.*?\+\s+USE\s+(POWER|GROUND)", entry, re.S)
        if not found:
            continue
        for block in re.split(r"\+\s+PORT", entry)[1:]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", block)
            if not place:
                sys.exit(f"abstract.py: a port of supply pin {found.group(1)} is not placed")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
                ax, ay = ORIENT[orient](int(x1), int(y1))
                bx, by = ORIENT[orient](int(x2), int(y2))
                shapes.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
            ports.setdefault(found.group(1), []).append((found.group(2), shapes))
    return ports


def layers_up_to(tech_lef, top_layer):
    """Routing and cut layers from M1 up to top_layer, in the technology's order"""
    order = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", open(tech_lef).read(), re.M)
    names = [name for name, _ in order]
    if "M1" not in names or top_layer not in names:
        sys.exit(f"abstract.py: no M1 or {top_layer} in {tech_lef}")
    return names[names.index("M1"):names.index(top_layer) + 1]


def subtract(area, holes):
    """Rectangles that cover area outside the holes, merged across equal slabs"""
    x1, y1, x2, y2 = area
    holes = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x1, x2} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    open_rects = {}
    pieces = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        low = y1
        for bottom, top in covered:
            if bottom > low:
                free.append((low, bottom))
            low = max(low, top)
        if low < y2:
            free.append((low, y2))
        still_open = {}
        for span in free:
            start = open_rects.pop(span, left)
            still_open[span] = start
        for (bottom, top), start in open_rects.items():
            pieces.append((start, bottom, left, top))
        open_rects = still_open
    for (bottom, top), start in open_rects.items():
        pieces.append((start, bottom, x2, top))
    return sorted(pieces)


def check_plan(pins, die, plan_path):
    """Every signal pin on its planned side and layer, and no pin left out"""
    planned = {pin["name"]: pin for pin in json.load(open(plan_path))["pins"]}
    faults = []
    for pin in pins:
        want = planned.pop(pin["name"], None)
        if want is None:
            faults.append(f"{pin['name']} is not in the plan")
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            edge = {"west": x1 == die[0], "east": x2 == die[2], "south": y1 == die[1], "north": y2 == die[3]}
            if layer != want["layer"]:
                faults.append(f"{pin['name']} on {layer}, planned on {want['layer']}")
            if not edge[want["side"]]:
                faults.append(f"{pin['name']} is off the {want['side']} edge")
    faults += [f"{name} is planned but not placed" for name in planned]
    if faults:
        sys.exit("abstract.py: " + "; ".join(faults[:10]) + (f"; and {len(faults) - 10} more" if len(faults) > 10 else ""))


def write_bump_lef(path, design, units, die, pins, supply, closed):
    origin = (die[0], die[1])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {design} 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    openings = {}
    clearance = round(PIN_CLEARANCE * units)
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;",
                  "    USE SIGNAL ;", "    PORT"]
        for layer, *box in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        {rect(box, origin, units)}"]
            x1, y1, x2, y2 = box
            openings.setdefault(layer, []).append((x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance))
        lines += ["    END", f"  END {pin['name']}"]
    for net in sorted(supply):
        use = supply[net][0][0]
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for _, shapes in supply[net]:
            lines.append("    PORT")
            for layer in sorted({shape[0] for shape in shapes}):
                lines.append(f"      LAYER {layer} ;")
                for _, *box in (shape for shape in shapes if shape[0] == layer):
                    lines.append(f"        {rect(box, origin, units)}")
                    openings.setdefault(layer, []).append(tuple(box))
            lines.append("    END")
        lines.append(f"  END {net}")

    # Closed layers, open only at the pins and in front of the signal pins
    lines.append("  OBS")
    for layer in closed:
        lines.append(f"    LAYER {layer} ;")
        for box in subtract(die, openings.get(layer, [])):
            lines.append(f"      {rect(box, origin, units)}")
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def bump_abstract(args):
    design, units, die, pins, _ = read_def(args.def_file, straps_needed=False)
    supply = read_supply_ports(args.def_file)
    for net in ("VDD", "VSS"):
        if not supply.get(net):
            sys.exit(f"abstract.py: no supply pin {net} in {args.def_file}")
    supply_layers = {shape[0] for ports in supply.values() for _, shapes in ports for shape in shapes}
    if len(supply_layers) != 1:
        sys.exit(f"abstract.py: supply pins on {', '.join(sorted(supply_layers))}, not on one layer")
    supply_layer = supply_layers.pop()
    closed = layers_up_to(args.tech_lef, supply_layer)
    for pin in pins:
        for layer, *_ in pin["shapes"]:
            if layer not in closed or layer == supply_layer:
                sys.exit(f"abstract.py: pin {pin['name']} on {layer}")
    if args.plan:
        check_plan(pins, die, args.plan)
    write_bump_lef(args.out, design, units, die, pins, supply, closed)
    ports = {net: len(supply[net]) for net in supply}
    print(f"abstract.py: {design} {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(pins)} pins, {ports['VDD']} VDD and {ports['VSS']} VSS bumps on {supply_layer}, "
          f"closed {closed[0]} to {closed[-1]}")


def main():
    parser = argparse.ArgumentParser(description="Write a level's LEF abstract from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bumps", action="store_true",
                        help="supply pins are the DEF's own supply pins, on the bump layer")
    parser.add_argument("--plan", help="floorplan plan.json that gives each pin's side and layer")
    args = parser.parse_args()
    if args.bumps:
        bump_abstract(args)
        return

    layers = set(re.findall(r"^LAYER\s+(\S+)", open(args.tech_lef).read(), re.M))
    design, units, die, pins, straps = read_def(args.def_file)
    if args.plan:
        check_plan(pins, die, args.plan)
    for pin in pins:
        for layer, *_ in pin["shapes"]:
            if layer in (STRAP_LAYER,) or layer not in layers:
                sys.exit(f"abstract.py: pin {pin['name']} on {layer}")
    if any(pin["shapes"][0][1] != die[0] for pin in pins if pin["shapes"]):
        sys.exit("abstract.py: a signal pin is off the west edge")
    write_lef(args.out, design, units, die, pins, straps, layers)
    print(f"abstract.py: {design} {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(pins)} pins, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {STRAP_LAYER}")


if __name__ == "__main__":
    main()
