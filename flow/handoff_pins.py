#!/usr/bin/env python3
# =============================================================================
# handoff_pins.py
# LEF abstract's pins and size against its GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db

SUPPLY_USES = ("POWER", "GROUND")


def nm(value):
    """Microns to whole nanometres, the grid of the comparison"""
    return int(round(float(value) * 1000.0))


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"handoff_pins.py: cannot read {path}: {error}")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"handoff_pins.py: no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)", body, re.M)
    if not size or not foreign:
        sys.exit(f"handoff_pins.py: {path} has no SIZE or FOREIGN")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        sys.exit(f"handoff_pins.py: {path} has an origin other than 0 0")

    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        ports = []
        for port in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            rects = []
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    x1, y1, x2, y2 = (nm(word) for word in words[1:])
                    rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    sys.exit(f"handoff_pins.py: cannot read '{line.strip()}' in pin {pin} of {path}")
            ports.append(rects)
        if not ports or not all(ports):
            sys.exit(f"handoff_pins.py: pin {pin} of {path} has a port without shapes")
        pins.append({"name": pin, "use": use.group(1) if use else "SIGNAL", "ports": ports})
    if not pins:
        sys.exit(f"handoff_pins.py: no pins in {path}")
    return foreign.group(1), (nm(size.group(1)), nm(size.group(2))), pins


def read_layer_map(path):
    """LEF layer names to GDS layers, from the platform's KLayout technology"""
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(path).read())
    if not entries:
        sys.exit(f"handoff_pins.py: no layer map in {path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_gds(path, cell_name, layer_map, layers):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"handoff_pins.py: cannot read {path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"handoff_pins.py: no cell {cell_name} in {path}")
    scale = layout.dbu * 1000.0

    def index(name):
        if name not in layer_map:
            sys.exit(f"handoff_pins.py: the layer map has no {name}")
        return layout.find_layer(*layer_map[name])

    def box(shape):
        polygon = shape.polygon if not shape.is_box() else None
        if polygon is not None and not polygon.is_box():
            return None
        bbox = shape.bbox()
        return tuple(int(round(value * scale)) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top))

    boundary = []
    found = index("DIEAREA")
    if found is not None:
        boundary = [box(shape) for shape in cell.shapes(found).each()]

    shapes, labels, odd = [], [], []
    for layer in layers:
        for purpose in ("PIN", "LABEL"):
            found = index(f"{layer}.{purpose}")
            if found is None:
                continue
            for shape in cell.shapes(found).each():
                if shape.is_text():
                    text = shape.text
                    labels.append((layer, text.string, int(round(text.x * scale)), int(round(text.y * scale))))
                elif purpose == "PIN":
                    outline = box(shape)
                    if outline is None:
                        odd.append(layer)
                    else:
                        shapes.append((layer, *outline))
    return boundary, shapes, labels, odd


def inside(point, rect):
    return rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]


def contains(outer, inner):
    return outer[0] == inner[0] and outer[1] <= inner[1] and outer[2] <= inner[2] and \
        outer[3] >= inner[3] and outer[4] >= inner[4]


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's pins and size with its GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    args = parser.parse_args()

    design, size, pins = read_lef(args.lef)
    layer_map = read_layer_map(args.layer_map)
    metal = sorted({name.split(".")[0] for name in layer_map if name.endswith(".PIN")})
    boundary, shapes, labels, odd = read_gds(args.gds, design, layer_map, metal)
    faults = []
    notes = []

    # Size against the boundary
    if len(boundary) != 1 or boundary[0] is None:
        faults.append(f"{len(boundary)} boundary shapes in {design}, 1 expected")
    elif boundary[0] != (0, 0, size[0], size[1]):
        faults.append(f"boundary {boundary[0]} nm, LEF size {size[0]} x {size[1]} nm")
    if odd:
        faults.append(f"{len(odd)} pin shapes that are no rectangle, on {', '.join(sorted(set(odd)))}")

    # Every LEF rectangle is a pin shape, and each port carries its own name
    shape_set = set(shapes)
    rects = []
    for pin in pins:
        for number, port in enumerate(pin["ports"]):
            for rect in port:
                rects.append((pin["name"], rect))
                if rect not in shape_set:
                    faults.append(f"{pin['name']}: no pin shape on {rect[0]} at {rect[1:]} nm")
            names = {label[1] for label in labels if any(
                label[0] == rect[0] and inside(label[2:], rect) for rect in port)}
            if pin["name"] not in names:
                faults.append(f"{pin['name']}: no label in port {number + 1}")
            if names - {pin["name"]}:
                faults.append(f"{pin['name']}: port {number + 1} also labelled {', '.join(sorted(names - {pin['name']}))}")

    # Every label names a pin that the LEF has on its layer and place
    pin_names = {pin["name"]: pin for pin in pins}
    lef_layers = {rect[0] for _, rect in rects}
    for layer, name, x, y in labels:
        pin = pin_names.get(name)
        places = [rect for port in pin["ports"] for rect in port] if pin else []
        if any(rect[0] == layer and inside((x, y), rect) for rect in places):
            continue
        if pin and pin["use"] in SUPPLY_USES and not any(rect[0] == layer for rect in places):
            notes.append(layer)
            continue
        faults.append(f"label {name} on {layer} at ({x}, {y}) nm lies in no LEF pin of that name")

    # Every pin shape on a layer of the LEF's pins lies in one of them
    for shape in shapes:
        if shape[0] not in lef_layers:
            notes.append(shape[0])
            continue
        if not any(contains(rect, shape) for _, rect in rects):
            faults.append(f"pin shape on {shape[0]} at {shape[1:]} nm is in no LEF pin")

    signal = sum(1 for pin in pins if pin["use"] not in SUPPLY_USES)
    print(f"handoff_pins.py: {design}, LEF {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, "
          f"{signal} signal and {len(pins) - signal} supply pins in {len(rects)} rectangles; "
          f"GDS {len(shapes)} pin shapes and {len(labels)} labels on {', '.join(sorted({s[0] for s in shapes}))}")
    if notes:
        print(f"note: {len(notes)} supply pin shapes and labels on {', '.join(sorted(set(notes)))}, "
              f"layers that the abstract leaves out of its supply pins")
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if len(faults) > 20:
        print(f"FAIL  and {len(faults) - 20} more")
    if faults:
        sys.exit(1)
    print(f"PASS  {design}: every pin agrees in name, layer and place to 0.001 um, and the size with the boundary")


if __name__ == "__main__":
    main()
