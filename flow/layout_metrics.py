#!/usr/bin/env python3
# =============================================================================
# layout_metrics.py
# Utilization, channels, SLVT share and M6 tracks of final layouts
# =============================================================================

import argparse
import json
import re
import sys

from check_floorplan import (M6_SHARE_MAX, NON_CELLS, Failure, check_channels, check_m6_tracks, read_def,
                             read_lef, read_text, utilization)

PARTITIONS = 4
SLVT_SHARE_MAX = 0.28

# The released grade's pending keys carry no grade, and every other grade's
# end in its own (layout_slvt_share_whole_top_1200), since both grades share
# one pending list
GRADES = ("1060", "1200")
RELEASED_GRADE = "1060"
UTILIZATION_START = 0.52
SLVT = re.compile(r"_ASAP7_75t_SL$")
LOGIC = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# -----------------------------------------------------------------------------
# Measures
# -----------------------------------------------------------------------------

def vt_count(layout):
    """Logic cells and SLVT cells of one level"""
    cells = slvt = 0
    for component in layout["components"].values():
        master = component["master"]
        if not LOGIC.search(master) or re.match(NON_CELLS, master):
            continue
        cells += 1
        slvt += bool(SLVT.search(master))
    return cells, slvt


def routed_m6(path, layout, part):
    """M6 tracks and nets that the router used over each partition"""
    text = read_text(path, "DEF")
    units = layout["units"]
    width, height = round(part["width"] * units), round(part["height"] * units)
    boxes = {name: (c["x"], c["y"], c["x"] + width, c["y"] + height)
             for name, c in layout["components"].items() if c["master"] == "fogbank_part"}
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    tracks = {name: set() for name in boxes}
    wires = {name: set() for name in boxes}
    for entry in nets.group(1).split(";") if nets else []:
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        for segment in re.findall(r"(?:ROUTED|NEW)\s+M6\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                                  entry):
            points = []
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 != y2:
                    continue
                for name, (bx1, by1, bx2, by2) in boxes.items():
                    if by1 <= y1 <= by2 and min(x1, x2) < bx2 and max(x1, x2) > bx1:
                        tracks[name].add(y1)
                        wires[name].add(found.group(1))
    return {name: (len(tracks[name]), len(wires[name])) for name in boxes}, bool(nets and "ROUTED" in nets.group(1))


def grade_key(key, grade):
    return key if grade == RELEASED_GRADE else f"{key}_{grade}"


def key_grade(key):
    found = re.search(r"_(\d{4})$", key)
    return found.group(1) if found and found.group(1) in GRADES else RELEASED_GRADE


def pending_rows(path):
    """Own rows of the pending list, by key; keys with a colon are sign-off's"""
    rows = {}
    for line in read_text(path, "pending list").splitlines():
        line = line.strip()
        if line and not line.startswith("#") and ":" not in line.split()[0]:
            rows[line.split()[0]] = line
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Measure the final layouts against their targets.")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-plan", required=True)
    parser.add_argument("--top-plan", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="cell, SRAM and partition LEF")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--grade", required=True, choices=GRADES)
    parser.add_argument("--estimate", action="store_true", help="placed data, figures are estimates")
    args = parser.parse_args()

    # Rows of metric, level, figure, target, and the miss if any. A target
    # in parentheses is reported, not held.
    rows = []
    try:
        masters = read_lef(args.lef)
        if "fogbank_part" not in masters:
            raise Failure("no LEF names fogbank_part")
        part_plan = json.loads(read_text(args.part_plan, "plan"))
        top_plan = json.loads(read_text(args.top_plan, "plan"))
        part = read_def(args.part_def)
        top = read_def(args.top_def)
        pending = pending_rows(args.pending)

        unknown = sorted({c["master"] for layout in (part, top) for c in layout["components"].values()
                          if c["master"] not in masters})
        if unknown:
            raise Failure(f"no LEF for masters {', '.join(unknown[:5])}")
        placed = [len(part["components"]), sum(c["master"] == "fogbank_part" for c in top["components"].values())]
        if placed[0] == 0 or placed[1] != PARTITIONS:
            raise Failure(f"{placed[0]} components in the partition and {placed[1]} partitions in the top")

        # Utilization
        start = f"({UTILIZATION_START:.0%} at start)"
        cells, free = utilization(part, part_plan, masters, part_plan["regions"]["partition"])
        rows.append(("utilization", "fogbank_part", f"{cells / free:.1%} ({cells:.0f} of {free:.0f} um2)", start, None))
        cells, free = utilization(top, top_plan, masters, top_plan["regions"]["top"])
        rows.append(("utilization", "top region", f"{cells / free:.1%} ({cells:.0f} of {free:.0f} um2)", start, None))
        cells, free = utilization(top, top_plan, masters, top_plan["core"])
        rows.append(("utilization", "whole top", f"{cells / free:.1%} ({cells:.0f} of {free:.0f} um2)", "(reported)",
                     None))

        # Channels
        figures = {}
        errors = check_channels(top, top_plan, masters, figures)
        if "channels_um" not in figures:
            raise Failure("; ".join(errors))
        limit = top_plan["limits"]["channel_max_um"]
        for index, channel in enumerate(figures["channels_um"]):
            west = "top region" if index == 0 else f"u_part{index - 1}"
            miss = None if 0 <= channel <= limit else f"{channel:.3f} um against {limit} um"
            rows.append((f"channel {index}", f"{west} to u_part{index}", f"{channel:.3f} um", f"<= {limit:g} um",
                         miss))

        # SLVT share
        part_cells, part_slvt = vt_count(part)
        top_cells, top_slvt = vt_count(top)
        whole_cells = top_cells + PARTITIONS * part_cells
        whole_slvt = top_slvt + PARTITIONS * part_slvt
        for level, count, slvt in (("fogbank_part", part_cells, part_slvt), ("fogbank_top", top_cells, top_slvt),
                                   ("whole top", whole_cells, whole_slvt)):
            if count == 0:
                raise Failure(f"{level} has no logic cells")
            share = slvt / count
            miss = None if share <= SLVT_SHARE_MAX else f"{share:.1%} against {SLVT_SHARE_MAX:.0%}"
            rows.append(("SLVT share", level, f"{share:.1%} ({slvt} of {count})", f"<= {SLVT_SHARE_MAX:.0%}", miss))

        # M6 tracks over the partitions
        errors = check_m6_tracks(top, masters, figures)
        routed, has_routes = routed_m6(args.top_def, top, masters["fogbank_part"])
        if not has_routes and not args.estimate:
            raise Failure(f"{args.top_def} holds no routed nets, so it is no final layout")
        for name in sorted(figures["free_m6_tracks"]):
            free = figures["free_m6_tracks"][name]
            demand = figures["m6_crossing_wires"].get(name, 0)
            miss = None
            if demand > M6_SHARE_MAX * free:
                miss = f"{demand} crossing wires on {free} free tracks"
            text = f"{free} free, {demand} crossing"
            if has_routes:
                used, nets = routed[name]
                text += f", {used} used by {nets} nets"
                if used > free:
                    miss = f"{used} M6 tracks used over {name}, {free} free"
            rows.append(("M6 tracks", name, text, f"crossing <= {M6_SHARE_MAX:.0%} of free", miss))
        if not has_routes:
            rows.append(("M6 tracks", "routed", "no routes in the top DEF", "(tracks used)", None))
        errors = [error for error in errors if "crossing" not in error and " wires cross " not in error]
        if errors:
            raise Failure("; ".join(errors))
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    except (KeyError, ValueError, TypeError, AttributeError) as error:
        print(f"FAIL  unreadable input: {error!r}")
        return 1

    # Table
    if args.estimate:
        print("ESTIMATE  placed layouts, not the final ones; no figure below is a sign-off figure")
    print(f"{'metric':<12} {'level':<22} {'figure':<50} {'target':<26} status")
    failed = False
    missed = set()
    for metric, level, figure, target, miss in rows:
        key = grade_key("layout_" + re.sub(r"[^a-z0-9]+", "_", f"{metric} {level}".lower()).strip("_"), args.grade)
        if target.startswith("("):
            status = "report"
        elif miss is None:
            status = "pass"
        elif key in pending:
            status = "pend"
            missed.add(key)
        else:
            status = "FAIL"
            failed = True
        print(f"{metric:<12} {level:<22} {figure:<50} {target:<26} {status}")
        if miss:
            print(f"{'':<12} {'':<22} {miss}, pending key {key}")
        if status == "pend":
            print(f"{'':<12} {'':<22} pending row: {pending[key]}")
    for key in sorted(pending):
        if key.startswith("layout_") and key_grade(key) == args.grade and key not in missed and not args.estimate:
            print(f"FAIL  nothing fails under the pending row {key}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
