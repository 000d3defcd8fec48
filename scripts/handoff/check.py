#!/usr/bin/env python3
# ============================================================================
# check.py : read-back of the hand-off views with the open tools
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import liberty

CORNERS = ("slow", "typ", "fast")
MODES = {
    "corr_top": ("func", "scan_shift", "scan_capture", "mbist", "sectors_off"),
    "corr_sector": ("func", "scan_shift", "mbist"),
}
MESSAGE = re.compile(r"\[(WARNING|ERROR) |^(Warning|Error)\b")

# Timing models of each level: the file's stem, the mode it was written in
# and the test controls that were freed (none takes the level's main mode)
MODELS = {
    "corr_top": (("corr_top", None, None), ("corr_top_test", "scan_capture", "scan_en")),
    "corr_sector": (("corr_sector", None, None),),
}
# The chip-level run times the scan modes on the top's test model
CHIP_MODELS = {"scan_shift": "corr_top_test", "scan_capture": "corr_top_test"}
# Arcs of the block's own clock checks, reported beside the layout and not held
INFORMATION = ("minimum_period", "min_pulse_width")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, figures):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<36} {figures}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, figures):
        print(f"INFO  {name:<36} {figures}", flush=True)


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{model}_{corner}.lib" for model, _, _ in MODELS[level] for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES[level] for corner in CORNERS]
    if level == "corr_top":
        names += ["corr_top.upf", "corr_top_rtl.upf"]
    return names


def run_session(results, args, name, script, settings):
    """One OpenROAD session. Its result lines are passed on, its quiet
    sections are searched for messages, and its record lines (a word in
    capitals, then fields) are returned."""
    log = Path(args.out) / f"{name}.log"
    env = dict(os.environ, HANDOFF_DIR=args.handoff, **settings)
    command = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", script]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()

    records = []
    section = None
    messages = []
    done = False
    for line in lines:
        if line.startswith(("PASS  ", "FAIL  ")):
            parts = line[6:].split(None, 1) + [""]
            results.item(line.startswith("PASS"), parts[0], parts[1])
        elif re.match(r"(ARC|CONDITION|PATH|PORT) ", line):
            records.append(line.split())
        elif line.startswith("-- quiet "):
            section = line.split()[2]
            messages = []
        elif line.startswith("-- end ") and section:
            count = len(messages)
            figures = f"{count} warnings or errors" + (f", first: {messages[0].strip()}" if count else "")
            results.item(count == 0, f"messages/{section}", figures)
            section = None
        elif line == "-- session done":
            done = True
        elif section and MESSAGE.search(line):
            messages.append(line)

    if section:
        results.item(False, f"messages/{section}", "the session stopped inside this step")
    if status != 0 or not done:
        last = lines[-1].strip() if lines else "no output"
        results.item(False, f"session/{name}", f"exit {status}, not finished, last line: {last} ({log})")
    return records


def check_files(results, args):
    for level in MODES:
        missing = [name for name in expected_files(level)
                   if not (Path(args.handoff) / level / name).is_file()
                   or (Path(args.handoff) / level / name).stat().st_size == 0]
        total = len(expected_files(level))
        results.item(not missing, f"files/{level}",
                     f"{total - len(missing)} of {total} views present" +
                     (f", missing {' '.join(missing)}" if missing else ""))


def check_abstracts(results, args):
    for level, layout in (("corr_top", args.top_def), ("corr_sector", args.sector_def)):
        run_session(results, args, f"abstract_{level}", "scripts/handoff/abstract.tcl",
                    {"LEVEL": level, "LEF": f"{args.handoff}/{level}/{level}.lef", "DEF": layout})


def link_level(results, args, level, corner):
    """Link session of one level and corner. It keeps the port slews of the
    main mode for the arc comparison and each mode's constant ports for the
    chip-level run."""
    records = run_session(results, args, f"link_{level}_{corner}", "scripts/handoff/link.tcl",
                          {"LEVEL": level, "CORNER": corner, "MODES": " ".join(MODES[level])})
    found = {"slews": {}, "constants": {}}
    for record in records:
        if record[:2] == ["CONDITION", "slew"]:
            found["slews"].setdefault(record[2], {})[record[3]] = float(record[4])
        elif record[:2] == ["PORT", "constant"]:
            found["constants"].setdefault(record[2], set()).add(record[3])
    args.linked[(level, corner)] = found


