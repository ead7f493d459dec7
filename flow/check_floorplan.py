#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Hold a placed level to its floorplan and scan plan
# =============================================================================

import argparse
import json
import re
import sys
import tomllib

ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E",
          "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNCHRONISER = r"(^|[./])u_(sync_|reset_sync|rst_sync)"
PASS_THROUGH = r"^(BUF|HB|INV)"
NON_CELLS = r"^(TAPCELL|FILLER|DECAP)"

# M6 wires over a partition that may use its free tracks, as a share
M6_SHARE_MAX = 0.5
M6_PITCH = 0.064
M6_OFFSET = 0.016
M6_HALF_WIDTH = 0.016
M6_SPACING = 0.040


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {what} {path}: {error.strerror}")


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise Failure(f"{path} has no {name} section")
    return found.group(1)


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    layout = {"units": int(units.group(1)), "die": [int(v) for v in die.groups()],
              "components": {}, "pins": {}, "nets": {}, "rows": []}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, count, _, step = (int(v) for v in row.groups())
        layout["rows"].append((x, y, x + count * step))

    for entry in section(text, "COMPONENTS", path).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        layout["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place and place.group(2) else None,
            "y": int(place.group(3)) if place and place.group(3) else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) for v in halo.groups()] if halo else None,
        }

    for entry in section(text, "PINS", path).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not found or re.search(r"\+\s+SPECIAL", entry):
            continue
        name, net, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", rest)
        layout["pins"][name] = {"net": net, "layers": layers,
                                "x": int(place.group(1)) if place else None,
                                "y": int(place.group(2)) if place else None}

    for entry in section(text, "NETS", path).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest)
        layout["nets"][name] = {"pins": [(a.replace("\\", ""), b) for a, b in connections], "wires": wires}
    return layout


def read_lef(paths):
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = []
                for layer_block in re.finditer(r"LAYER\s+(\w+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_block.group(2)):
                        rects.append((layer_block.group(1), *map(float, rect)))
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
            obstructions = []
            obs = re.search(r"\bOBS\b(.*?)\bEND\b", body, re.S)
            if obs:
                for layer_block in re.finditer(r"LAYER\s+(\w+)\s*;(.*?)(?=LAYER|$)", obs.group(1), re.S):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_block.group(2)):
                        obstructions.append((layer_block.group(1), *map(float, rect)))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "CORE", "pins": pins, "obs": obstructions}
    return masters


