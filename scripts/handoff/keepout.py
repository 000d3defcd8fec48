#!/usr/bin/env python3
# ============================================================================
# keepout.py : abstract obstructions opened over the keep-out
# ============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def def_keepout(path):
    """Die and placement blockage in the die's south-east corner, in DEF units."""
    units = None
    die = None
    keepout = None
    in_blockages = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in NUMBER.findall(line)]
                die = tuple(numbers[:4])
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[0] == "END" and words[1:2] == ["BLOCKAGES"]:
                break
            elif in_blockages and "PLACEMENT" in words and "RECT" in words:
                x1, y1, x2, y2 = (int(value) for value in NUMBER.findall(line)[-4:])
                if die and x2 == die[2] and y1 == die[1]:
                    keepout = (x1, y1, x2, y2)
    if units is None or die is None or keepout is None:
        sys.exit(f"keepout: no units, die area or south-east placement blockage in {path}")
    return units, die, keepout


def overlap_layer(path):
    """Name of the technology's layer of TYPE OVERLAP."""
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and words == ["TYPE", "OVERLAP"]:
                return name
            elif name and words == ["END", name]:
                name = None
    sys.exit(f"keepout: no layer of TYPE OVERLAP in {path}")


def obstructions(lines, macro, units):
    """Layers and rectangles of the macro's OBS in DEF units, in order, and
    the line range that the OBS block takes."""
    layers = []
    in_macro = False
    start = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and start is None and words == ["OBS"]:
            start = index
        elif start is not None and words[:1] == ["LAYER"] and len(words) == 2:
            layers.append((words[1], []))
        elif start is not None and words[:1] == ["RECT"] and len(words) == 5 and layers:
            layers[-1][1].append(tuple(round(float(value) * units) for value in words[1:5]))
        elif start is not None and words == ["END"]:
            return layers, start, index
        elif start is not None:
            sys.exit(f"keepout: line {index + 1} of the OBS is not a layer or rectangle: {line.strip()}")
        elif in_macro and words == ["END", macro]:
            break
    sys.exit(f"keepout: no OBS in macro {macro}")


def cut(rect, hole):
    """Pieces of rect outside hole: full-height columns west and east, then
    the middle column below and above."""
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = hole
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if x1 < a1:
        pieces.append((x1, y1, a1, y2))
    if a2 < x2:
        pieces.append((a2, y1, x2, y2))
    left, right = max(x1, a1), min(x2, a2)
    if y1 < b1:
        pieces.append((left, y1, right, b1))
    if b2 < y2:
        pieces.append((left, b2, right, y2))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, keepout = def_keepout(args.layout)
    overlap = overlap_layer(args.tech)
    with open(args.lef) as handle:
        lines = handle.readlines()
    layers, start, end = obstructions(lines, args.macro, units)
    if any(name == overlap for name, _ in layers):
        sys.exit(f"keepout: the abstract already has obstructions on {overlap}")

    # Writer's rectangles
    cut_layers = []
    before = 0
    after = 0
    for name, rects in layers:
        pieces = [piece for rect in rects for piece in cut(rect, keepout)]
        before += len(rects)
        after += len(pieces)
        if pieces:
            cut_layers.append((name, pieces))

    # Block outline
    cut_layers.append((overlap, cut(die, keepout)))

    def text(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    block = ["  OBS\n"]
    for name, rects in cut_layers:
        block.append(f"    LAYER {name} ;\n")
        for rect in rects:
            block.append("     RECT  " + " ".join(text(value) for value in rect) + " ;\n")
    block.append("  END\n")
    lines[start:end + 1] = block

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    box = "({} {}) ({} {})".format(*(text(value) for value in keepout))
    print(f"keep-out {box} um: {before} obstructions on {len(layers)} layers cut into {after}, "
          f"{overlap} as {len(cut_layers[-1][1])} rectangles")


if __name__ == "__main__":
    main()