def check_links(results, args):
    for level in args.levels:
        for corner in args.corners:
            link_level(results, args, level, corner)


def model_point(arc, table, slews, loads, capacitance):
    """The values of a table's variables at which the layout was read"""
    edge = table.name.split("_")[-1] if table.name.endswith(("rise", "fall")) else table.name.split("_")[0]
    inverse = {"rise": "fall", "fall": "rise"}
    related = arc.related[0] if arc.related else arc.pin
    if arc.kind.endswith("clock_tree_path"):
        source = inverse[edge] if arc.sense == "negative_unate" else edge
        related_slew = slews[arc.pin][source]
    elif arc.kind == "combinational":
        starts = {"positive_unate": [edge], "negative_unate": [inverse[edge]]}.get(arc.sense, ["rise", "fall"])
        related_slew = max(slews[related][start] for start in starts)
    elif arc.kind.startswith(("setup", "hold", "recovery", "removal")):
        related_slew = slews[related]["fall" if arc.kind.endswith("falling") else "rise"]
    elif arc.kind in ("rising_edge", "falling_edge"):
        related_slew = slews[related]["fall" if arc.kind == "falling_edge" else "rise"]
    else:
        related_slew = slews[related][edge]
    point = {"related_pin_transition": related_slew, "input_net_transition": related_slew}
    if arc.pin in slews:
        point["constrained_pin_transition"] = slews[arc.pin][edge]
    if arc.pin in loads:
        point["total_output_net_capacitance"] = loads[arc.pin] + capacitance[arc.pin]
    return point


def arc_name(arc, table):
    early = "/early" if arc.early else ""
    return f"{arc.pin}/{arc.kind}{early}/{table}"


def optimistic_sign(arc, table):
    """Sign of the difference (model - layout) at which the model promises
    more than the layout gives, or 0 where either sign moves the chip's
    timing: a constraint below the layout's, a late delay below it or an
    early delay above it"""
    if table.endswith("_transition") or arc.kind.endswith("clock_tree_path"):
        return 0
    if arc.kind.startswith(("setup", "hold", "recovery", "removal")):
        return -1
    return 1 if arc.early else -1


