#!/usr/bin/env python3
# =============================================================================
# compare_lef.py
# Outline and pins of two LEF views of one block
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Macro statements that a drop-in must keep, besides its pins
MACRO_KEYS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"}
PIN_KEYS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "MUSTJOIN", "PROPERTY"}
SHAPES = {"RECT", "POLYGON", "VIA"}
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SHOWN = 40


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

class Tokens:
    """Tokens of a LEF file with their line numbers"""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        if not text.strip():
            raise Failure(f"LEF {path} is empty")
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            self.items += [(token, number) for token in TOKEN.findall(line.split("#", 1)[0])]
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def take(self, inside):
        if self.index >= len(self.items):
            raise Failure(f"{self.path} ends inside {inside}, so it is truncated")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self, inside):
        """Tokens up to the next ';', without it"""
        words = []
        while True:
            token = self.take(inside)
            if token == ";":
                return words
            words.append(token)

    def fail(self, text):
        raise Failure(f"{self.path} line {self.line()}: {text}")


def number(tokens, word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        tokens.fail(f"'{word}' is no number")
    if not value.is_finite():
        tokens.fail(f"'{word}' is no number")
    return value


def read_shape(tokens, kind, words, layer):
    """One RECT, POLYGON or VIA as a comparable tuple"""
    if layer is None and kind != "VIA":
        tokens.fail(f"{kind} before any LAYER")
    mask = ()
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            tokens.fail(f"{kind} MASK without its number")
        mask, words = ("MASK", words[1]), words[2:]
    if kind == "RECT":
        if len(words) != 4:
            tokens.fail(f"RECT with {len(words)} coordinates cannot be parsed")
        x1, y1, x2, y2 = (number(tokens, word) for word in words)
        return (layer, kind, mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if kind == "POLYGON":
        if len(words) < 6 or len(words) % 2:
            tokens.fail(f"POLYGON with {len(words)} coordinates cannot be parsed")
        return (layer, kind, mask, tuple(number(tokens, word) for word in words))
    if len(words) != 3:
        tokens.fail("VIA cannot be parsed")
    return (layer, kind, mask, (number(tokens, words[0]), number(tokens, words[1]), words[2]))


def read_geometry(tokens, inside):
    """Shapes up to the END of a PORT or OBS, and that PORT's CLASS"""
    shapes = []
    layer = None
    port_class = None
    while True:
        keyword = tokens.take(inside)
        if keyword == "END":
            return shapes, port_class
        words = tokens.statement(inside)
        if keyword == "LAYER":
            if not words:
                tokens.fail("LAYER without a name")
            layer = " ".join(words)
        elif keyword in SHAPES:
            shapes.append(read_shape(tokens, keyword, words, layer))
        elif keyword == "CLASS" and inside.startswith("PORT") and len(words) == 1:
            port_class = words[0]
        else:
            tokens.fail(f"{keyword} in {inside} cannot be parsed")


def read_pin(tokens, name):
    inside = f"PIN {name}"
    attributes = {}
    ports = []
    while True:
        keyword = tokens.take(inside)
        if keyword == "END":
            closing = tokens.take(inside)
            if closing != name:
                tokens.fail(f"PIN {name} ends as {closing}")
            return {"attributes": attributes, "ports": ports}
        if keyword == "PORT":
            shapes, port_class = read_geometry(tokens, f"PORT of {inside}")
            if not shapes:
                tokens.fail(f"a PORT of {inside} holds no shape")
            ports.append((port_class, tuple(sorted(shapes, key=repr))))
            continue
        words = tokens.statement(inside)
        if keyword in PIN_KEYS or keyword.startswith("ANTENNA"):
            attributes.setdefault(keyword, []).append(" ".join(words))
        else:
            tokens.fail(f"{keyword} in {inside} cannot be parsed")


def read_macro(tokens, name):
    inside = f"MACRO {name}"
    macro = {"attributes": {}, "pins": {}, "obstructions": 0}
    while True:
        keyword = tokens.take(inside)
        if keyword == "END":
            closing = tokens.take(inside)
            if closing != name:
                tokens.fail(f"MACRO {name} ends as {closing}")
            return macro
        if keyword == "PIN":
            pin = tokens.take(inside)
            if pin in macro["pins"]:
                tokens.fail(f"PIN {pin} appears twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif keyword == "OBS":
            shapes, _ = read_geometry(tokens, f"OBS of {inside}")
            macro["obstructions"] += len(shapes)
        elif keyword in MACRO_KEYS or keyword == "PROPERTY":
            words = tokens.statement(inside)
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    tokens.fail("SIZE cannot be parsed")
                words = [number(tokens, words[0]), "BY", number(tokens, words[2])]
            elif keyword == "ORIGIN":
                if len(words) != 2:
                    tokens.fail("ORIGIN cannot be parsed")
                words = [number(tokens, word) for word in words]
            macro["attributes"].setdefault(keyword, []).append(tuple(words))
        else:
            tokens.fail(f"{keyword} in {inside} cannot be parsed")


def read_lef(path):
    """Macros of a LEF file by name. The file must end with END LIBRARY."""
    tokens = Tokens(path)
    macros = {}
    while True:
        keyword = tokens.peek()
        if keyword is None:
            raise Failure(f"{path} has no END LIBRARY, so it is truncated")
        tokens.take("the file")
        if keyword == "END":
            closing = tokens.take("the file")
            if closing != "LIBRARY":
                tokens.fail(f"END {closing} outside a MACRO")
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
            return macros
        if keyword == "MACRO":
            name = tokens.take("the file")
            if name in macros:
                tokens.fail(f"MACRO {name} appears twice")
            macros[name] = read_macro(tokens, name)
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            tokens.statement(keyword)
        else:
            tokens.fail(f"{keyword} cannot be parsed")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def text(value):
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value if item != ())
    return str(value)


def shape_text(shape):
    layer, kind, mask, coordinates = shape
    return " ".join(part for part in (kind, text(mask), f"on {layer}" if layer else "", text(coordinates)) if part)


def compare(first, second, labels):
    """Differences between two macros, and the counts compared"""
    differences = []
    one, two = labels

    for key in sorted(set(first["attributes"]) | set(second["attributes"])):
        left, right = first["attributes"].get(key, []), second["attributes"].get(key, [])
        if left != right:
            differences.append(f"{key}: {' / '.join(map(text, left)) or 'none'} in {one}, "
                               f"{' / '.join(map(text, right)) or 'none'} in {two}")

    pins = sorted(set(first["pins"]) & set(second["pins"]))
    for name in sorted(set(first["pins"]) - set(second["pins"])):
        differences.append(f"pin {name}: in {one} only")
    for name in sorted(set(second["pins"]) - set(first["pins"])):
        differences.append(f"pin {name}: in {two} only")

    shapes = 0
    for name in pins:
        left, right = first["pins"][name], second["pins"][name]
        for key in sorted(set(left["attributes"]) | set(right["attributes"])):
            values = (left["attributes"].get(key), right["attributes"].get(key))
            if values[0] != values[1]:
                differences.append(f"pin {name}: {key} {' / '.join(values[0] or ['none'])} in {one}, "
                                   f"{' / '.join(values[1] or ['none'])} in {two}")
        left_shapes = Counter(shape for _, port in left["ports"] for shape in port)
        right_shapes = Counter(shape for _, port in right["ports"] for shape in port)
        shapes += sum(left_shapes.values())
        for shape in sorted((left_shapes - right_shapes).elements(), key=repr):
            differences.append(f"pin {name}: {shape_text(shape)} in {one} only")
        for shape in sorted((right_shapes - left_shapes).elements(), key=repr):
            differences.append(f"pin {name}: {shape_text(shape)} in {two} only")
        if left_shapes == right_shapes and sorted(left["ports"], key=repr) != sorted(right["ports"], key=repr):
            differences.append(f"pin {name}: the same shapes form other ports "
                               f"({len(left['ports'])} in {one}, {len(right['ports'])} in {two})")
    return differences, len(pins), shapes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF views of one block.")
    parser.add_argument("--reference", required=True, help="LEF that the other must match")
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--labels", nargs=2, default=["reference", "candidate"], metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--macro", help="block to compare, by default the only MACRO of the reference")
    args = parser.parse_args()
    one, two = args.labels

    try:
        first = read_lef(args.reference)
        second = read_lef(args.candidate)
        name = args.macro
        if name is None:
            if len(first) != 1:
                raise Failure(f"{args.reference} holds {len(first)} macros, so one must be named")
            name = next(iter(first))
        for path, macros in ((args.reference, first), (args.candidate, second)):
            if name not in macros:
                raise Failure(f"{path} holds no MACRO {name}")
            if not macros[name]["pins"]:
                raise Failure(f"MACRO {name} of {path} holds no pin")
            if len(macros[name]["attributes"].get("SIZE", [])) != 1:
                raise Failure(f"MACRO {name} of {path} has no single SIZE")
        differences, pins, shapes = compare(first[name], second[name], args.labels)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    width, _, height = first[name]["attributes"]["SIZE"][0]
    print(f"LEF views of {name}")
    print(f"  {one:<10} {args.reference}")
    print(f"  {two:<10} {args.candidate}")
    print(f"{'size':<18} {width} by {height} um in {one}")
    print(f"{'pins compared':<18} {pins} ({len(first[name]['pins'])} in {one}, {len(second[name]['pins'])} in {two})")
    print(f"{'shapes compared':<18} {shapes}")
    print(f"{'obstructions':<18} {first[name]['obstructions']} and {second[name]['obstructions']} shapes, "
          "not compared")
    print(f"{'differences':<18} {len(differences)}")
    for difference in differences[:SHOWN]:
        print(f"  {difference}")
    if len(differences) > SHOWN:
        print(f"  {len(differences) - SHOWN} more")
    if differences:
        print(f"FAIL  {name}: {len(differences)} differences in outline or pins between {one} and {two}")
        return 1
    print(f"pass  {name}: outline and pins agree between {one} and {two}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
