#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path


class ParseError(Exception):
    pass


# LEF TOKENS
def tokens(path):
    found = []
    for line, text in enumerate(path.read_text().splitlines(), 1):
        for word in text.split("#", 1)[0].split():
            found.append((word, line))
    return found


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise ParseError("the file ends inside a statement")
        entry = self.words[self.index]
        self.index += 1
        return entry

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def statement(self):
        words = []
        while True:
            word, line = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, wanted):
        word, line = self.next()
        if word != wanted:
            raise ParseError(f"line {line}: expected {wanted}, found {word}")


def number(word, line):
    try:
        return Fraction(word)
    except ValueError:
        raise ParseError(f"line {line}: {word} is not a number")


# GEOMETRY
# A rectilinear polygon as the rectangles of its horizontal slabs.
def slabs(points, where):
    closed = points + points[:1]
    for (x0, y0), (x1, y1) in zip(closed, closed[1:]):
        if x0 != x1 and y0 != y1:
            raise ParseError(f"{where}: the polygon has a slanted edge")
    levels = sorted({y for x, y in points})
    rects = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        edges = sorted(x0 for (x0, y0), (x1, y1) in zip(closed, closed[1:])
                       if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        if len(edges) % 2:
            raise ParseError(f"{where}: the polygon is not closed")
        rects += [(left, bottom, right, top) for left, right in zip(edges[0::2], edges[1::2])]
    return rects


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(x, y, rects):
    return any(left < x < right and bottom < y < top for left, bottom, right, top in rects)


def microns(value):
    return f"{float(value):g}"


def box_text(rect):
    return " ".join(microns(value) for value in rect)


# DIE AREA
def read_die_area(path):
    units = None
    for line in path.open():
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        if line.lstrip().startswith("DIEAREA"):
            if units is None:
                raise ParseError(f"{path}: DIEAREA comes before UNITS")
            pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not re.fullmatch(r"\s*DIEAREA(\s*\(\s*-?\d+\s+-?\d+\s*\))+\s*;\s*", line) or len(pairs) < 2:
                raise ParseError(f"{path}: cannot read {line.strip()}")
            points = [(Fraction(int(x), units), Fraction(int(y), units)) for x, y in pairs]
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            return points
    raise ParseError(f"{path}: no DIEAREA")


# LEF MACRO
def read_geometry(reader, owner, shapes):
    layer = None
    while True:
        word, line = reader.next()
        if word == "END":
            return
        if word == "LAYER":
            words = reader.statement()
            if len(words) != 1:
                raise ParseError(f"line {line}: cannot parse LAYER {' '.join(words)}")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise ParseError(f"line {line}: {word} before any LAYER")
            values = [number(value, line) for value in reader.statement()]
            if word == "RECT" and len(values) == 4:
                x0, y0, x1, y1 = values
                rects = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
            elif word == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
                rects = slabs(list(zip(values[0::2], values[1::2])), f"line {line}")
            else:
                raise ParseError(f"line {line}: cannot parse {word} with {len(values)} numbers")
            shapes.append({"owner": owner, "layer": layer, "kind": word, "line": line,
                           "text": " ".join(microns(value) for value in values), "rects": rects})
        else:
            raise ParseError(f"line {line}: cannot parse {word} in {owner}")


def read_macro(reader, name, macro):
    while True:
        word, line = reader.next()
        if word == "END":
            end, line = reader.next()
            if end != name:
                raise ParseError(f"line {line}: END {end} closes MACRO {name}")
            return
        if word in ("FOREIGN", "CLASS", "SYMMETRY"):
            reader.statement()
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"line {line}: cannot parse SIZE {' '.join(words)}")
            macro["size"] = (number(words[0], line), number(words[2], line))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                raise ParseError(f"line {line}: cannot parse ORIGIN {' '.join(words)}")
            macro["origin"] = (number(words[0], line), number(words[1], line))
        elif word == "PIN":
            pin, line = reader.next()
            macro["pins"].append(pin)
            while True:
                word, line = reader.next()
                if word == "END":
                    end, line = reader.next()
                    if end != pin:
                        raise ParseError(f"line {line}: END {end} closes PIN {pin}")
                    break
                if word in ("DIRECTION", "USE", "SHAPE"):
                    reader.statement()
                elif word == "PORT":
                    read_geometry(reader, f"PIN {pin}", macro["shapes"])
                else:
                    raise ParseError(f"line {line}: cannot parse {word} in PIN {pin}")
        elif word == "OBS":
            read_geometry(reader, "OBS", macro["shapes"])
        else:
            raise ParseError(f"line {line}: cannot parse {word} in MACRO {name}")