def compare_arcs(results, args, level, corner, model=None, mode=None, freed=None):
    """Every table of one of the level's models at this corner against the
    routed netlist with its SPEF, read at the same port slews and loads"""
    model = model or level
    tag = f"{model}/{corner}"
    if (level, corner) not in args.linked:
        link_level(results, args, level, corner)
    args.references[(model, corner)] = {}
    path = Path(args.handoff) / level / f"{model}_{corner}.lib"
    try:
        arcs, capacitance, _ = liberty.read(path, level)
    except (OSError, ValueError, IndexError, KeyError) as error:
        results.item(False, f"arcs/{tag}", f"model not read: {error}")
        return None

    slews = args.linked[(level, corner)]["slews"]
    conditions = Path(args.out) / f"conditions_{model}_{corner}.tcl"
    with open(conditions, "w") as handle:
        for port, edges in sorted(slews.items()):
            for edge, slew in sorted(edges.items()):
                handle.write(f"set_input_transition -{edge} {slew} [get_ports {{{port}}}]\n")

    requests = Path(args.out) / f"arcs_{model}_{corner}.txt"
    with open(requests, "w") as handle:
        for index, arc in enumerate(arcs):
            related = arc.related[0] if arc.related else "-"
            handle.write(f"{index} {arc.kind} {arc.pin} {related} {arc.sense or '-'} {int(arc.early)}\n")
    references = Path(args.out) / f"references_{model}_{corner}.txt"
    pins = set()
    for sdc_mode in MODES[level]:
        sdc = Path(args.handoff) / level / f"{level}_{sdc_mode}_{corner}.sdc"
        if sdc.is_file():
            pins.update(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc.read_text()))
    references.write_text("".join(f"{pin}\n" for pin in sorted(pins)))

    settings = {"LEVEL": level, "CORNER": corner, "REQUESTS": str(requests),
                "CONDITIONS": str(conditions), "REFERENCES": str(references)}
    if mode:
        settings.update(MODEL_MODE=mode, MODEL_FREE=freed or "")
    records = run_session(results, args, f"arcs_{model}_{corner}", "scripts/handoff/arcs.tcl", settings)

    loads, measured, sinks = {}, {}, []
    for record in records:
        if record[:2] == ["PATH", "reference"] and "none" not in record:
            args.references[(model, corner)][record[2]] = (float(record[3]), float(record[4]))
        elif record[:2] == ["PATH", "sink"]:
            sinks.append(record[2:])
        elif record[:2] == ["CONDITION", "load"]:
            loads[record[2]] = float(record[3])
        elif record[0] == "ARC":
            measured[(int(record[1]), record[2])] = " ".join(record[3:])

    try:
        blocks = block_trees(args, corner, sinks)
    except (OSError, ValueError, IndexError, KeyError) as error:
        results.item(False, f"arcs/{tag}", f"hardened block's model not read: {error}")
        return None

    compared = []
    missing = []
    for index, arc in enumerate(arcs):
        if arc.kind in INFORMATION:
            report_information(results, tag, arc, measured.get((index, "layout"), "none"),
                               measured.get((index, "path"), ""), model_point, slews, loads, capacitance)
            continue
        if arc.kind.endswith("clock_tree_path"):
            for name in arc.tables:
                key = (index, name)
                side = arc.kind[:3]
                edge = name.split("_")[1]
                source = {"rise": "fall", "fall": "rise"}[edge] if arc.sense == "negative_unate" else edge
                values = blocks.get((arc.pin, edge, source, side), [])
                if measured.get(key) not in (None, "none"):
                    values.append(float(measured[key]))
                if values:
                    measured[key] = f"{min(values) if side == 'min' else max(values):.6f}"
        if (index, "all") in measured:
            missing.append(f"{arc.pin}/{arc.kind}: {measured[(index, 'all')]}")
            continue
        for name, table in arc.tables.items():
            text = measured.get((index, name))
            try:
                layout = float(text)
                block = table.lookup(model_point(arc, table, slews, loads, capacitance))
                bend = table.bend(model_point(arc, table, slews, loads, capacitance))
            except (TypeError, ValueError, KeyError) as error:
                missing.append(f"{arc_name(arc, name)}: {text or error}")
                continue
            compared.append((block - layout, arc_name(arc, name), block, layout, bend,
                             optimistic_sign(arc, name)))

    with open(Path(args.out) / f"arcs_{model}_{corner}.csv", "w") as handle:
        handle.write("arc,model,layout,difference,interpolation,held\n")
        for difference, name, block, layout, bend, sign in compared:
            held = {0: "both", 1: "above", -1: "below"}[sign]
            handle.write(f"{name},{block:.5f},{layout:.5f},{difference:+.5f},{bend:.5f},{held}\n")

    # A value may differ by the timers' allowance and the error of the
    # model's interpolation at the point read. Only the optimistic side
    # is held, except on slews and clock tree paths: a pessimistic value
    # costs the chip margin, which its own run on the model bounds.
    def beyond(entry):
        return abs(entry[0]) > args.tolerance + entry[4]

    optimistic = [entry for entry in compared if entry[5] and entry[0] * entry[5] > 0]
    pessimistic = [entry for entry in compared if entry[5] and entry[0] * entry[5] < 0]
    both = [entry for entry in compared if not entry[5]]
    failing = [entry for entry in optimistic + both if beyond(entry)]
    for difference, name, block, layout, bend, sign in failing[:args.listed]:
        side = "optimistic" if sign else "both sides held"
        results.item(False, f"arc/{tag}/{name}",
                     f"model {block:.4f} ns, layout {layout:.4f} ns, difference {difference:+.4f} ns,"
                     f" allowed {args.tolerance + bend:.4f}, {side}")
    for text in missing[:args.listed]:
        results.item(False, f"arc/{tag}/unmeasured", text)

    def largest(entries, label):
        if not entries:
            return f", no {label} difference"
        worst = max(entries, key=lambda entry: abs(entry[0]))
        return (f", largest {label} {worst[0]:+.4f} ns at {worst[1]} (model {worst[2]:.4f},"
                f" layout {worst[3]:.4f}, allowed {args.tolerance + worst[4]:.4f})")

    figures = f"{len(compared)} values of {len(arcs)} arcs"
    figures += largest(optimistic, "optimistic") + largest(pessimistic, "pessimistic")
    figures += largest(both, "on slews and trees")
    if compared:
        figures += f", interpolation at most {max(entry[4] for entry in compared):.4f} ns"
    figures += (f"; {len([entry for entry in optimistic if beyond(entry)])} optimistic and"
                f" {len([entry for entry in both if beyond(entry)])} on slews and trees beyond the tolerance,"
                f" {len([entry for entry in pessimistic if beyond(entry)])} pessimistic beyond it (not held),"
                f" {len(missing)} not measured")
    results.item(bool(compared) and not failing and not missing, f"arcs/{tag}", figures)
    return compared


