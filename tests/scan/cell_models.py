#!/usr/bin/env python3

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's verilog/stdcell folder")
parser.add_argument("--own", nargs="*", default=[], type=pathlib.Path, help="models that replace the kit's")
parser.add_argument("--thresholds", nargs="+", default=["R", "L", "SL"])
parser.add_argument("--clock-to-output", default="0.01", help="flop and latch output delay, in ns")
parser.add_argument("--output", required=True, type=pathlib.Path)
arguments = parser.parse_args()

module_pattern = re.compile(r"^module\s+(\w+)", re.M)
block_pattern = re.compile(r"^module\s+(\w+).*?^endmodule\s*$", re.M | re.S)

replaced = set()
for model in arguments.own:
    replaced.update(module_pattern.findall(model.read_text()))

sources = sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    raise SystemExit(f"no cell models in {arguments.kit}")

# The kit's flops and latches switch in zero time, like the buffers of the clock tree behind
# them. A flop whose clock passes more buffers would then take its neighbour's new value, so
# every storage cell's output is given a small delay.
storage_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

text = []
count = 0
for source in sources:
    body = source.read_text()
    if "_SEQ_" in source.name:
        body = storage_output.sub(rf"\1buf #({arguments.clock_to_output}) (\2, \3);", body)
    for threshold in arguments.thresholds:
        copy = body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{threshold} ")

        def keep(match):
            return "" if match.group(1) in replaced else match.group(0)

        copy = block_pattern.sub(keep, copy)
        count += len(module_pattern.findall(copy))
        text.append(f"// {source.name}, threshold {threshold}\n{copy}")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(text))
print(f"{count} cell models in {arguments.output}, {len(replaced)} left to own models")
