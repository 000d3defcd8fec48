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

CORNERS = ("slow", "typ", "fast")
MODES = {
    "corr_top": ("func", "scan_shift", "scan_capture", "mbist", "sectors_off"),
    "corr_sector": ("func", "scan_shift", "mbist"),
}
MESSAGE = re.compile(r"\[(WARNING|ERROR) |^(Warning|Error)\b")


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


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES[level] for corner in CORNERS]
    if level == "corr_top":
        names += ["corr_top.upf", "corr_top_rtl.upf"]
    return names


def run_session(results, args, name, script, settings):
    """One OpenROAD session. Its result lines are passed on, its quiet
    sections are searched for messages, and its ARC lines are returned."""
    log = Path(args.out) / f"{name}.log"
    env = dict(os.environ, HANDOFF_DIR=args.handoff, **settings)
    command = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", script]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()

    arcs = []
    section = None
    messages = []
    done = False
    for line in lines:
        if line.startswith(("PASS  ", "FAIL  ")):
            parts = line[6:].split(None, 1) + [""]
            results.item(line.startswith("PASS"), parts[0], parts[1])
        elif line.startswith("ARC "):
            arcs.append(line.split()[1:])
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
    return arcs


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


def check_links(results, args):
    for level, modes in MODES.items():
        for corner in CORNERS:
            run_session(results, args, f"link_{level}_{corner}", "scripts/handoff/link.tcl",
                        {"LEVEL": level, "CORNER": corner, "MODES": " ".join(modes)})


def check_models(results, args):
    for corner in CORNERS:
        conditions = f"{args.out}/conditions_{corner}.tcl"
        settings = {"CORNER": corner, "DEF": args.top_def, "CONDITIONS": conditions}
        routed = run_session(results, args, f"routed_{corner}", "scripts/handoff/routed.tcl", settings)
        model = run_session(results, args, f"model_{corner}", "scripts/handoff/model.tcl", settings)
        values = {}
        for source, _, name, value in routed + model:
            values[(source, name)] = value
        names = sorted({name for _, _, name, _ in routed + model})
        if not names:
            results.item(False, f"arcs/{corner}", "no arc was timed")
        for name in names:
            layout = values.get(("routed", name), "none")
            block = values.get(("model", name), "none")
            if "none" in (layout, block):
                results.item(False, f"arc/{name}/{corner}", f"model {block}, layout {layout}: no path")
                continue
            difference = float(block) - float(layout)
            results.item(abs(difference) <= args.tolerance, f"arc/{name}/{corner}",
                         f"model {float(block):.4f} ns, layout {float(layout):.4f} ns, "
                         f"difference {difference:+.4f} ns (at most {args.tolerance:.3f})")


def check_upf(results, args):
    run_session(results, args, "upf", "scripts/handoff/upf.tcl", {})


GROUPS = {
    "files": check_files,
    "abstract": check_abstracts,
    "link": check_links,
    "model": check_models,
    "upf": check_upf,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--sector-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.020)
    parser.add_argument("--only", nargs="+", choices=sorted(GROUPS), default=list(GROUPS))
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    results = Results()
    for group in args.only:
        GROUPS[group](results, args)
    print(f"handoff check: {results.passed} passed, {results.failed} failed")
    sys.exit(0 if results.failed == 0 and results.passed > 0 else 1)


if __name__ == "__main__":
    main()
