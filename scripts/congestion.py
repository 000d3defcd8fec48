#!/usr/bin/env python3
# ============================================================================
# congestion.py : global-route congestion map and overflow check
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay


class DataError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise DataError(f"{path}: {error.strerror}")


def integers(fields, count=None):
    if count is not None and len(fields) != count:
        raise ValueError(fields)
    return [int(value) for value in fields]


# ============================================================================
# Gcell tables
# ============================================================================

def read_gcells(path):
    data = {"layers": {}, "tracks": {}, "blocks": [], "rules": set()}
    rows = {"capacity": {}, "usage": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        try:
            if key == "dbu":
                data["dbu"] = integers(fields[1:], 1)[0]
            elif key == "die":
                data["die"] = tuple(integers(fields[1:], 4))
            elif key in ("grid_x", "grid_y"):
                data[key] = np.array(integers(fields[1:]), dtype=np.int64)
            elif key == "routed_nets":
                data["routed_nets"] = integers(fields[1:], 1)[0]
            elif key == "layer":
                data["layers"][fields[1]] = (fields[2], integers(fields[3:], 1)[0])
            elif key == "tracks":
                data["tracks"][fields[1]] = np.array(integers(fields[2:]), dtype=np.int64)
            elif key == "block":
                data["blocks"].append((fields[1], fields[2], tuple(integers(fields[3:], 4))))
            elif key == "rule":
                data["rules"].add(fields[1])
            elif key in rows:
                values = np.array([float(value) for value in fields[3:]])
                rows[key].setdefault(fields[1], {})[int(fields[2])] = values
            else:
                raise ValueError(key)
        except (IndexError, ValueError):
            raise DataError(f"{path}:{number}: unreadable line: {line[:80]}")

    for key in ("dbu", "die", "grid_x", "grid_y", "routed_nets"):
        if key not in data:
            raise DataError(f"{path}: no '{key}' line")
    if not data["layers"]:
        raise DataError(f"{path}: no routing layers")
    shape = (len(data["grid_y"]), len(data["grid_x"]))
    for key, layers in rows.items():
        data[key] = {}
        for name in data["layers"]:
            if name not in data["tracks"]:
                raise DataError(f"{path}: no tracks of {name}")
            table = layers.get(name, {})
            if sorted(table) != list(range(shape[0])):
                raise DataError(f"{path}: {key} of {name} lacks rows")
            data[key][name] = np.array([table[y] for y in range(shape[0])])
            if data[key][name].shape != shape:
                raise DataError(f"{path}: {key} of {name} is not {shape[1]} gcells wide")
    return data


# ============================================================================
# Guides
# ============================================================================

def gcell_index(lines, coordinates):
    return np.searchsorted(lines, coordinates, side="right") - 1


# Each wire of a guide takes one track on every gcell edge that it crosses,
# kept at the gcell on the near side of the edge, as the router keeps it.
# Clock nets under the non-default rule count once as well, and the further
# tracks that their spacing takes stay in the router's usage.
def read_guides(path, gcells):
    layers = {name: index for index, name in enumerate(gcells["layers"])}
    boxes, layer_of, nets = [], [], []
    inside = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields == ["("] and not inside:
            inside = True
        elif fields == [")"] and inside:
            inside = False
        elif len(fields) == 1 and not inside:
            nets.append(fields[0])
        elif len(fields) == 5 and inside and fields[4] in layers:
            try:
                boxes.append(integers(fields[:4]))
            except ValueError:
                raise DataError(f"{path}:{number}: unreadable guide: {line.strip()}")
            layer_of.append(layers[fields[4]])
        else:
            raise DataError(f"{path}:{number}: unreadable guide: {line.strip()}")
    if not boxes:
        raise DataError(f"{path}: no guides")
    if len(nets) != gcells["routed_nets"]:
        raise DataError(f"{path}: {len(nets)} nets, the database has guides for "
                        f"{gcells['routed_nets']}")

    boxes = np.array(boxes, dtype=np.int64)
    layer_of = np.array(layer_of)
    grid_x, grid_y = gcells["grid_x"], gcells["grid_y"]
    x0 = gcell_index(grid_x, boxes[:, 0])
    x1 = gcell_index(grid_x, boxes[:, 2] - 1)
    y0 = gcell_index(grid_y, boxes[:, 1])
    y1 = gcell_index(grid_y, boxes[:, 3] - 1)
    die = gcells["die"]
    if (x0.min() < 0 or y0.min() < 0 or boxes[:, 2].max() > die[2]
            or boxes[:, 3].max() > die[3]):
        raise DataError(f"{path}: guides outside the die")

    # A wire from gcell a to gcell b takes the edges a to b - 1
    shape = (len(grid_y), len(grid_x))
    demand = {}
    for name, index in layers.items():
        mine = layer_of == index
        horizontal = gcells["layers"][name][0] == "HORIZONTAL"
        if horizontal:
            start, end, line, across = x0[mine], x1[mine], y0[mine], y1[mine] - y0[mine]
        else:
            start, end, line, across = y0[mine], y1[mine], x0[mine], x1[mine] - x0[mine]
        if across.any():
            raise DataError(f"{path}: {np.count_nonzero(across)} guides on {name} span "
                            f"gcells across the layer's direction")
        wire = end > start
        steps = np.zeros((shape[0] + 1, shape[1] + 1) if horizontal
                         else (shape[1] + 1, shape[0] + 1))
        np.add.at(steps, (line[wire], start[wire]), 1)
        np.add.at(steps, (line[wire], end[wire]), -1)
        wires = np.cumsum(steps, axis=1)[:-1, :-1]
        demand[name] = wires if horizontal else wires.T

    ruled = sum(1 for name in nets if name in gcells["rules"])
    return demand, len(nets), ruled


# ============================================================================
# Log and adjustments
# ============================================================================

LOG_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


# The last final congestion report of the log
def read_log(path):
    lines = read_text(path).splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise DataError(f"{path}: no final congestion report")
    report = {}
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Layer") or set(line.strip()) == {"-"}:
            continue
        match = LOG_ROW.match(line)
        if not match:
            raise DataError(f"{path}: unreadable report line: {line.strip()}")
        report[match[1]] = {"resource": int(match[2]), "demand": int(match[3]),
                            "max_h": int(match[4]), "max_v": int(match[5]),
                            "overflow": int(match[6])}
        if match[1] == "Total":
            break
    total = report.pop("Total", None)
    if total is None or not report:
        raise DataError(f"{path}: final congestion report without layers or total")
    return report, total


def read_adjustments(path):
    match = re.search(r"set\s+layer_adjustments\s*\{([^}]*)\}", read_text(path))
    if not match:
        raise DataError(f"{path}: no layer_adjustments")
    fields = match[1].split()
    try:
        if not fields or len(fields) % 2:
            raise ValueError(fields)
        return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}
    except ValueError:
        raise DataError(f"{path}: layer_adjustments is not a list of layers and shares")


