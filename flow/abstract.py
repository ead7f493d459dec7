#!/usr/bin/env python3
# =============================================================================
# abstract.py
# Partition LEF abstract that leaves M6 open between straps
# =============================================================================

import argparse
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


def read_def(path):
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
        if not shapes:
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


def main():
    parser = argparse.ArgumentParser(description="Write the partition's LEF abstract from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = set(re.findall(r"^LAYER\s+(\S+)", open(args.tech_lef).read(), re.M))
    design, units, die, pins, straps = read_def(args.def_file)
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