def report_information(results, tag, arc, layout, path, point_of, slews, loads, capacitance):
    """A clock check of the block's own, its model value beside the
    layout's where the open timer measures it"""
    values = []
    for name, table in arc.tables.items():
        try:
            values.append(f"{name.split('_')[0]} {table.lookup(point_of(arc, table, slews, loads, capacitance)):.4f}")
        except (KeyError, ValueError) as error:
            values.append(f"{name.split('_')[0]} not read ({error})")
    if layout == "none":
        measured = "layout not measured, the open timer finds no such check at the block's clock pins"
    else:
        measured = f"layout {float(layout):.4f} ns" + (f" from {path}" if path else "")
    results.note(f"{arc.kind}/{tag}/{arc.pin}", f"model {', '.join(values)} ns; {measured}; not held")


def block_trees(args, corner, sinks):
    """Clock latencies to the flops inside hardened blocks: the latency to
    the block's clock pin plus the insertion delay of the block's model at
    the pin's slew, by {(clock, flop edge, port edge, side): [latencies]}"""
    models = {}
    found = {}
    inverse = {"rise": "fall", "fall": "rise"}
    for clock, edge, source, side, latency, slew, cell, pin in sinks:
        if cell not in models:
            models[cell] = liberty.read(Path(args.handoff) / cell / f"{cell}_{corner}.lib", cell)[0]
        for arc in models[cell]:
            if arc.pin != pin or arc.kind != f"{side}_clock_tree_path":
                continue
            for name, table in arc.tables.items():
                flop_edge = name.split("_")[1]
                pin_edge = inverse[flop_edge] if arc.sense == "negative_unate" else flop_edge
                if pin_edge != edge:
                    continue
                inside = table.lookup({"input_net_transition": float(slew)})
                found.setdefault((clock, flop_edge, source, side), []).append(float(latency) + inside)
    return found


def check_models(results, args):
    for level in args.levels:
        for model, mode, freed in MODELS[level]:
            for corner in args.corners:
                compare_arcs(results, args, level, corner, model, mode, freed)


def chip_constraints(text, references):
    """A delivered SDC for the chip wrapper. A port budget counts from the
    clock arrival at a register inside the block, which the wrapper does
    not hold: the arrival is added to an input delay and taken from an
    output delay instead, with the clock's edge at the block's pin. Other
    commands on the block's inner pins are left out and counted."""
    commands = text.replace("\\\n", " ").splitlines()
    kept, dropped = [], []
    for command in commands:
        match = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", command)
        if match:
            early, late = references[match.group(1)]
            words = command[:match.start()].split() + command[match.end():].split()
            latency = early if "-min" in words else late
            sign = 1 if words[0] == "set_input_delay" else -1
            words[1] = f"{float(words[1]) + sign * latency:.4f}"
            kept.append(" ".join(words))
        elif "get_pins" in command or command.startswith("current_design"):
            dropped.append(command.split()[0])
        else:
            kept.append(command)
    return "\n".join(kept) + "\n", dropped


