#!/usr/bin/env python3
# ============================================================================
# handoff_bad_model.py : a block model with arcs shifted and a pin bare
# ============================================================================

import argparse
import re
import sys


def pin_block(text, pin):
    """Start and end of the pin group named pin"""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return start, at + 1
    sys.exit(f"pin {pin} not closed")


def timing_groups(block):
    """Spans of the timing groups inside a pin group"""
    spans = []
    for match in re.finditer(r"timing\(\) \{", block):
        depth = 0
        for at in range(match.end() - 1, len(block)):
            depth += {"{": 1, "}": -1}.get(block[at], 0)
            if depth == 0:
                spans.append((match.start(), at + 1))
                break
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift", nargs=4, action="append", default=[], metavar=("PIN", "TYPE", "TABLE", "NS"))
    parser.add_argument("--bare", metavar="PIN")
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.model).read()

    for pin, kind, table, delta in args.shift:
        start, end = pin_block(text, pin)
        block = text[start:end]
        shifted = 0
        for group_start, group_end in reversed(timing_groups(block)):
            group = block[group_start:group_end]
            if f"timing_type : {kind};" not in group or "sdf_cond" in group:
                continue
            match = re.search(table + r"\(\w+\) \{\s*values\((.*?)\);", group, re.S)
            values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                            lambda number: f"{float(number.group()) + float(delta):.5f}", match.group(1))
            group = group[:match.start(1)] + values + group[match.end(1):]
            block = block[:group_start] + group + block[group_end:]
            shifted += 1
        if shifted != 1:
            sys.exit(f"{shifted} {kind} groups of {pin} shifted, one expected")
        text = text[:start] + block + text[end:]

    if args.bare:
        start, end = pin_block(text, args.bare)
        block = text[start:end]
        for group_start, group_end in reversed(timing_groups(block)):
            block = block[:group_start] + block[group_end:]
        text = text[:start] + block + text[end:]

    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