def read_lef(path, name):
    reader = Reader(tokens(path))
    macro = None
    ended = False
    while reader.peek() is not None:
        word, line = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            while reader.peek() != "END":
                words = reader.statement()
                if words[:2] != ["DATABASE", "MICRONS"]:
                    raise ParseError(f"line {line}: cannot parse {' '.join(words)} in UNITS")
            reader.next()
            reader.expect("UNITS")
        elif word == "MACRO":
            macro_name, line = reader.next()
            current = {"size": None, "origin": (0, 0), "pins": [], "shapes": []}
            read_macro(reader, macro_name, current)
            if macro_name == name:
                macro = current
        elif word == "END":
            reader.expect("LIBRARY")
            ended = True
            if reader.peek() is not None:
                raise ParseError(f"line {reader.words[reader.index][1]}: text after END LIBRARY")
        else:
            raise ParseError(f"line {line}: cannot parse {word}")
    if not ended:
        raise ParseError("no END LIBRARY")
    if macro is None:
        raise ParseError(f"no MACRO {name}")
    return macro


# CHECK
def check(lef, def_path, name):
    die = read_die_area(def_path)
    macro = read_lef(lef, name)
    failures = []

    outline = slabs(die, str(def_path))
    xs = sorted({x for x, y in die})
    ys = sorted({y for x, y in die})
    notch = [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
             if not inside((x0 + x1) / 2, (y0 + y1) / 2, outline)]
    if not notch:
        failures.append(f"the die area of {def_path} leaves no notch")
    if macro["size"] != (xs[-1], ys[-1]) or macro["origin"] != (0, 0) or (xs[0], ys[0]) != (0, 0):
        size = " BY ".join(microns(value) for value in macro["size"]) if macro["size"] else "missing"
        failures.append(f"SIZE {size} with ORIGIN {box_text(macro['origin'])} is not the die area's "
                        f"bounding box {box_text((xs[0], ys[0], xs[-1], ys[-1]))}")

    for shape in macro["shapes"]:
        if shape["layer"] == "OVERLAP":
            continue
        for rect in shape["rects"]:
            hit = [cell for cell in notch if overlap(rect, cell)]
            if hit:
                failures.append(f"{shape['owner']} LAYER {shape['layer']} {shape['kind']} {shape['text']} "
                                f"(line {shape['line']}) reaches into the notch {box_text(hit[0])}")
                break

    outline_shapes = [shape for shape in macro["shapes"] if shape["owner"] == "OBS" and shape["layer"] == "OVERLAP"]
    obstructions = [shape for shape in macro["shapes"] if shape["owner"] == "OBS"]
    if not outline_shapes:
        failures.append("OBS has no LAYER OVERLAP outline")
    else:
        rects = [rect for shape in outline_shapes for rect in shape["rects"]]
        grid_x = sorted({value for rect in rects for value in (rect[0], rect[2])} | set(xs))
        grid_y = sorted({value for rect in rects for value in (rect[1], rect[3])} | set(ys))
        for x0, x1 in zip(grid_x, grid_x[1:]):
            for y0, y1 in zip(grid_y, grid_y[1:]):
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                if inside(*middle, rects) != inside(*middle, outline):
                    failures.append(f"the OVERLAP outline differs from the die area at {box_text((x0, y0, x1, y1))}")
        # OpenROAD drops every OBS shape after a layer that the technology LEF does not define.
        after = [shape for shape in obstructions[obstructions.index(outline_shapes[0]) + 1:]
                 if shape["layer"] != "OVERLAP"]
        for layer in dict.fromkeys(shape["layer"] for shape in after):
            line = next(shape["line"] for shape in after if shape["layer"] == layer)
            failures.append(f"OBS LAYER {layer} (line {line}) follows the OVERLAP outline")

    layers = list(dict.fromkeys(shape["layer"] for shape in obstructions if shape["layer"] != "OVERLAP"))
    return failures, macro, layers, notch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("def_file", type=Path, metavar="def", help="a DEF of the same block, for its DIEAREA")
    parser.add_argument("--macro", default="dwe_top")
    args = parser.parse_args()
    try:
        failures, macro, layers, notch = check(args.lef, args.def_file, args.macro)
    except (OSError, ParseError) as error:
        print(f"FAIL {args.lef}: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {args.lef}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.lef}: {len(macro['pins'])} pins and the obstructions of {', '.join(layers)} "
          f"stand clear of the notch {'; '.join(box_text(cell) for cell in notch)}, and OVERLAP gives the L")
    return 0


if __name__ == "__main__":
    sys.exit(main())
