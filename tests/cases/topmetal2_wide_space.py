#!/usr/bin/env python3
# ============================================================================
# topmetal2_wide_space.py : bad and good inputs of topmetal2_rules.py
# ============================================================================
#
# Writes small GDS files, each with one top cell of the given name and
# TopMetal2 lines side by side, on the layer that the flow's map gives
# TopMetal2's wires. Each bad layout breaks TM2.bR once, between lines that
# keep the main rule's 2 um; the good one keeps the rule everywhere.
#
#   wide_narrow_bad  a 6 um and a 2 um line, 2 um apart over 100 um
#   wide_wide_bad    two 6 um lines, 2 um apart over 100 um, the case that
#                    the kit's deck passes
#   good             two 6 um lines 5 um apart over 100 um; two 6 um lines
#                    2 um apart over a run of 50 um, which the rule leaves
#                    out; two 5 um lines 2 um apart over 100 um, neither of
#                    them wider than 5 um

import argparse
from pathlib import Path

import klayout.db as db


def layer_of(map_path):
    for line in Path(map_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise SystemExit(f"{map_path}: no wire layer of TopMetal2")


def write(path, topcell, number, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(topcell)
    layer = layout.layer(*number)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    number = layer_of(args.map)
    write(out / "wide_narrow_bad.gds", args.topcell, number,
          [(0.0, 0.0, 6.0, 100.0), (8.0, 0.0, 10.0, 100.0)])
    write(out / "wide_wide_bad.gds", args.topcell, number,
          [(0.0, 0.0, 6.0, 100.0), (8.0, 0.0, 14.0, 100.0)])
    write(out / "good.gds", args.topcell, number,
          [(0.0, 0.0, 6.0, 100.0), (11.0, 0.0, 17.0, 100.0),
           (40.0, 0.0, 46.0, 50.0), (48.0, 0.0, 54.0, 50.0),
           (80.0, 0.0, 85.0, 100.0), (87.0, 0.0, 92.0, 100.0)])


if __name__ == "__main__":
    main()
