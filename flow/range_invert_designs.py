#!/usr/bin/env python3
# =============================================================================
# range_invert_designs.py
# Design descriptions of the range-invert ECO's patched copy
# =============================================================================
"""Writes the ECO's design descriptions from the released ones.

Each description names the copy's RTL, model and bench in place of the
released files and adds the copy's case folder to the bench data. A run whose
procedure has an ECO case (cases/PROCEDURE, the released case's traffic
followed by the ECO's) reads that case in place of the released one, so the
bench keeps its runs. The copy may be built in a scratch folder (--tree) and
moved to its place (--copy) afterwards. The descriptions always name the
place.
"""

import argparse
import json
import posixpath
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Released description, description of the copy
PAIRS = [
    ("design.json", "fogbank_top.json"),
    ("designs/fogbank_part.json", "fogbank_part.json"),
    ("designs/fogbank_top_1200.json", "fogbank_top_1200.json"),
    ("designs/fogbank_part_1200.json", "fogbank_part_1200.json"),
]

# What the copy holds of the project
COPIED_FOLDERS = ("rtl/", "model/", "tb/")
COPIED_FILES = ("tests/gen_cases.py",)

# The bench reads a case from this folder joined with its test argument
BENCH_CASES = "tests/cases"
CASE_FILES = ("packets.hex", "expected.hex")


class DesignError(Exception):
    pass


def copied(path):
    return path.startswith(COPIED_FOLDERS) or path in COPIED_FILES


def bench_runs(description):
    """Run names of the released bench, from its +test arguments"""
    runs = []
    for plusargs in description.get("bench", {}).get("plusargs", []):
        for word in plusargs.split():
            if word.startswith("+test="):
                runs.append(word[len("+test="):])
    return runs


def case_folders(cases, runs):
    """Every procedure folder under the copy's cases, sorted"""
    if not cases.is_dir():
        raise DesignError(f"no ECO case folder {cases}")
    folders = []
    for procedure in sorted(cases.iterdir()):
        if not procedure.is_dir():
            raise DesignError(f"{procedure} is not a run folder")
        if procedure.name not in runs:
            raise DesignError(f"{procedure.name} is not a run of the bench")
        for name in CASE_FILES:
            if not (procedure / name).is_file():
                raise DesignError(f"{procedure.name} has no {name}")
        folders.append(procedure.name)
    if not folders:
        raise DesignError(f"no ECO case in {cases}")
    return folders


def rewrite(path, source, copy, tree):
    """The copy's path for a released path, which must exist in both places"""
    if not copied(path):
        return path
    if not (ROOT / path).is_file():
        raise DesignError(f"{source} names {path}, which does not exist")
    if not (tree / path).is_file():
        raise DesignError(f"{source} names {path}, which the copy lacks")
    return f"{copy}/{path}"


def patched(source, copy, tree, folders):
    description = json.loads((ROOT / source).read_text())
    bench = description["bench"]

    description["files"] = [rewrite(path, source, copy, tree) for path in description["files"]]
    description["inc"] = [rewrite(path, source, copy, tree) for path in description["inc"]]
    if description.get("model"):
        description["model"] = rewrite(description["model"], source, copy, tree)

    bench["files"] = [rewrite(path, source, copy, tree) for path in bench["files"]]
    bench["inc"] = [rewrite(path, source, copy, tree) for path in bench["inc"]]
    bench["data"] = bench["data"] + [f"{copy}/cases"]
    plusargs = []
    for entry in bench["plusargs"]:
        words = []
        for word in entry.split():
            run = word[len("+test="):] if word.startswith("+test=") else None
            if run in folders:
                word = "+test=" + posixpath.relpath(f"{copy}/cases/{run}", BENCH_CASES)
            words.append(word)
        plusargs.append(" ".join(words))
    bench["plusargs"] = plusargs
    return json.dumps(description, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="the copy's place, relative to the project's root")
    parser.add_argument("--tree", help="where the copy stands now (default: --copy)")
    parser.add_argument("--pair", nargs=2, action="append", metavar=("RELEASED", "NAME"),
                        help="a released description and the name of the copy's (default: all four)")
    args = parser.parse_args()

    copy = posixpath.normpath(args.copy)
    tree = Path(args.tree or args.copy)
    if not tree.is_absolute():
        tree = Path.cwd() / tree
    pairs = args.pair or PAIRS

    try:
        runs = set()
        for source, _ in pairs:
            runs.update(bench_runs(json.loads((ROOT / source).read_text())))
        folders = case_folders(tree / "cases", runs)
        texts = [(name, patched(source, copy, tree, folders)) for source, name in pairs]
    except (OSError, KeyError, ValueError, DesignError) as error:
        print(f"FAIL  {error}")
        return 1

    out = tree / "designs"
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts:
        (out / name).write_text(text)
    print(f"wrote {len(texts)} descriptions, with ECO cases for {', '.join(folders)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
