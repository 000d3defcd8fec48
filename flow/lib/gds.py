# ============================================================================
# gds.py : stream a level's DEF to GDS and merge layouts
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys

import klayout.db as db

# ============================================================================
# Layer map
# ============================================================================

# The map gives each metal its drawing, pin and label layer. Cut layers
# carry only the VIA purpose.
class LayerMap:

    def __init__(self, path):
        self.drawing = {}
        self.pin     = {}
        self.label   = {}
        self.cut     = {}
        self.die     = None
        for line in open(path):
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, layer, datatype = fields
            number = (int(layer), int(datatype))
            if name == "NAME":
                self.label[purposes.split("/")[0]] = number
                continue
            if name == "DIEAREA":
                self.die = number
                continue
            purposes = purposes.split(",")
            if "NET" in purposes:
                self.drawing[name] = number
            elif "PIN" in purposes and "VIA" not in purposes:
                self.pin[name] = number
            elif "VIA" in purposes:
                self.cut[name] = number

    def routing_layers(self):
        return set(self.drawing)


# ============================================================================
# DEF contents
# ============================================================================

# Counts that the streamed layout must reproduce, read from the DEF text.
class DefSummary:

    def __init__(self, path, via_names, layer_names):
        self.design      = None
        self.masters     = collections.Counter()
        self.pins        = collections.defaultdict(set)
        self.pin_shapes  = collections.Counter()
        self.wire_layers = collections.Counter()
        self.vias        = 0
        self.via_names   = set(via_names)
        section = None
        pin     = None
        with open(path) as stream:
            for line in stream:
                tokens = line.split()
                if not tokens:
                    continue
                head = tokens[0]
                if head == "DESIGN":
                    self.design = tokens[1]
                    continue
                if head == "END" and len(tokens) > 1:
                    section = None
                    continue
                if head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[-1] == ";":
                    section = head
                    continue
                if section == "VIAS" and head == "-":
                    self.via_names.add(tokens[1])
                elif section == "COMPONENTS" and head == "-":
                    self.masters[tokens[2]] += 1
                elif section == "PINS":
                    if head == "-":
                        pin = tokens[1]
                    for index, token in enumerate(tokens[:-1]):
                        if token == "LAYER" and tokens[index + 1] in layer_names:
                            self.pins[pin].add(tokens[index + 1])
                            self.pin_shapes[tokens[index + 1]] += 1
                elif section in ("NETS", "SPECIALNETS"):
                    self._count_routes(tokens, layer_names)

    # A route statement is a wire, a patch or a via after ROUTED or NEW and
    # its layer, or a shape after + RECT or + POLYGON and its layer. The
    # router writes a few wires with a bend-free third point.
    def _count_routes(self, tokens, layer_names):
        starts = [index for index, token in enumerate(tokens[:-1])
                  if tokens[index + 1] in layer_names
                  and (token in ("ROUTED", "NEW", "FIXED", "COVER")
                       or (token in ("RECT", "POLYGON") and index > 0 and tokens[index - 1] == "+"))]
        for number, start in enumerate(starts):
            end   = starts[number + 1] if number + 1 < len(starts) else len(tokens)
            chunk = tokens[start:end]
            vias  = 0
            for index, token in enumerate(chunk):
                if token in self.via_names and chunk[index - 1] == ")":
                    vias += 1
                    if index + 4 < len(chunk) and chunk[index + 1] == "DO":
                        vias += int(chunk[index + 2]) * int(chunk[index + 4]) - 1
            if vias:
                self.vias += vias
            elif "RECT" in chunk:
                self.wire_layers[chunk[1]] += 1
            else:
                # A path of n points streams as n - 1 segments
                points = chunk.count("(")
                self.wire_layers[chunk[1]] += max(1, points - 1)


def lef_via_names(paths):
    names = []
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*via\s+(\S+)", line, re.IGNORECASE)
            if match:
                names.append(match.group(1))
    return names


def lef_macro_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "MACRO":
                macro = tokens[1]
            elif len(tokens) >= 4 and tokens[0] == "SIZE" and macro:
                sizes[macro] = (float(tokens[1]), float(tokens[3]))
    return sizes


# ============================================================================
# Cell fingerprints
# ============================================================================

# Text alignment and size differ between copies of one cell in the SRAM
# files, so a label counts by its string and place alone.
def shape_key(shape):
    if shape.is_text():
        return f"text {shape.text_string} {shape.text_trans}"
    return str(shape.polygon)


