# ============================================================================
# liberty.py : timing groups of a block's Liberty model
# ============================================================================

import re
from bisect import bisect_right

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise ValueError(f"unreadable text at offset {position}: {rest[:40]!r}")
            return
        position = match.end()
        comment, string, mark, word = match.groups()
        if comment:
            continue
        yield string[1:-1] if string else (mark or word)


def parse(text):
    """The library group of a Liberty file, with simple attributes as
    strings and complex attributes as lists of strings."""
    stream = list(tokens(text))
    at = 0

    def expect(mark):
        nonlocal at
        if stream[at] != mark:
            raise ValueError(f"expected {mark!r}, found {stream[at]!r} near token {at}")
        at += 1

    def arguments():
        nonlocal at
        expect("(")
        values = []
        while stream[at] != ")":
            if stream[at] != ",":
                values.append(stream[at])
            at += 1
        expect(")")
        return values

    def body(group):
        nonlocal at
        expect("{")
        while stream[at] != "}":
            name = stream[at]
            at += 1
            if stream[at] == ":":
                at += 1
                group.attributes[name] = stream[at]
                at += 1
                expect(";")
            elif stream[at] == "(":
                values = arguments()
                if stream[at] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, [])
                    group.attributes[name].append(values)
                    if stream[at] == ";":
                        at += 1
            else:
                raise ValueError(f"unexpected {stream[at]!r} after {name!r}")
        expect("}")

    name = stream[at]
    at += 1
    if name != "library":
        raise ValueError(f"not a Liberty library: starts with {name!r}")
    library = Group(name, arguments())
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    """A lookup table with its template's variables. Lookup is bilinear
    between index points and linear beyond them, as the timers do."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.name = group.kind
        self.variables = []
        self.indices = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            index = group.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]) if index else [])
        rows = group.attributes.get("values")
        if not rows:
            raise ValueError(f"{group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        if group.args and group.args[0] == "scalar":
            self.variables = []
            self.indices = []
        if len(self.variables) > 2:
            raise ValueError(f"{group.kind} has {len(self.variables)} variables")
        shape = [len(index) for index in self.indices]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise ValueError(f"{group.kind} values do not fit its {shape[0]} x {shape[1]} index")
        if len(shape) == 1 and not (len(self.values) == 1 and len(self.values[0]) == shape[0]):
            raise ValueError(f"{group.kind} values do not fit its index of {shape[0]}")

    @staticmethod
    def bracket(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        low = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
        return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0]
            low, high, share = self.bracket(self.indices[0], point[self.variables[0]])
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = self.bracket(self.indices[0], point[self.variables[0]])
        low2, high2, share2 = self.bracket(self.indices[1], point[self.variables[1]])
        corner = lambda i, j: self.values[i][j]
        near = corner(low1, low2) + share2 * (corner(low1, high2) - corner(low1, low2))
        far = corner(high1, low2) + share2 * (corner(high1, high2) - corner(high1, low2))
        return near + share1 * (far - near)

    def bend(self, point):
        """Bound on the error of linear interpolation at the point: a
        quarter of the largest change of slope met across the interval on
        either axis, times the part of the interval on each side."""
        bound = 0.0
        for axis, variable in enumerate(self.variables):
            index = self.indices[axis]
            if len(index) < 3:
                continue
            low, high, share = self.bracket(index, point[variable])
            if share <= 0.0 or share >= 1.0:
                continue
            lines = self.values if axis == 1 else [list(column) for column in zip(*self.values)]
            if len(self.variables) == 1:
                lines = self.values
            worst = 0.0
            for line in lines:
                for middle in {max(low, 1), min(high, len(index) - 2)}:
                    left = (line[middle] - line[middle - 1]) / (index[middle] - index[middle - 1])
                    right = (line[middle + 1] - line[middle]) / (index[middle + 1] - index[middle])
                    curvature = abs(right - left) / ((index[middle + 1] - index[middle - 1]) / 2)
                    worst = max(worst, curvature)
            width = index[high] - index[low]
            bound += worst * share * (1 - share) * width * width / 2
        return bound


class Arc:
    def __init__(self, pin, related, kind, sense, early, tables, direction):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.sense = sense
        self.early = early
        self.tables = tables
        self.direction = direction


def bus_bits(group, types):
    """Bit names of a bus group, from its type's range."""
    name = group.args[0]
    bus_type = types.get(group.attributes.get("bus_type"))
    if bus_type is None:
        raise ValueError(f"bus {name} has no known bus_type")
    first = int(bus_type.attributes["bit_from"])
    last = int(bus_type.attributes["bit_to"])
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read(path, cell_name):
    """Arcs of one cell, with its pins' capacitances and directions."""
    with open(path) as handle:
        library = parse(handle.read())
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    types = {group.args[0]: group for group in library.find("type")}
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name} in {path}")
    cell = cells[0]

    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.extend((name, group) for name in group.args)
        elif group.kind == "bus":
            bits = {bit.args[0]: bit for bit in group.find("pin")}
            for name in bus_bits(group, types):
                pins.append((name, bits.get(name, group)))

    arcs = []
    capacitance = {}
    direction = {}
    for name, group in pins:
        direction[name] = group.attributes.get("direction")
        capacitance[name] = float(group.attributes.get("capacitance", 0.0))
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "").split()
            tables = {table.kind: Table(table, templates) for table in timing.groups}
            arcs.append(Arc(name, related, kind, timing.attributes.get("timing_sense"),
                            "sdf_cond" in timing.attributes, tables, direction[name]))
    return arcs, capacitance, direction
