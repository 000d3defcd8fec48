#!/usr/bin/env python3
# ============================================================================
# topmetal2_rules.py : the kit's recommended TopMetal2 spacing rule on a GDS
# ============================================================================
#
# Rule TM2.bR of the kit's layout rules (section 5.25, TopMetal2), one of its
# recommended rules: the space of TopMetal2 lines is at least 5.0 um where
# at least one of them is wider than 5.0 um and their parallel run is more
# than 50.0 um. The sign-off command's DRC runs the kit's main and extra
# rules, not the recommended ones. The kit's KLayout deck does run TM2.bR
# when asked, but it finds no marker between two lines that are both wider
# than 5.0 um (seen on two 6 um lines 2 um apart over 100 um), which is the
# case of the top's supply straps. This script therefore checks the rule
# itself, with the kit's values and the deck's reading of "wider": the parts
# of TopMetal2 that an opening by half the width leaves.
#
# It reads the drawing layer of TopMetal2 from the flow's layer map, merges
# the top cell's shapes through the hierarchy, and measures the space from
# the edges of the wide parts to every TopMetal2 edge. A pair of edges is a
# marker where they face each other closer than the space over a projection
# longer than the run. It fails on any marker, and when the GDS, its top
# cell, the layer or the rule's values are missing, or the layer is empty.
# The design draws no inductor, so the rule's exception inside IND regions
# does not arise.

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

RULE = "TM2.bR"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def drawing_layer(map_path, name):
    """The GDS layer and datatype that the layer map gives a metal's wires."""
    try:
        lines = Path(map_path).read_text().splitlines()
    except OSError as error:
        fail(f"layer map {map_path} can't be read: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"layer map {map_path} gives no wire layer of {name}")


def rule_values(path):
    """Width, run and space of TM2.bR (um), from the kit's rule values."""
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"rule values {path} can't be read: {error}")
    rules = data.get("drc_rules", data)
    keys = {"width": "TM2_bR_w", "run": "TM2_bR_cr", "space": "TM2_bR"}
    values = {}
    for what, key in keys.items():
        if key not in rules:
            fail(f"rule values {path} have no {key}")
        values[what] = float(rules[key])
    return values


def markers(layout, top, layer, values):
    """The facing edge pairs that break the rule, one a place."""
    dbu = layout.dbu
    to_dbu = lambda value: int(round(value / dbu))
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    half = to_dbu(values["width"] / 2)
    wide = metal.sized(-half).sized(half) & metal
    # Only the wide parts' edges on the metal's outline: where a wide part
    # meets a narrow one, its cut line lies inside the metal
    outline = metal.edges()
    wide_edges = wide.edges() & outline
    pairs = wide_edges.separation_check(outline, to_dbu(values["space"]), False,
                                          db.Metrics.Euclidian, None, to_dbu(values["run"]) + 1, None)
    # Two wide lines give the pair once from each side
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        places[(box.left, box.bottom, box.right, box.top)] = box
    return metal, wide, sorted(places.values(), key=lambda box: (box.left, box.bottom))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--level", required=True, help="name in the report lines")
    parser.add_argument("--map", required=True, help="the flow's GDS layer map")
    parser.add_argument("--rules", required=True, help="the kit's rule values (JSON)")
    parser.add_argument("--show", type=int, default=8, help="markers printed")
    args = parser.parse_args()

    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"{args.level}: GDS {gds} is missing")
    number = drawing_layer(args.map, "TopMetal2")
    values = rule_values(args.rules)
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"{args.level}: GDS {gds} can't be read: {error}")
    top = layout.cell(args.topcell)
    if top is None:
        fail(f"{args.level}: GDS {gds} has no cell {args.topcell}")
    layer = layout.find_layer(*number)
    if layer is None:
        fail(f"{args.level}: GDS {gds} has no layer {number[0]}/{number[1]} (TopMetal2)")

    metal, wide, places = markers(layout, top, layer, values)
    if metal.is_empty():
        fail(f"{args.level}: TopMetal2 ({number[0]}/{number[1]}) is empty in {args.topcell}")
    print(f"      {args.level}: TopMetal2 {number[0]}/{number[1]}: {metal.count()} merged polygons, "
          f"{wide.count()} wide parts (over {values['width']:.1f} um); rule {RULE}: space "
          f"{values['space']:.1f} um over a run of more than {values['run']:.1f} um")
    for box in places[:args.show]:
        center = box.center()
        print(f"      {RULE} marker at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}) um, "
              f"space {min(box.width(), box.height()) * layout.dbu:.2f} um over "
              f"{max(box.width(), box.height()) * layout.dbu:.2f} um")
    if len(places) > args.show:
        print(f"      and {len(places) - args.show} more")
    count = len(places)
    verdict = "PASS" if count == 0 else "FAIL"
    print(f"{verdict}  {args.level}:topmetal2/{RULE}  {count} marker{'' if count == 1 else 's'} "
          f"in {gds.name}")
    sys.exit(0 if count == 0 else 1)


if __name__ == "__main__":
    main()