# A digest of a cell's shapes and of its children's digests. Child names
# are left out because the SRAM files give one via cell different names.
def cell_digest(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info   = layout.get_info(index)
        shapes = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{info.layer}/{info.datatype}".encode())
            digest.update("\n".join(shapes).encode())
    children = sorted(f"{cell_digest(layout, layout.cell(inst.cell_index), memo)} {inst.trans} {inst.size()}"
                      for inst in cell.each_inst())
    digest.update("\n".join(children).encode())
    memo[cell.cell_index()] = digest.hexdigest()
    return memo[cell.cell_index()]


# Shapes of a whole tree by layer, counted through the hierarchy
def tree_counts(layout, cell):
    numbers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
               for index in layout.layer_indexes()}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        below = collections.Counter()
        for index, number in numbers.items():
            size = layout.cell(cell_index).shapes(index).size()
            if size:
                below[number] += size
        for inst in layout.cell(cell_index).each_inst():
            for number, size in counts[inst.cell_index].items():
                below[number] += size * inst.size()
        counts[cell_index] = below
    return dict(counts[cell.cell_index()])


def empty_cells(layout):
    names = set()
    for cell in layout.each_cell():
        if cell.is_empty() and cell.child_cells() == 0:
            names.add(cell.name)
    return names


# ============================================================================
# Stream and merge
# ============================================================================

def read_def(args):
    config = db.LEFDEFReaderConfiguration()

    # Paths are made absolute, because the reader takes a relative LEF path
    # from the DEF's folder and, not finding it, drops the vias with only a
    # warning.
    config.map_file                    = os.path.abspath(args.map)
    config.lef_files                   = [os.path.abspath(path) for path in args.lef]
    config.paths_relative_to_cwd       = True
    config.read_lef_with_def           = False

    config.dbu                         = 0.001
    config.create_other_layers         = False
    config.via_cellname_prefix         = args.level + "_VIA_"
    config.net_property_name           = None
    config.instance_property_name      = None
    config.pin_property_name           = None
    config.produce_cell_outlines       = False
    config.produce_placement_blockages = False
    config.produce_regions             = False
    config.produce_obstructions        = False
    config.produce_blockages           = False
    config.produce_routing             = True
    config.produce_special_routing     = True
    config.produce_via_geometry        = True
    config.produce_pins                = True
    config.produce_labels              = True
    config.produce_fills               = True

    # Macros become empty placeholders, which the GDS files below replace.
    # LEF geometry in their place would hide a missing layout.
    config.macro_resolution_mode = 2

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def merge_gds(layout, path, problems):
    source = db.Layout()
    source.read(path)
    source_memo, layout_memo = {}, {}
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_ghost_cell():
            continue
        if cell_digest(source, cell, source_memo) != cell_digest(layout, existing, layout_memo):
            problems.append(f"{os.path.basename(path)}: cell {cell.name} differs from the one already merged")

    # Cells that are already there are kept, so that each of the kit's
    # cells stands once in the result. Placeholders are always filled.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    return source


def prune_to(layout, top_name):
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)


# ============================================================================
# Checks
# ============================================================================

class Report:

    def __init__(self):
        self.lines    = []
        self.problems = []

    def row(self, name, streamed, expected, good=None):
        if good is None:
            good = streamed == expected
        verdict = "ok" if good else "FAIL"
        self.lines.append(f"{name:<34} {str(streamed):>12} {str(expected):>12}  {verdict}")
        if not good:
            self.problems.append(f"{name}: {streamed} in the GDS, {expected} expected")


