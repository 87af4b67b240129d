#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=["cut", "skip"],
                    help="cut: one scan input left open; skip: one flop taken out of its chain")
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--output", required=True, type=pathlib.Path)
arguments = parser.parse_args()

text = arguments.netlist.read_text()
flop_pattern = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

# SCAN FLOPS
flops = {}
driver = {}
for match in flop_pattern.finditer(text):
    pins = dict(pin_pattern.findall(match.group(2)))
    if "SI" in pins and "QN" in pins:
        flops[match.group(1)] = (match, pins)
        driver[pins["QN"].strip()] = match.group(1)

# A flop fed straight from another flop, halfway down the netlist
candidates = sorted(name for name, (_, pins) in flops.items()
                    if pins["SI"].strip() in driver and driver[pins["SI"].strip()] != name)
if not candidates:
    sys.exit(f"no scan flop fed straight from another in {arguments.netlist}")
victim = candidates[len(candidates) // 2]
match, pins = flops[victim]
source = driver[pins["SI"].strip()]

if arguments.fault == "cut":
    new_input = ""
    note = f"scan input of {victim} left open"
else:
    new_input = flops[source][1]["SI"].strip()
    note = f"{source} taken out of its chain: {victim} now shifts from {new_input}"

start, end = match.span(2)
instance = re.sub(r"\.SI\([^()]*\)", f".SI({new_input})", match.group(2), count=1)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text[:start] + instance + text[end:])
print(note)
