#!/usr/bin/env python3
# ============================================================================
# figures.py : flat timing and layout figures against the targets
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "scan_shift", "scan_capture", "mbist", "sectors_off"]

SECTORS = 4
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01
UTILIZATION_MAX_PCT = 63.0
IR_SCALE = 1.25
IR_MAX_PCT = 2.0
CHAIN_SPREAD_MAX = 1.10

# Nets of each level that the IR check reports
SUPPLIES = {
    "VDD": ["corr_top"],
    "VDD_COR": ["corr_top", "corr_sector"],
    "VSS": ["corr_top", "corr_sector"],
}

CHAIN_COLUMNS = ["chain", "scan_in", "scan_out", "length", "first", "last"]


class Missing(Exception):
    pass


# ============================================================================
# Verdicts
# ============================================================================

class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def check(self, item, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {item:<34} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def attempt(self, item, work):
        """Run one check. A missing file or report section fails it."""
        try:
            work()
        except Missing as error:
            self.check(item, False, f"cannot run: {error}")


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def compact(indices):
    """Port indices as ranges, such as 0-3 16-22."""
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return " ".join(str(low) if low == high else f"{low}-{high}" for low, high in runs) or "none"


def number(value, digits=3):
    return "--" if value is None else f"{value:.{digits}f}"


# ============================================================================
# Inputs
# ============================================================================

def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON ({error})")


def figure(report, name, where):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{where} has no figure {name}")
    return float(value)


def ir_drops(report, where):
    """Worst drop of each net, in percent of the supply, from the IR items."""
    section = report.get("checks", {}).get("ir")
    if not section or not section.get("items"):
        raise Missing(f"{where} has no IR section")
    drops = {}
    for item in section["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise Missing(f"{where}: {name} gives no value ({item.get('text', '')})")
        drops[name[len("drop/"):]] = float(match.group(1))
    return drops


def read_summary(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = fields[1]
    return values


def slack(summary, key, where):
    if key not in summary:
        raise Missing(f"{where} has no {key}")
    return None if summary[key] == "none" else float(summary[key])


def read_clocks(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    rows = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 7:
            continue
        clock, part, flops = fields[0], fields[1], int(fields[2])
        if flops:
            rows[(clock, part)] = {"flops": flops, "mean": float(fields[4]), "skew": float(fields[6])}
    return rows


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise Missing(f"{path} has no {name}")
    return int(match.group(1))


def settings_value(path, name):
    match = re.search(rf"^set\s+{name}\s+([\d.]+)", Path(path).read_text(), re.M)
    if not match:
        raise Missing(f"{path} has no {name}")
    return float(match.group(1))


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != CHAIN_COLUMNS:
        raise Missing(f"{path} does not start with the header {' '.join(CHAIN_COLUMNS)}")
    chains = []
    for row in rows[1:]:
        if not row:
            continue
        entry = dict(zip(CHAIN_COLUMNS, row))
        index = re.fullmatch(r"scan_in\[(\d+)\]", entry.get("scan_in", ""))
        if len(row) != len(CHAIN_COLUMNS) or not index or not entry["length"].isdigit():
            raise Missing(f"{path}: row {' '.join(row)} is not a chain")
        chains.append({"index": int(index.group(1)), "length": int(entry["length"]), "name": entry["chain"]})
    return chains


# ============================================================================
# Flat timing
# ============================================================================

def timing(arguments, verdicts, out):
    levels = {}
    for level, path in (("corr_top", arguments.top), ("corr_sector", arguments.sector)):
        try:
            levels[level] = read_report(path)
        except Missing as error:
            verdicts.check(f"report/{level}", False, f"cannot run: {error}")

    rows = []
    inputs = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{mode}/{corner}"
            where = Path(arguments.flat) / f"{mode}_{corner}" / "summary.txt"
            try:
                summary = read_summary(where)
                figures = [slack(summary, key, where) for key in
                           ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns",
                            "crossing_setup_wns_ns", "crossing_hold_wns_ns")]
            except Missing as error:
                verdicts.check(f"flat_setup/{label}", False, f"cannot run: {error}")
                verdicts.check(f"flat_hold/{label}", False, f"cannot run: {error}")
                continue
            setup_wns, setup_tns, hold_wns, hold_tns, cross_setup, cross_hold = figures
            inputs.add(f"{summary.get('top_netlist')} and {summary.get('sector_netlist')}")

            own = []
            for level in ("corr_top", "corr_sector"):
                report = levels.get(level)
                # A mode that the sector's constraints lack (sectors_off) has
                # no sector figure to stand beside the flat one.
                sector_mode = (Path(arguments.sector_sdc) / f"{mode}.sdc").is_file()
                if report is None or (level == "corr_sector" and not sector_mode):
                    own += [None, None]
                    continue
                for word in ("setup", "hold"):
                    name = f"{word}_slack_{mode}_{CORNERS[corner]}_ns"
                    try:
                        own.append(figure(report, name, f"the {level} report"))
                    except Missing as error:
                        verdicts.check(f"level_slack/{level}/{label}", False, f"cannot run: {error}")
                        own.append(None)

            rows.append([mode, corner, number(setup_wns), number(setup_tns), number(hold_wns),
                         number(hold_tns), number(cross_setup), number(cross_hold)]
                        + [number(value) for value in own])
            for word, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
                verdicts.check(f"flat_{word}/{label}", wns is not None and wns >= 0,
                               "no path is timed" if wns is None
                               else f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, at least 0")

    header = ["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
              "Cross setup", "Cross hold", "Top setup", "Top hold", "Sector setup", "Sector hold"]
    out += table("Flat timing and each level's own slack (ns)", header, rows)
    out += [f"Netlists: {netlists}" for netlists in sorted(inputs)] + [""]


# ============================================================================
# Layout figures
# ============================================================================

def layout(arguments, verdicts, out):
    reports = {}
    for level, path in (("corr_top", arguments.top), ("corr_sector", arguments.sector)):
        try:
            reports[level] = read_report(path)
        except Missing as error:
            verdicts.check(f"report/{level}", False, f"cannot run: {error}")

    def need(level):
        if level not in reports:
            raise Missing(f"the {level} report is missing")
        return reports[level]

    # Die and densities
    def die():
        top, sector = need("corr_top"), need("corr_sector")
        width = figure(top, "die_width_um", "the corr_top report")
        height = figure(top, "die_height_um", "the corr_top report")
        die_area = figure(top, "die_area_um2", "the corr_top report")
        keepout = settings_value(arguments.top_settings, "keepout_size") ** 2
        sector_die = figure(sector, "die_area_um2", "the corr_sector report")
        sector_placed = (figure(sector, "cell_area_um2", "the corr_sector report")
                         + figure(sector, "macro_area_um2", "the corr_sector report"))
        # The top counts each sector as one macro of its die area.
        top_placed = (figure(top, "cell_area_um2", "the corr_top report")
                      + figure(top, "macro_area_um2", "the corr_top report") - SECTORS * sector_die)
        top_free = die_area - SECTORS * sector_die - keepout
        whole = 100 * (top_placed + SECTORS * sector_placed) / (die_area - keepout)
        rows = [
            ["Sector", f"{sector_placed / 1e6:.3f}", f"{sector_die / 1e6:.3f}",
             f"{100 * sector_placed / sector_die:.1f}",
             f"{figure(sector, 'utilisation_pct', 'the corr_sector report'):.1f}"],
            ["Top", f"{top_placed / 1e6:.3f}", f"{top_free / 1e6:.3f}", f"{100 * top_placed / top_free:.1f}",
             f"{figure(top, 'utilisation_pct', 'the corr_top report'):.1f}"],
            ["Whole block", f"{(top_placed + SECTORS * sector_placed) / 1e6:.3f}",
             f"{(die_area - keepout) / 1e6:.3f}", f"{whole:.1f}", "--"],
        ]
        out.extend(table(f"Densities (die {width:.0f} x {height:.0f} um, {die_area / 1e6:.3f} mm2, "
                         f"keep-out {keepout / 1e6:.3f} mm2)",
                         ["Level", "Placed (mm2)", "Area (mm2)", "Density (%)", "Sign-off utilisation (%)"], rows))
        verdicts.check("die_aspect", abs(width / height / ASPECT - 1) <= ASPECT_TOLERANCE,
                       f"{width:.0f} x {height:.0f} um ({width / height:.4f}), target {ASPECT:.4f}")
        verdicts.check("die_utilization", whole <= UTILIZATION_MAX_PCT,
                       f"{whole:.1f} % of the die outside the keep-out, at most {UTILIZATION_MAX_PCT:.0f} %")

    verdicts.attempt("die", die)

    # Clock trees
    def clocks():
        rows = []
        for level in ("corr_top", "corr_sector"):
            report = need(level)
            rows.append([f"{level} alone", "worst", "every", "every", "--",
                         number(figure(report, "clock_latency_ns", f"the {level} report")),
                         number(figure(report, "clock_skew_ns", f"the {level} report"))])
        for mode in arguments.modes:
            for corner in arguments.corners:
                found = read_clocks(Path(arguments.flat) / f"{mode}_{corner}" / "clocks.txt")
                if not found:
                    raise Missing(f"no register clock arrival in {mode}/{corner}")
                for (clock, part), row in sorted(found.items()):
                    if part in ("flat", "test_mux"):
                        scope = "flat" if part == "flat" else "test clock mux"
                        rows.append([scope, clock, mode, corner, row["flops"], number(row["mean"]), number(row["skew"])])
        out.extend(table("Clock insertion delay and skew at the flops (ns), for which no target is set",
                         ["Scope", "Clock", "Mode", "Corner", "Flops", "Insertion", "Skew"], rows))
        verdicts.check("clock_figures", True, f"{len(rows) - 2} flat and test clock mux rows beside both levels' own figures")

    verdicts.attempt("clock_figures", clocks)

    # Static IR drop
    def ir():
        drops = {level: ir_drops(need(level), f"the {level} report") for level in ("corr_top", "corr_sector")}
        rows = []
        for net, levels in SUPPLIES.items():
            shares = []
            for level in levels:
                if net not in drops[level]:
                    raise Missing(f"the {level} report gives no drop on {net}")
                shares.append(drops[level][net])
            flat = IR_SCALE * sum(shares)
            sector_share = drops["corr_sector"].get(net) if "corr_sector" in levels else None
            rows.append([net, number(drops["corr_top"][net]), number(sector_share), number(sum(shares)),
                         number(flat), number(IR_MAX_PCT, 1)])
            verdicts.check(f"ir_drop/{net}", flat <= IR_MAX_PCT,
                           f"{flat:.3f} % at {IR_SCALE} times the workload's power, at most {IR_MAX_PCT} %")
        out.extend(table("Static IR drop (% of the supply)",
                         ["Net", "Top", "Sector", "Sum", f"Sum x {IR_SCALE}", "Limit"], rows))

    verdicts.attempt("ir_drop", ir)

    # Scan chains
    def chains():
        sector_count = package_value(arguments.package, "SECTOR_CHAINS")
        top_count = package_value(arguments.package, "TOP_CHAINS")
        sector_rows = read_chains(arguments.sector_chains)
        top_rows = read_chains(arguments.top_chains)
        own_base = SECTORS * sector_count

        sector_length = {row["index"]: row["length"] for row in sector_rows}
        own = {row["index"]: row["length"] for row in top_rows if row["index"] >= own_base}
        # A top row on a sector's ports counts the top flops, if any, that
        # the sector's chain passes on its way.
        passing = {row["index"]: row["length"] for row in top_rows if row["index"] < own_base}

        sector_ports = sorted(row["index"] for row in sector_rows)
        own_ports = sorted(row["index"] for row in top_rows if row["index"] >= own_base)
        counted = sector_ports == list(range(sector_count)) and own_ports == list(range(own_base, own_base + top_count))
        verdicts.check("chain_count", counted,
                       f"sector on scan_in {compact(sector_ports)}, top on scan_in {compact(own_ports)}; "
                       f"wants 0 to {sector_count - 1} and {own_base} to {own_base + top_count - 1} once each")

        flat = [(index, sector_length[index % sector_count] + passing.get(index, 0))
                for index in range(own_base) if index % sector_count in sector_length]
        flat += sorted(own.items())
        if not flat:
            raise Missing("no chain is listed")
        lengths = [length for _, length in flat]
        shortest, longest = min(lengths), max(lengths)
        rows = [[f"scan_in[{index}]", "top" if index >= own_base else f"u_sector{index // sector_count}",
                 length] for index, length in flat]
        out.extend(table("Scan chains, flat", ["Port", "Domain", "Length"], rows))
        verdicts.check("chain_lengths", shortest > 0 and longest <= CHAIN_SPREAD_MAX * shortest,
                       f"{len(flat)} chains of {shortest} to {longest} flops ({longest / max(shortest, 1):.3f}), "
                       f"at most {CHAIN_SPREAD_MAX:.2f} times the shortest")

    verdicts.attempt("chains", chains)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flat timing and layout figures of corr_top and its sectors.")
    parser.add_argument("what", choices=["timing", "layout"])
    parser.add_argument("--flat", required=True, help="folder of the flat sessions, one MODE_CORNER folder each")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--sector", required=True, help="report.json of the sector's sign-off run")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--sector-sdc", default="constraints/corr_sector")
    parser.add_argument("--top-chains", help="scan_chains.tsv of the top")
    parser.add_argument("--sector-chains", help="scan_chains.tsv of the sector")
    parser.add_argument("--package", default="rtl/corr_pkg.sv")
    parser.add_argument("--top-settings", default="flow/corr_top/settings.tcl")
    arguments = parser.parse_args()

    verdicts = Verdicts()
    out = []
    if arguments.what == "timing":
        timing(arguments, verdicts, out)
    else:
        if not arguments.top_chains or not arguments.sector_chains:
            parser.error("layout needs --top-chains and --sector-chains")
        layout(arguments, verdicts, out)

    print("\n".join(out + verdicts.lines))
    print(f"{arguments.what}: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed or not verdicts.passed else 0


if __name__ == "__main__":
    sys.exit(main())