def check(layout, summary, layers, args, kit_empty, blocks, report):
    tops = [cell.name for cell in layout.top_cells()]
    report.row("top cell", ",".join(tops), args.level)
    report.row("design name in the DEF", summary.design, args.level)
    top = layout.cell(args.level)
    if top is None:
        return

    # Every cell in the tree has a layout
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    empty  = sorted(empty_cells(layout) - kit_empty - set(ghosts))
    report.row("unresolved cells", len(ghosts), 0)
    report.row("empty cells outside the kit", len(empty), 0)
    for name in ghosts:
        report.problems.append(f"unresolved cell: {name}")
    for name in empty:
        report.problems.append(f"empty cell: {name}")

    # Instances and vias of the top cell
    prefix    = args.level + "_VIA_"
    instances = collections.Counter()
    vias      = 0
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith(prefix):
            vias += inst.size()
        else:
            instances[name] += inst.size()
    report.row("instances", sum(instances.values()), sum(summary.masters.values()))
    report.row("cells placed (masters)", len(instances), len(summary.masters))
    for master in sorted(set(instances) | set(summary.masters)):
        if instances[master] != summary.masters[master]:
            report.problems.append(f"master {master}: {instances[master]} instances, {summary.masters[master]} in the DEF")
    report.row("vias", vias, summary.vias, good=vias == summary.vias and vias > 0)

    # Every via cell has its cut
    cuts = [layout.find_layer(*number) for number in layers.cut.values()]
    cuts = [index for index in cuts if index is not None]
    via_cells = [cell for cell in layout.each_cell() if cell.name.startswith(prefix)]
    with_cut  = [cell for cell in via_cells if any(not cell.shapes(index).is_empty() for index in cuts)]
    report.row("via cells with a cut", len(with_cut), len(via_cells))

    # Each wire, patch and pin of the DEF is one shape of the top cell
    own = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        own[(info.layer, info.datatype)] += top.shapes(index).size()
    used = sorted(set(summary.wire_layers) | set(summary.pin_shapes), key=lambda name: layers.drawing[name])
    drawn = [name for name in used if own[layers.drawing[name]] > 0]
    report.row("routing layers", len(drawn), len(used))
    for name in used:
        number = layers.drawing[name]
        report.row(f"  {name} {number[0]}/{number[1]} shapes", own[number],
                   summary.wire_layers[name] + summary.pin_shapes[name])

    # Layers outside the map
    stray = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()
                    if layout.get_info(i).layer < 0})
    report.row("unnumbered layers", len(stray), 0)

    # Pin labels
    missing = []
    for pin, pin_layers in sorted(summary.pins.items()):
        if not any(label_on_metal(layout, top, pin, layers, name) for name in pin_layers):
            missing.append(pin)
    report.row("pins labelled on their metal", len(summary.pins) - len(missing), len(summary.pins))
    for pin in missing:
        report.problems.append(f"pin {pin}: no label over its metal")

    # Hardened blocks as their own GDS, at the size of their LEF
    sizes = lef_macro_sizes(args.lef)
    for name, (source, counts) in blocks.items():
        cell = layout.cell(name)
        if cell is None:
            report.problems.append(f"block {name} is not in the layout")
            continue
        merged = tree_counts(layout, cell)
        report.row(f"{name} shapes as its GDS", sum(merged.values()), sum(counts.values()),
                   good=merged == counts)
        die = source.find_layer(*layers.die)
        boundary = source.top_cell().dbbox_per_layer(die) if die is not None else db.DBox()
        size = sizes.get(name)
        streamed = (round(boundary.width(), 3), round(boundary.height(), 3))
        report.row(f"{name} size (um)", streamed, size, good=size is not None and streamed == size)


# A label counts only over drawn metal and inside the pin shape of the
# same metal.
def label_on_metal(layout, top, pin, layers, name):
    indexes = [layout.find_layer(*number) for number in
               (layers.label[name], layers.drawing[name], layers.pin[name])]
    if None in indexes:
        return False
    label_index, drawing_index, pin_index = indexes
    for shape in top.shapes(label_index).each():
        if shape.is_text() and shape.text_string == pin:
            point = shape.text_pos
            probe = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
            if all(any(not metal.is_text() for metal in top.shapes(index).each_overlapping(probe))
                   for index in (drawing_index, pin_index)):
                return True
    return False


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True, help="top cell, which must be the DEF's design")
    parser.add_argument("--map", required=True, help="layer map of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the kit's libraries")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--report", help="check table, written beside the GDS by default")
    args = parser.parse_args()

    layers  = LayerMap(args.map)
    summary = DefSummary(args.def_file, lef_via_names(args.lef[:1]), layers.routing_layers())
    layout  = read_def(args)
    report  = Report()

    # Kit libraries first, then blocks. The kit's few empty cells (SRAM
    # bit-cell fillers) stay allowed, a block's are not.
    kit_empty = set()
    for path in args.gds:
        kit_empty |= empty_cells(merge_gds(layout, path, report.problems))
    blocks = {}
    for path in args.block:
        source = merge_gds(layout, path, report.problems)
        name   = source.top_cell().name
        blocks[name] = (source, tree_counts(source, source.top_cell()))

    prune_to(layout, args.level)
    check(layout, summary, layers, args, kit_empty, blocks, report)

    options = db.SaveLayoutOptions()
    options.format                = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname          = args.level
    options.write_context_info    = False
    layout.write(args.out, options)

    report_path = args.report or os.path.splitext(args.out)[0] + "_gds.txt"
    with open(report_path, "w") as stream:
        stream.write(f"{'check':<34} {'GDS':>12} {'DEF':>12}\n")
        stream.write("\n".join(report.lines) + "\n")
        for problem in report.problems:
            stream.write(f"error: {problem}\n")
        stream.write(f"{'GDS FAIL' if report.problems else 'GDS PASS'} {args.out}\n")
    sys.stdout.write(open(report_path).read())

    # A layout with a fault is kept for a look, under another name, so that
    # make sees no target.
    if report.problems:
        os.replace(args.out, args.out + ".bad")
        return 1
    if os.path.exists(args.out + ".bad"):
        os.remove(args.out + ".bad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
