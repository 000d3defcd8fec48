#!/usr/bin/env python3
# ============================================================================
# handoff_bad_upf.py : netlist UPF naming the isolation register's output
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--prefix", default="u_power_seq.isolate")
parser.add_argument("upf_in")
parser.add_argument("upf_out")
args = parser.parse_args()

# The register's output net, as release 1.0 named it, active high
netlist = open(args.netlist).read()
instance = re.compile(r"\n\s*\w+\s+\\?(" + re.escape(args.prefix) + r"\S*)\s*\((.*?)\);", re.S)
outputs = [re.search(r"\.Q\(([^)]*)\)", match.group(2)) for match in instance.finditer(netlist)]
outputs = [output.group(1).strip() for output in outputs if output]
if len(outputs) != 1:
    sys.exit(f"{len(outputs)} registers {args.prefix}* with an output Q in {args.netlist}, one expected")
net = outputs[0]
word = net if re.fullmatch(r"[A-Za-z_]\w*", net) else "{" + net + "}"

text = open(args.upf_in).read()
text, signals = re.subn(r"(-isolation_signal\s+)\S+", lambda match: match.group(1) + word, text)
text, senses = re.subn(r"(-isolation_sense\s+)\S+", r"\1high", text)
if signals == 0 or signals != senses:
    sys.exit(f"{signals} isolation signals and {senses} senses in {args.upf_in}")
open(args.upf_out, "w").write(text)
print(f"{signals} isolation signals set to {net}, active high")