def read_config(path):
    settings = {}
    for name, value in re.findall(r"^export\s+(\w+)\s*\??=\s*(.*)$", read_text(path, "flow settings"), re.M):
        settings[name] = value.strip()
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            raise Failure(f"{path} does not set {name}")
    return settings


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        raise Failure(f"cannot read limits {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"cannot parse limits {path}: {error}")


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def union_area(boxes, clip):
    cx1, cy1, cx2, cy2 = clip
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = max(x1, cx1), max(y1, cy1), min(x2, cx2), min(y2, cy2)
        if x2 > x1 and y2 > y1:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({b[0] for b in clipped} | {b[2] for b in clipped})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            low = low if top is None else max(low, top)
            if high > low:
                covered += high - low
            top = high if top is None else max(top, high)
        area += covered * (right - left)
    return area


def pin_edge(master, orient):
    """Edge that holds a macro's signal pins"""
    xs = [(r[1] + r[3]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not xs:
        return None
    edge = "west" if sum(xs) / len(xs) < master["width"] / 2 else "east"
    flips = {"N": {}, "FS": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west"}}
    return flips.get(orient, {}).get(edge, edge)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_placed(layout, masters):
    unplaced = [n for n, c in layout["components"].items() if c["status"] == "UNPLACED"]
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if unknown:
        raise Failure(f"no LEF for masters {', '.join(unknown[:5])}")
    if unplaced:
        return [f"{len(unplaced)} instances unplaced, first {unplaced[0]}"]
    return []


def check_macros(layout, plan, masters):
    errors = []
    units = layout["units"]
    by_master = {}
    for name, component in layout["components"].items():
        if component["master"] in {m["master"] for m in plan["macros"]}:
            by_master.setdefault(component["master"], []).append(name)
    for item in plan["macros"]:
        names = sorted(by_master.get(item["master"], []), key=natural)
        if item["index"] >= len(names):
            errors.append(f"{item['master']} {item['index']} missing")
            continue
        name = names[item["index"]]
        component = layout["components"][name]
        if component["status"] != "FIXED":
            errors.append(f"{name} is {component['status']}, not FIXED")
        if (component["x"], component["y"]) != (round(item["x"] * units), round(item["y"] * units)):
            errors.append(f"{name} at ({component['x'] / units}, {component['y'] / units}), "
                          f"planned ({item['x']}, {item['y']})")
        if component["orient"] != ORIENT[item["orient"]]:
            errors.append(f"{name} orientation {component['orient']}, planned {ORIENT[item['orient']]}")
        edge = pin_edge(masters[item["master"]], component["orient"])
        if edge != item["pins"]:
            errors.append(f"{name} has its pins {edge}, planned {item['pins']}")
        halo = [round(v * units) for v in item["halo"]]
        if component["halo"] != halo:
            errors.append(f"{name} halo {component['halo']}, planned {halo}")
    return errors


def planned_keepouts(plan, units):
    """Planned macros with halos, in database units"""
    keepouts = []
    for item in plan["macros"]:
        west, south, east, north = item["halo"]
        keepouts.append((f"{item['master']} {item['index']}",
                         (round((item["x"] - west) * units), round((item["y"] - south) * units),
                          round((item["x"] + item["width"] + east) * units),
                          round((item["y"] + item["height"] + north) * units))))
    return keepouts


def check_halos(layout, plan, masters):
    """No cell and no row in a planned halo"""
    errors = []
    units = layout["units"]
    keepouts = planned_keepouts(plan, units)
    row_height = 270
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None:
            continue
        cx1, cy1 = component["x"], component["y"]
        cx2, cy2 = cx1 + round(master["width"] * units), cy1 + round(master["height"] * units)
        for macro, (x1, y1, x2, y2) in keepouts:
            if cx1 < x2 and cx2 > x1 and cy1 < y2 and cy2 > y1:
                errors.append(f"{name} lies in the halo of {macro}")
                break
        if len(errors) > 10:
            break
    for x1r, y, x2r in layout["rows"]:
        for macro, (x1, y1, x2, y2) in keepouts:
            if x1r < x2 and x2r > x1 and y < y2 and y + row_height > y1:
                errors.append(f"a row at y {y / units} reaches into the halo of {macro}")
                break
        if len(errors) > 10:
            break
    return errors


def utilization(layout, plan, masters, region):
    """Cells placed in a region over its free area"""
    units = layout["units"]
    rx1, ry1, rx2, ry2 = (round(v * units) for v in region)
    cells = 0.0
    boxes = [box for _, box in planned_keepouts(plan, units)]
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        if re.match(NON_CELLS, component["master"]) or component["x"] is None:
            continue
        if rx1 <= component["x"] < rx2 and ry1 <= component["y"] < ry2:
            cells += master["width"] * master["height"]
    free = ((rx2 - rx1) * (ry2 - ry1) - union_area(boxes, (rx1, ry1, rx2, ry2))) / units ** 2
    return cells, free


def check_utilization(layout, plan, masters, figures):
    errors = []
    low, high = plan["limits"]["utilization_band"]
    region_name = "partition" if plan["level"] == "fogbank_part" else "top"
    cells, free = utilization(layout, plan, masters, plan["regions"][region_name])
    share = cells / free if free > 0 else float("inf")
    figures[f"{region_name}_utilization"] = round(share, 4)
    if not low <= share <= high:
        errors.append(f"{region_name} utilization {share:.1%} outside {low:.0%} to {high:.0%}")
    if plan["level"] == "fogbank_top":
        cells, free = utilization(layout, plan, masters, plan["core"])
        figures["whole_top_utilization"] = round(cells / free, 4)
    return errors


def check_pins(layout, plan):
    errors = []
    die = layout["die"]
    margin = 1000
    for name, pin in layout["pins"].items():
        if pin["x"] is None:
            errors.append(f"pin {name} is not placed")
            continue
        sides = []
        if pin["x"] - die[0] < margin:
            sides.append("west")
        if die[2] - pin["x"] < margin:
            sides.append("east")
        if pin["y"] - die[1] < margin:
            sides.append("south")
        if die[3] - pin["y"] < margin:
            sides.append("north")
        planned = plan["sides"].get(name)
        if planned is None:
            errors.append(f"pin {name} has no planned side")
        elif planned not in sides:
            errors.append(f"pin {name} on {'/'.join(sides) or 'no edge'}, planned {planned}")
    missing = set(plan["sides"]) - set(layout["pins"])
    if missing:
        errors.append(f"{len(missing)} planned pins missing, first {sorted(missing)[0]}")

    # page and selection ports over the top region, clk over the middle
    if plan["level"] == "fogbank_top":
        units = layout["units"]
        region = plan["regions"]["top"]
        for name, pin in layout["pins"].items():
            if re.match(r"page_|sel_", name) and not region[0] * units <= pin["x"] <= region[2] * units:
                errors.append(f"pin {name} is not over the top region")
        clk = layout["pins"].get("clk")
        if clk and abs(clk["x"] - (die[0] + die[2]) / 2) > 0.05 * (die[2] - die[0]):
            errors.append("pin clk is not in the middle of the north edge")
    return errors[:20]


def check_layers(layout, settings, limits):
    errors = []
    top = limits.get("routing", {}).get("top_layer")
    if top is None:
        raise Failure("the limits give no routing top_layer")
    if settings["MIN_ROUTING_LAYER"] != "M2":
        errors.append(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}, locked M2")
    if settings["MAX_ROUTING_LAYER"] != top:
        errors.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, locked {top}")
    allowed = LAYER_ORDER[LAYER_ORDER.index("M2"):LAYER_ORDER.index(top) + 1]
    for name, pin in layout["pins"].items():
        for layer in pin["layers"]:
            if layer not in allowed:
                errors.append(f"pin {name} on {layer}, outside M2 to {top}")
    for name, net in layout["nets"].items():
        for layer in net["wires"]:
            if layer not in allowed:
                errors.append(f"net {name} routed on {layer}, outside M2 to {top}")
                break
    return errors[:20]


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def check_chains(layout, plan, figures):
    errors = []
    components = layout["components"]
    pin_net = {}
    for net, entry in layout["nets"].items():
        for inst, pin in entry["pins"]:
            pin_net[(inst, pin)] = net
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    stitched = [n for n in scan_flops if (n, "SI") in pin_net]
    if not scan_flops:
        return ["no scan flops"]
    if not stitched:
        figures["chains"] = "not stitched"
        return []

    def loads(net, seen=()):
        """Scan inputs and ports behind a net"""
        found = []
        for inst, pin in layout["nets"][net]["pins"]:
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI" or re.match(r"scan_in\[", pin):
                found.append((inst, pin))
            elif pin == "A" and re.match(PASS_THROUGH, components[inst]["master"]) and inst not in seen:
                out = pin_net.get((inst, "Y"))
                if out:
                    found += loads(out, seen + (inst,))
        return found

    own_ports = plan["limits"]["chain_ports"]
    part_ports = plan["limits"].get("partition_ports", [])
    ports = sorted(int(found.group(1)) for name in layout["pins"]
                   if (found := re.match(r"scan_in\[(\d+)\]$", name)))
    if ports != sorted(own_ports + part_ports):
        errors.append(f"scan_in ports {ports}, planned {sorted(own_ports + part_ports)}")

    lengths = []
    on_chain = set()
    for port in own_ports:
        if f"scan_in[{port}]" not in layout["pins"]:
            errors.append(f"no port scan_in[{port}]")
            continue
        net = layout["pins"][f"scan_in[{port}]"]["net"]
        length = 0
        last = None
        while True:
            following = [f for f in loads(net) if f[1] == "SI" or f == ("PIN", f"scan_out[{port}]")]
            if len(following) != 1:
                errors.append(f"chain {port} breaks after {length} flops at net {net}")
                break
            inst, pin = following[0]
            if inst == "PIN":
                break
            if inst in on_chain:
                errors.append(f"chain {port} loops at {inst}")
                break
            on_chain.add(inst)
            length += 1
            last = inst
            net = pin_net.get((inst, "QN"))
            if net is None:
                errors.append(f"chain {port} ends open at {inst}")
                break
        lengths.append(length)
        if last and re.search(SYNCHRONISER, last):
            errors.append(f"chain {port} ends on synchroniser flop {last}")

    synchronisers = [n for n in on_chain if re.search(SYNCHRONISER, n)]
    if synchronisers:
        errors.append(f"{len(synchronisers)} synchroniser flops on chains, first {synchronisers[0]}")
    if len(on_chain) != len(scan_flops):
        errors.append(f"{len(scan_flops) - len(on_chain)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {lengths} differ by more than one")
    figures["chain_ports"] = own_ports
    figures["chains"] = lengths

    # partition chains on the ports that the top's own leave, in name order
    partitions = sorted((n for n, c in components.items() if c["master"] == "fogbank_part"), key=natural)
    per_partition = len(part_ports) // len(partitions) if partitions else 0
    if per_partition * len(partitions) != len(part_ports):
        errors.append(f"{len(part_ports)} partition scan ports for {len(partitions)} partitions")
        return errors
    for index, name in enumerate(partitions):
        for chain in range(per_partition):
            port = part_ports[index * per_partition + chain]
            net = layout["pins"].get(f"scan_in[{port}]", {}).get("net")
            if net is None or (name, f"scan_in[{chain}]") not in loads(net):
                errors.append(f"scan_in[{port}] does not reach {name} scan_in[{chain}]")
            out = pin_net.get((name, f"scan_out[{chain}]"))
            if out is None or ("PIN", f"scan_out[{port}]") not in loads(out):
                errors.append(f"{name} scan_out[{chain}] does not reach scan_out[{port}]")
    if partitions:
        figures["partition_chains"] = len(part_ports)
    return errors


def check_chain_length(plan, figures):
    lengths = figures.get("chains")
    if not isinstance(lengths, list) or not lengths:
        return []
    if max(lengths) > plan["limits"]["chain_max"]:
        return [f"a chain holds {max(lengths)} flops, over {plan['limits']['chain_max']}"]
    return []


def read_pending(path):
    """Own keys from the pending list: rows whose key holds no colon"""
    keys = set()
    for line in read_text(path, "pending list").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            keys.add(key)
    return keys


def check_channels(layout, plan, masters, figures):
    errors = []
    units = layout["units"]
    parts = sorted(((c["x"], n) for n, c in layout["components"].items() if c["master"] == "fogbank_part"))
    if len(parts) != 4:
        return [f"{len(parts)} partitions placed, not 4"]
    width = round(masters["fogbank_part"]["width"] * units)
    edges = [round(plan["regions"]["top"][2] * units)] + [x + width for x, _ in parts]
    channels = [(x - edge) / units for (x, _), edge in zip(parts, edges)]
    figures["channels_um"] = channels
    for channel in channels:
        if channel > plan["limits"]["channel_max_um"] or channel < 0:
            errors.append(f"channel of {channel} um, limit {plan['limits']['channel_max_um']} um")
    return errors


def check_m6_tracks(layout, masters, figures):
    """Free M6 tracks against the wires crossing"""
    errors = []
    units = layout["units"]
    part = masters["fogbank_part"]
    blocked = []
    for pin in part["pins"].values():
        blocked += [r for r in pin["rects"] if r[0] == "M6"]
    blocked += [r for r in part["obs"] if r[0] == "M6"]
    full = [r for r in blocked if r[3] - r[1] >= part["width"] - 0.01]
    if len(full) != len(blocked):
        errors.append("the partition abstract blocks M6 other than with straps across it")
    if not blocked:
        errors.append("the partition abstract has no M6 straps")

    parts = sorted(((c["x"], n) for n, c in layout["components"].items() if c["master"] == "fogbank_part"))
    crossing = {}
    for net, entry in layout["nets"].items():
        reached = {inst for inst, _ in entry["pins"] if inst in dict((n, x) for x, n in parts)}
        for index, (_, name) in enumerate(parts):
            east = {n for _, n in parts[index + 1:]}
            if reached & east:
                crossing[name] = crossing.get(name, 0) + 1
    free_tracks = {}
    for x, name in parts:
        y0 = layout["components"][name]["y"] / units
        low, high = y0, y0 + part["height"]
        first = int((low - M6_OFFSET) / M6_PITCH) + 1
        free = 0
        track = first
        while M6_OFFSET + track * M6_PITCH < high:
            y = M6_OFFSET + track * M6_PITCH
            clear = all(y + M6_HALF_WIDTH + M6_SPACING <= y0 + r[2] or y - M6_HALF_WIDTH - M6_SPACING >= y0 + r[4]
                        for r in blocked)
            free += clear
            track += 1
        free_tracks[name] = free
        demand = crossing.get(name, 0)
        if demand > M6_SHARE_MAX * free:
            errors.append(f"{demand} wires cross {name} on {free} free M6 tracks, over {M6_SHARE_MAX:.0%}")
    figures["free_m6_tracks"] = free_tracks
    figures["m6_crossing_wires"] = crossing
    return errors


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--pending", help="pending list whose own rows mark known misses")
    args = parser.parse_args()

    figures = {}
    results = []
    try:
        plan = json.loads(read_text(args.plan, "plan"))
        settings = read_config(args.config)
        limits = read_limits(args.limits)
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        pending = read_pending(args.pending) if args.pending else set()

        results.append(("placement", check_placed(layout, masters)))
        results.append(("macros", check_macros(layout, plan, masters)))
        results.append(("halos", check_halos(layout, plan, masters)))
        results.append(("utilization", check_utilization(layout, plan, masters, figures)))
        results.append(("pins", check_pins(layout, plan)))
        results.append(("layers", check_layers(layout, settings, limits)))
        results.append(("chains", check_chains(layout, plan, figures)))
        results.append(("chain length", check_chain_length(plan, figures)))
        if plan["level"] == "fogbank_top":
            results.append(("channels", check_channels(layout, plan, masters, figures)))
            results.append(("m6 tracks", check_m6_tracks(layout, masters, figures)))
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    except (KeyError, ValueError, TypeError, AttributeError) as error:
        print(f"FAIL  unreadable input: {error!r}")
        return 1

    # A miss listed as pending is reported and does not fail the check, and a
    # pending row under which nothing fails is itself a failure.
    failed = False
    for name, errors in results:
        key = f"floorplan_{plan['level']}_{name.replace(' ', '_')}"
        if errors and key in pending:
            print(f"pend  {name} (pending as {key})")
        elif key in pending:
            print(f"FAIL  {name}: nothing fails under the pending row {key}")
            failed = True
        else:
            print(f"{'FAIL' if errors else 'pass'}  {name}")
            failed |= bool(errors)
        for error in errors:
            print(f"      {error}")
    for key, value in figures.items():
        print(f"      {key:<24} {value}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
