#!/usr/bin/env python3
"""Count the instances that an ECO touched, from the base and revised DEFs of one level.

An instance is touched when it was added, removed, resized (another master) or moved.
Fillers and tap cells are left out, because the ECO takes the fillers out and lays them
again, and the taps are fixed. The check fails above the given share of the base's
instances.
"""

import argparse
import re
import sys

LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Instances of a DEF as name -> (master, x, y, orientation)."""
    with open(path) as handle:
        text = handle.read()
    if "END COMPONENTS" not in text:
        sys.exit("FAIL %s: no complete COMPONENTS section" % path)
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    statements = section.split(";")
    declared = int(statements[0])
    found = {}
    for statement in statements[1:-1]:
        line = " ".join(statement.split())
        match = COMPONENT.match(line)
        if not match:
            sys.exit("FAIL %s: component line not understood: %s" % (path, line[:120]))
        name, master, _, x, y, orientation = match.groups()
        found[name] = (master, int(x), int(y), orientation)
    if len(found) != declared:
        sys.exit("FAIL %s: %d components read, %d declared" % (path, len(found), declared))
    return {name: value for name, value in found.items() if not LEFT_OUT.match(value[0])}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--revised", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=float, required=True, help="largest share touched, in percent")
    arguments = parser.parse_args()

    base = components(arguments.base)
    revised = components(arguments.revised)
    added = [name for name in revised if name not in base]
    removed = [name for name in base if name not in revised]
    resized = [name for name in revised if name in base and revised[name][0] != base[name][0]]
    moved = [name for name in revised if name in base and revised[name][0] == base[name][0]
             and revised[name][1:] != base[name][1:]]
    touched = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * touched / len(base)
    print("INFO %s: %d added, %d removed, %d resized, %d moved, of %d base instances"
          % (arguments.level, len(added), len(removed), len(resized), len(moved), len(base)))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print("%s %s: %d instances touched, %.2f%% (at most %g%%)"
          % (verdict, arguments.level, touched, share, arguments.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