# ============================================================================
# Figures by layer
# ============================================================================

def tracks_per_gcell(coordinates, lines, end):
    return np.diff(np.searchsorted(coordinates, np.append(lines, end), side="left"))


# The router keeps the tracks of each edge as capacity, and the wires with
# the tracks that blockages and adjustments take as usage. The tracks left
# to wires are therefore capacity less usage plus the guides' wires.
def layer_figures(gcells, demand, adjustments):
    figures = {}
    for name, (direction, _) in gcells["layers"].items():
        capacity = gcells["capacity"][name]
        if not capacity.any():
            continue
        usage = gcells["usage"][name]
        wires = demand[name]
        horizontal = direction == "HORIZONTAL"

        # The last gcell along the layer's direction holds no edge
        edges = np.ones(capacity.shape, dtype=bool)
        if horizontal:
            edges[:, -1] = False
            tracks = tracks_per_gcell(gcells["tracks"][name], gcells["grid_y"],
                                      gcells["die"][3])[:, None]
        else:
            edges[-1, :] = False
            tracks = tracks_per_gcell(gcells["tracks"][name], gcells["grid_x"],
                                      gcells["die"][2])[None, :]
        tracks = np.broadcast_to(tracks, capacity.shape)

        free = capacity - usage + wires
        overflow = np.maximum(usage - capacity, 0)

        # Where the router counted more tracks than the layer has, the wires
        # on the layer's own tracks lose the added ones, less the adjustment
        added = np.floor(np.maximum(capacity - tracks, 0) * (1.0 - adjustments.get(name, 0.0)))
        on_tracks = np.maximum(wires - np.maximum(free - added, 0), 0)

        figures[name] = {
            "horizontal": horizontal,
            "free": free,
            "wires": wires,
            "overflow": overflow,
            "beyond_usage": int(np.count_nonzero(wires > usage)),
            "resource": int(free[edges].sum()),
            "demand": int(wires.sum()),
            "total": int(overflow.sum()),
            "max": int(overflow.max()),
            "router_tracks": float(capacity[edges].mean()),
            "layer_tracks": float(tracks[edges].mean()),
            "on_tracks": int(on_tracks.sum()),
        }
    return figures


