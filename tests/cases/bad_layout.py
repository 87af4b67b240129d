#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start + 1, end


def die_area(lines):
    line = next(line for line in lines if line.startswith("DIEAREA"))
    return [int(value) for value in re.findall(r"-?\d+", line)]


def rotate_macro(lines, args):
    start, end = section(lines, "COMPONENTS")
    for i in range(start, end):
        match = COMPONENT.match(lines[i])
        if match and match.group(2).startswith(args.master):
            lines[i] = PLACEMENT.sub(lambda m: f"{m.group(1)}{m.group(2)} {m.group(3)}{m.group(4)}S", lines[i])
            return f"macro {match.group(1)} turned to R180"
    sys.exit(f"no component of a master {args.master}*")


def move_pin(lines, args):
    x_low, y_low, x_high, y_high = die_area(lines)
    start, end = section(lines, "PINS")
    for i in range(start, end):
        if lines[i].split()[:2] == ["-", args.pin]:
            j = next(j for j in range(i, end) if PLACEMENT.search(lines[j]))
            middle = (y_low + y_high) // 2
            lines[j] = PLACEMENT.sub(lambda m: f"{m.group(1)}{x_low} {middle}{m.group(4)}{m.group(5)}", lines[j])
            return f"pin {args.pin} moved to the west edge"
    sys.exit(f"no pin {args.pin}")


def wire_on_layer(lines, args):
    x_low, y_low, x_high, y_high = die_area(lines)
    x = (x_low + x_high) // 2
    y = (y_low + y_high) // 2
    segment = f"{args.layer} ( {x} {y} ) ( {x + 5000} {y} )"
    start, end = section(lines, "NETS")
    for i in range(start, end):
        if "+ USE SIGNAL" not in lines[i] or not lines[i].lstrip().startswith("- "):
            continue
        j = next(j for j in range(i, end) if lines[j].rstrip().endswith(";"))
        routed = any("+ ROUTED" in lines[k] for k in range(i, j + 1))
        wire = f" NEW {segment}" if routed else f" + ROUTED {segment}"
        lines[j] = lines[j].rstrip()[:-1].rstrip() + wire + " ;\n"
        return f"net {lines[i].split()[1]} given a wire on {args.layer}"
    sys.exit("no signal net")


def swap_to_slvt(lines, args):
    start, end = section(lines, "COMPONENTS")
    logic = []
    for i in range(start, end):
        match = COMPONENT.match(lines[i])
        if match and match.group(2).endswith(VT_SUFFIXES) and not match.group(2).startswith(PHYSICAL):
            logic.append(i)
    slvt = sum(1 for i in logic if "_ASAP7_75t_SL " in lines[i])
    wanted = int(args.share * len(logic))
    swapped = 0
    for i in logic:
        if slvt >= wanted:
            break
        if "_ASAP7_75t_L " in lines[i]:
            lines[i] = lines[i].replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1)
            slvt += 1
            swapped += 1
    return f"{swapped} cells swapped to SLVT, {slvt} of {len(logic)}"


def pad_hold_buffers(lines, args):
    start, end = section(lines, "COMPONENTS")
    first = next(i for i in range(start, end) if PLACEMENT.search(lines[i]))
    x, y = PLACEMENT.search(lines[first]).group(2, 3)
    added = [f"    - hold{900000 + k} {args.master} + PLACED ( {x} {y} ) N ;\n" for k in range(args.count)]
    lines[first:first] = added
    header = start - 1
    count = int(lines[header].split()[1]) + args.count
    lines[header] = f"COMPONENTS {count} ;\n"
    return f"{args.count} hold buffers ({args.master}) added"


def shrink_core(lines, args):
    rows = {i: int(line.split()[4]) for i, line in enumerate(lines) if line.startswith("ROW ")}
    bottom = min(rows.values())
    top = max(rows.values())
    cut = bottom + (1.0 - args.fraction) * (top - bottom)
    dropped = [i for i, y in rows.items() if y > cut]
    for i in reversed(dropped):
        del lines[i]
    return f"{len(dropped)} of {len(rows)} rows removed from the top of the core"


def move_component(lines, args):
    start, end = section(lines, "COMPONENTS")
    for i in range(start, end):
        match = COMPONENT.match(lines[i])
        if match and match.group(1) == args.instance:
            lines[i] = PLACEMENT.sub(
                lambda m: f"{m.group(1)}{int(m.group(2)) + args.dx} {m.group(3)}{m.group(4)}{m.group(5)}", lines[i])
            return f"{args.instance} moved by {args.dx} database units"
    sys.exit(f"no component {args.instance}")


def stretch_die(lines, args):
    i = next(i for i, line in enumerate(lines) if line.startswith("DIEAREA"))
    x_low, y_low, x_high, y_high = die_area(lines)
    y_high = y_low + int((y_high - y_low) * args.factor)
    lines[i] = f"DIEAREA ( {x_low} {y_low} ) ( {x_high} {y_high} ) ;\n"
    return f"die height scaled by {args.factor}"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one planted layout fault.")
    parser.add_argument("source")
    parser.add_argument("target")
    faults = parser.add_subparsers(dest="fault", required=True)
    fault = faults.add_parser("rotate-macro")
    fault.add_argument("--master", default="fakeram")
    fault.set_defaults(run=rotate_macro)
    fault = faults.add_parser("move-pin")
    fault.add_argument("--pin", required=True)
    fault.set_defaults(run=move_pin)
    fault = faults.add_parser("wire-on-layer")
    fault.add_argument("--layer", default="M8")
    fault.set_defaults(run=wire_on_layer)
    fault = faults.add_parser("slvt")
    fault.add_argument("--share", type=float, default=0.40)
    fault.set_defaults(run=swap_to_slvt)
    fault = faults.add_parser("pad-hold")
    fault.add_argument("--count", type=int, default=9000)
    fault.add_argument("--master", default="BUFx2_ASAP7_75t_L")
    fault.set_defaults(run=pad_hold_buffers)
    fault = faults.add_parser("shrink-core")
    fault.add_argument("--fraction", type=float, default=0.20)
    fault.set_defaults(run=shrink_core)
    fault = faults.add_parser("move-component")
    fault.add_argument("--instance", required=True)
    fault.add_argument("--dx", type=int, required=True)
    fault.set_defaults(run=move_component)
    fault = faults.add_parser("stretch-die")
    fault.add_argument("--factor", type=float, default=1.5)
    fault.set_defaults(run=stretch_die)
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    message = args.run(lines, args)
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"{args.target}: {message}")


if __name__ == "__main__":
    main()
