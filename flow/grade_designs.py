#!/usr/bin/env python3
# =============================================================================
# grade_designs.py
# Design descriptions of the 1.2 GHz grade, written from the released grade's
# =============================================================================
"""Writes designs/fogbank_top_1200.json and designs/fogbank_part_1200.json.

The 1.2 GHz grade has the same RTL, bench and macros as the 1.06 GHz grade;
only the period of clk differs. The sign-off command runs the bench at the
first clock's period, so each grade needs a description of its own. These two
files are generated from design.json and designs/fogbank_part.json, which stay
the only ones edited by hand, and are committed with this generator.

    grade_designs.py            write both files
    grade_designs.py --check    fail if a committed file differs from what
                                the generator writes
"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Source description, generated description
PAIRS = [
    ("design.json", "designs/fogbank_top_1200.json"),
    ("designs/fogbank_part.json", "designs/fogbank_part_1200.json"),
]

CLOCK = "clk"
PERIOD_NS = 0.833


def graded(source):
    """The source description with clk at the grade's period"""
    design = json.loads(source)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"expected one clock on port {CLOCK}, found {len(clocks)}")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    status = 0
    for source, target in PAIRS:
        try:
            text = graded((ROOT / source).read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL  {source}: {error}")
            status = 1
            continue
        path = ROOT / target
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"FAIL  {target} differs from what {Path(__file__).name} writes from {source}")
                status = 1
            else:
                print(f"PASS  {target} matches {source} with {CLOCK} at {PERIOD_NS} ns")
        else:
            path.write_text(text)
            print(f"wrote {target}")
    return status


if __name__ == "__main__":
    sys.exit(main())