# ============================================================================
# Check against the log
# ============================================================================

def compare(figures, report, total, adjustments):
    header = (f"{'Layer':<10} {'Held':>5} {'Resource':>17} {'Demand':>17} {'Overflow':>13} "
              f"{'Largest':>9} {'Tracks a gcell':>14} {'Overflow on':>12}")
    lines = [header,
             f"{'':<10} {'back':>5} {'log':>8} {'map':>8} {'log':>8} {'guides':>8} "
             f"{'log':>6} {'map':>6} {'log':>4} {'map':>4} {'router':>7} {'layer':>6} "
             f"{'layer tracks':>12}",
             "-" * len(header)]
    failures = []
    notes = []

    if set(figures) != set(report):
        failures.append(f"layers of the map {sorted(figures)} are not the log's "
                        f"{sorted(report)}")
    for name in [name for name in report if name in figures]:
        mine, log = figures[name], report[name]
        largest = log["max_h"] if mine["horizontal"] else log["max_v"]
        crosswise = log["max_v"] if mine["horizontal"] else log["max_h"]
        lines.append(f"{name:<10} {adjustments.get(name, 0.0):>5.2f} {log['resource']:>8} "
                     f"{mine['resource']:>8} {log['demand']:>8} {mine['demand']:>8} "
                     f"{log['overflow']:>6} {mine['total']:>6} {largest:>4} {mine['max']:>4} "
                     f"{mine['router_tracks']:>7.1f} {mine['layer_tracks']:>6.1f} "
                     f"{mine['on_tracks']:>12}")
        if mine["total"] != log["overflow"]:
            failures.append(f"{name}: overflow {mine['total']} against {log['overflow']} "
                            f"in the log")
        if mine["max"] != largest or crosswise != 0:
            failures.append(f"{name}: largest overflow {mine['max']} against "
                            f"{log['max_h']} / {log['max_v']} in the log")
        if mine["demand"] > log["demand"]:
            failures.append(f"{name}: guides hold {mine['demand']} tracks of wires against "
                            f"a demand of {log['demand']} in the log")
        if mine["beyond_usage"]:
            failures.append(f"{name}: guides hold more wires than the gcell grid's usage on "
                            f"{mine['beyond_usage']} edges, so the two are not of one route")
        if mine["router_tracks"] > mine["layer_tracks"] + 0.05:
            notes.append(f"{name}: the router counted {mine['router_tracks']:.1f} tracks a "
                         f"gcell where the layer has {mine['layer_tracks']:.1f}. On the "
                         f"layer's tracks the same wires would overflow by about "
                         f"{mine['on_tracks']}.")

    overflow = sum(mine["total"] for mine in figures.values())
    lines.append("-" * len(header))
    lines.append(f"{'Total':<10} {'':>5} {total['resource']:>8} "
                 f"{sum(mine['resource'] for mine in figures.values()):>8} "
                 f"{total['demand']:>8} {sum(mine['demand'] for mine in figures.values()):>8} "
                 f"{total['overflow']:>6} {overflow:>6}")
    if overflow != total["overflow"]:
        failures.append(f"total overflow {overflow} against {total['overflow']} in the log")
    return lines, notes, failures