def check_chip(results, args):
    modes = MODES["corr_top"]
    folder = Path(args.out) / "chip"
    folder.mkdir(parents=True, exist_ok=True)
    if "corr_top" not in args.levels:
        return
    for corner in args.corners:
        for model, model_mode, freed in MODELS["corr_top"]:
            if (model, corner) not in args.references:
                compare_arcs(results, args, "corr_top", corner, model, model_mode, freed)
        linked = args.linked[("corr_top", corner)]
        dropped = {}
        for mode in modes:
            source = Path(args.handoff) / "corr_top" / f"corr_top_{mode}_{corner}.sdc"
            references = args.references[(CHIP_MODELS.get(mode, "corr_top"), corner)]
            try:
                text, dropped[mode] = chip_constraints(source.read_text(), references)
            except (OSError, KeyError, ValueError, IndexError) as error:
                text, dropped[mode] = "", []
                results.item(False, f"chip_sdc/{mode}/{corner}", f"{source.name} not translated: {error!r}")
            (folder / f"chip_{mode}_{corner}.sdc").write_text(text)
        clocks, timed, bound = set(), {}, set()
        for mode in modes:
            model = CHIP_MODELS.get(mode, "corr_top")
            records = run_session(results, args, f"chip_{mode}_{corner}", "scripts/handoff/chip.tcl",
                                  {"CORNER": corner, "MODE": mode, "MODEL": model,
                                   "BINDING": str(int(model not in bound)),
                                   "CHIP_SDC": str(folder / f"chip_{mode}_{corner}.sdc")})
            bound.add(model)
            for record in records:
                if record[:2] == ["PORT", "clocks"]:
                    clocks.update(record[2:])
                elif record[:2] == ["PORT", "timed"]:
                    timed.setdefault(mode, []).append(record[2:])
        clock_ports = clocks

        for mode in modes:
            tag = f"{mode}/{corner}"
            if mode not in timed:
                results.item(False, f"chip/{tag}", "no port timed")
                continue
            constants = linked["constants"].get(mode, set())
            worst = {"max": None, "min": None}
            over, unconstrained, constant, count = [], [], 0, 0
            for port, direction, setup, hold in timed[mode]:
                if port in clock_ports:
                    continue
                if setup == "none" and hold == "none":
                    if port in constants:
                        constant += 1
                    else:
                        unconstrained.append(port)
                    continue
                count += 1
                for side, text in (("max", setup), ("min", hold)):
                    if text == "none":
                        continue
                    slack = float(text)
                    if worst[side] is None or slack < worst[side][0]:
                        worst[side] = (slack, port)
                    if slack < 0:
                        over.append((slack, port, "setup" if side == "max" else "hold"))
            for slack, port, check in sorted(over)[:args.listed]:
                results.item(False, f"chip/{tag}/{port}", f"{check} slack {slack:+.4f} ns, over its budget")
            if unconstrained:
                results.item(False, f"chip/{tag}/unconstrained",
                             f"{len(unconstrained)} ports without a timed path: {' '.join(unconstrained[:args.listed])}"
                             + (" ..." if len(unconstrained) > args.listed else ""))
            figures = f"{count} ports timed on {CHIP_MODELS.get(mode, 'corr_top')}_{corner}"
            for side, label in (("max", "setup"), ("min", "hold")):
                if worst[side]:
                    figures += f", worst {label} slack {worst[side][0]:+.4f} ns at {worst[side][1]}"
            figures += (f"; {len(over)} over budget, {len(unconstrained)} unconstrained, {constant} constant,"
                        f" {len(dropped.get(mode, []))} commands on inner pins left out")
            results.item(count > 0 and not over and not unconstrained, f"chip/{tag}", figures)


def check_upf(results, args):
    run_session(results, args, "upf", "scripts/handoff/upf.tcl", {})


GROUPS = {
    "files": check_files,
    "abstract": check_abstracts,
    "link": check_links,
    "model": check_models,
    "chip": check_chip,
    "upf": check_upf,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--sector-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.010)
    parser.add_argument("--listed", type=int, default=10)
    parser.add_argument("--levels", nargs="+", choices=sorted(MODES), default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--only", nargs="+", choices=sorted(GROUPS), default=list(GROUPS))
    args = parser.parse_args()
    args.linked = {}
    args.references = {}
    Path(args.out).mkdir(parents=True, exist_ok=True)

    results = Results()
    for group in args.only:
        GROUPS[group](results, args)
    print(f"handoff check: {results.passed} passed, {results.failed} failed")
    sys.exit(0 if results.failed == 0 and results.passed > 0 else 1)


if __name__ == "__main__":
    main()
