#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--log", required=True, type=pathlib.Path, help="the level's stitching log")
parser.add_argument("--partition-log", nargs="*", default=[], metavar="NAME=LOG",
                    help="stitching log of each hard partition")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--resets", nargs="*", default=[], metavar="PORT:ACTIVE")
parser.add_argument("--output", required=True, type=pathlib.Path)
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL scan setup {arguments.level}: {text}")
    sys.exit(1)


# CHAIN LENGTHS FROM THE FLOW LOGS
chain_line = re.compile(r"chain (\d+) on (\w+): (\d+) flops of this level, (\d+) in its partition")


def read_chains(log):
    if not log.is_file():
        fail(f"no stitching log {log}")
    chains = {}
    for index, clock, own, partition in chain_line.findall(log.read_text()):
        chains[int(index)] = (clock, int(own), int(partition))
    if not chains:
        fail(f"no chains in {log}")
    return chains


chains = read_chains(arguments.log)
partition_chains = {}
for item in arguments.partition_log:
    name, _, log = item.partition("=")
    partition_chains[name] = read_chains(pathlib.Path(log))

# TOP MODULE OF THE NETLIST
if not arguments.netlist.is_file():
    fail(f"no netlist {arguments.netlist}")
text = arguments.netlist.read_text()
module = re.search(rf"^module {arguments.level}\s*\((.*?)^endmodule", text, re.M | re.S)
if not module:
    fail(f"no module {arguments.level} in {arguments.netlist}")
body = module.group(1)

ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
    width = int(msb) - int(lsb) + 1 if msb else 1
    ports[name] = (direction, width)

for port in ["scan_en", "scan_in", "scan_out"] + arguments.clocks:
    if port not in ports:
        fail(f"the netlist has no port {port}")
if ports["scan_in"][1] != len(chains) or ports["scan_out"][1] != len(chains):
    fail(f"{ports['scan_in'][1]} scan inputs and {ports['scan_out'][1]} scan outputs, but {len(chains)} chains in the log")
if sorted(chains) != list(range(len(chains))):
    fail(f"chains {sorted(chains)} in the log are not numbered from 0")

# PARTITION CHAIN THAT EACH CHAIN STARTS WITH
# The head of chain i is traced from scan_in[i] through buffers to a partition's scan input.
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{}").split(",")]
        return list(reversed(parts))
    return [expression]


loads = {}
outputs = {}
for master, name, connections in instance_pattern.findall(body):
    if master in ("input", "output", "inout", "wire", "module"):
        continue
    for pin, expression in pin_pattern.findall(connections):
        for bit, net in enumerate(bits(expression)):
            loads.setdefault(net, []).append((master, name, pin, bit))
            if pin == "Y":
                outputs[name] = net


def partition_entry(index):
    net = f"scan_in[{index}]"
    for _ in range(16):
        following = None
        for master, name, pin, bit in loads.get(net, []):
            if master in partition_chains and pin == "scan_in":
                return master, bit
            if re.match(r"(BUF|HB)\w*_ASAP7", master) and pin == "A":
                following = name
        if following is None or following not in outputs:
            return None
        net = outputs[following]
    return None


expected = []
for index in range(len(chains)):
    clock, own, logged = chains[index]
    if clock not in arguments.clocks:
        fail(f"chain {index} runs on {clock}, which is not a clock of {arguments.level}")
    length = own
    entry = partition_entry(index) if partition_chains else None
    if entry:
        master, pin = entry
        if pin not in partition_chains[master]:
            fail(f"chain {index} enters {master} at scan_in[{pin}], which has no chain in its log")
        inside = partition_chains[master][pin][1]
        if inside != logged:
            print(f"NOTE chain {index}: the stitch counted {logged} flops in {master}, whose chain {pin} has {inside}")
        length += inside
    elif logged:
        fail(f"chain {index} should run through a partition of {logged} flops, but scan_in[{index}] reaches none")
    expected.append((clock, length))

# HARNESS SETUP
held = {}
for item in arguments.resets:
    port, _, active = item.partition(":")
    held[port] = "1'b0" if active == "1" else "1'b1"

clock_index = {clock: position for position, clock in enumerate(arguments.clocks)}
connections = []
for name, (direction, width) in ports.items():
    if name in clock_index:
        value = f"clocks[{clock_index[name]}]"
    elif name in ("scan_en", "scan_in", "scan_out"):
        value = name
    elif name in held:
        value = held[name]
    elif direction == "input":
        # Functional inputs are unknown, so a chain that depends on them fails.
        value = f"{{{width}{{1'bx}}}}"
    else:
        value = ""
    connections.append(f"    .{name}({value})")

lengths = ", ".join(str(length) for _, length in expected)
chain_clocks = ", ".join(str(clock_index[clock]) for clock, _ in expected)
names = ", ".join(f'"{clock}"' for clock in arguments.clocks)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(f"""package scan_setup;
  localparam string LEVEL = "{arguments.level}";
  localparam int CHAINS = {len(expected)};
  localparam int CLOCKS = {len(arguments.clocks)};
  localparam string CLOCK_NAMES [CLOCKS] = '{{{names}}};
  localparam int CHAIN_CLOCK [CHAINS] = '{{{chain_clocks}}};
  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};
endpackage

module scan_dut (
  input  wire [{len(arguments.clocks) - 1}:0] clocks,
  input  wire       scan_en,
  input  wire [{len(expected) - 1}:0] scan_in,
  output wire [{len(expected) - 1}:0] scan_out
);

  {arguments.level} dut (
{(',' + chr(10)).join(connections)}
  );

endmodule
""")
for index, (clock, length) in enumerate(expected):
    print(f"chain {index} on {clock}: {length} flops expected")