# ============================================================================
# Picture
# ============================================================================

BLACK = 0x000000
PARTITION_COLOR = 0x1F5FBF
MACRO_COLOR = 0x505050
BLOCKED_COLOR = 0xD0D0D0

# Wires over the free tracks of all layers, then overflow in tracks summed
# over the layers
USAGE_BINS = [(0.3, "30 to 50%", 0xFFF9DC), (0.5, "50 to 70%", 0xFFE98A),
              (0.7, "70 to 90%", 0xFDB452), (0.9, "90 to 100%", 0xF07C2C)]
OVERFLOW_BINS = [(1, "1 to 2", 0xD7301F), (3, "3 to 5", 0x99000D), (6, "6 or more", 0x4A0010)]


def classify(figures, shape):
    free = np.zeros(shape)
    wires = np.zeros(shape)
    overflow = np.zeros(shape)
    for mine in figures.values():
        free += np.maximum(mine["free"], 0)
        wires += mine["wires"]
        overflow += mine["overflow"]
    usage = np.divide(wires, free, out=np.zeros(shape), where=free > 0)

    classes = np.full(shape, -1)
    for number, (limit, _, _) in enumerate(USAGE_BINS):
        classes[usage >= limit] = number
    for number, (limit, _, _) in enumerate(OVERFLOW_BINS, len(USAGE_BINS)):
        classes[overflow >= limit] = number
    classes[(free == 0) & (wires == 0)] = len(USAGE_BINS) + len(OVERFLOW_BINS)
    return classes, overflow


def draw(path, level, stage, gcells, classes, overflow, partition, width_px):
    grid_x, grid_y = gcells["grid_x"], gcells["grid_y"]
    die = gcells["die"]
    unit = gcells["dbu"]
    x_edges = np.append(grid_x, die[2])
    y_edges = np.append(grid_y, die[3])

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 1.0 / unit
    cell = layout.create_cell(f"{level}_congestion")

    # Layers from the top of the picture down, each with fill, frame, hollow
    # and width. The view draws higher layer numbers over lower ones.
    styles = [(BLACK, BLACK, False, 1), (PARTITION_COLOR, PARTITION_COLOR, False, 1)]
    styles += [(color, color, False, 1) for _, _, color in OVERFLOW_BINS]
    styles += [(BLACK, BLACK, True, 2), (PARTITION_COLOR, PARTITION_COLOR, True, 1),
               (MACRO_COLOR, MACRO_COLOR, True, 1)]
    styles += [(color, color, False, 1) for _, _, color in USAGE_BINS]
    styles += [(BLOCKED_COLOR, BLOCKED_COLOR, False, 1)]
    layers = [layout.layer(len(styles) - number, 0) for number in range(len(styles))]
    text_layer, label_layer = layers[:2]
    outlines = 2 + len(OVERFLOW_BINS)
    outline, partitions, macros = layers[outlines:outlines + 3]
    class_layers = layers[outlines + 3:-1] + layers[2:outlines] + layers[-1:]

    # Gcells by class
    for number, target in enumerate(class_layers):
        rows, columns = np.nonzero(classes == number)
        region = db.Region()
        for box in zip(x_edges[columns], y_edges[rows], x_edges[columns + 1],
                       y_edges[rows + 1]):
            region.insert(db.Box(*(int(value) for value in box)))
        cell.shapes(target).insert(region.merged())

    size = max(die[2] - die[0], die[3] - die[1])
    text_height = 0.022 * size / unit
    font = db.TextGenerator.default_generator()

    def text(string, x, y, scale=1.0, target=text_layer):
        shapes = font.text(string, layout.dbu, scale * text_height)
        cell.shapes(target).insert(shapes.moved(int(x), int(y)))

    # Die, blocks and names
    cell.shapes(outline).insert(db.Box(*die))
    for name, master, box in gcells["blocks"]:
        if master == partition:
            cell.shapes(partitions).insert(db.Box(*box))
            text(name, box[0] + 0.02 * size, box[3] - 0.05 * size, target=label_layer)
        else:
            cell.shapes(macros).insert(db.Box(*box))

    # Title
    text(f"{level} {stage} global route", die[0], die[3] + 0.06 * size, 1.3)
    text(f"overflow {int(overflow.sum()):,} tracks in {np.count_nonzero(overflow):,} gcells",
         die[0], die[3] + 0.025 * size)

    # Legend right of the die
    left = die[2] + 0.05 * size
    step = 1.9 * text_height * unit
    patch = int(1.3 * text_height * unit)
    entries = [("wires over free tracks,", None), ("all layers", None)]
    entries += [(label, number) for number, (_, label, _) in enumerate(USAGE_BINS)]
    entries += [(None, None), ("overflow in tracks,", None), ("sum of layers", None)]
    entries += [(label, number) for number, (_, label, _) in
                enumerate(OVERFLOW_BINS, len(USAGE_BINS))]
    entries += [(None, None), ("no free track", len(class_layers) - 1), (None, None),
                (f"gcell {(grid_x[1] - grid_x[0]) / unit:g} um", None)]
    y = die[3] - step
    for label, number in entries:
        if label is None:
            y += 0.5 * step
        elif number is None:
            text(label, left, y)
        else:
            swatch = db.Box(int(left), int(y), int(left) + patch, int(y) + patch)
            cell.shapes(class_layers[number]).insert(swatch)
            cell.shapes(outline).insert(swatch)
            text(label, left + 1.6 * patch, y)
        y -= step

    # View
    view.select_cell(cell.cell_index(), index)
    view.add_missing_layers()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        fill, frame, hollow, width = styles[len(styles) - properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.set_layer_properties(entry, properties)
        entry.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    area = cell.dbbox().enlarged(0.02 * size / unit)
    height_px = int(round(width_px * area.height() / area.width()))
    view.save_image_with_options(str(path), width_px, height_px, 0, 2, 0, area, False)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="6_groute")
    parser.add_argument("--gcells", required=True, help="gcell tables of the saved stage")
    parser.add_argument("--guides", required=True, help="guides of the saved stage")
    parser.add_argument("--log", required=True, help="log of the stage's last global route")
    parser.add_argument("--adjustments", required=True, help="the level's adjustments.tcl")
    parser.add_argument("--partition", default="", help="master of the hardened blocks")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", help="PNG of the map, written when the check passes")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        adjustments = read_adjustments(args.adjustments)
        report, total = read_log(args.log)
        gcells = read_gcells(args.gcells)
        demand, nets, ruled = read_guides(args.guides, gcells)
    except DataError as error:
        text = f"FAIL  {args.level} congestion map: {error}\n"
        Path(args.report).write_text(text)
        print(text, end="")
        return 1

    figures = layer_figures(gcells, demand, adjustments)
    table, notes, failures = compare(figures, report, total, adjustments)
    shape = (len(gcells["grid_y"]), len(gcells["grid_x"]))
    classes, overflow = classify(figures, shape)
    if not failures and args.out:
        draw(args.out, args.level, args.stage, gcells, classes, overflow, args.partition,
             args.width)

    lines = [f"{args.level} {args.stage}: {shape[1]} x {shape[0]} gcells, guides of {nets} "
             f"nets ({ruled} under the non-default rule), log {args.log}", ""]
    lines += table
    lines += ["", f"Gcells with overflow: {np.count_nonzero(overflow)}, at most "
                  f"{int(overflow.max())} tracks summed over the layers."]
    if ruled:
        lines.append("Resource and demand of the map count each wire of a net under the "
                     "non-default rule as one track, the log as the tracks that its "
                     "spacing takes.")
    lines += notes
    lines += [""] + [f"FAIL  {failure}" for failure in failures]
    seconds = time.monotonic() - start
    if failures:
        plural = "s" if len(failures) > 1 else ""
        lines.append(f"FAIL  {args.level} congestion map, {len(failures)} disagreement{plural} "
                     f"with the log or the database ({seconds:.1f} s)")
    else:
        lines.append(f"PASS  {args.level} congestion map, overflow {total['overflow']} as in "
                     f"the log ({seconds:.1f} s)")

    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
