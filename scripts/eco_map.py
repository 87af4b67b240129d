#!/usr/bin/env python3
"""Draw where an ECO touched a level, as SVG: the die, its macros, and a dot per touched instance."""

import argparse
import re
import sys

from eco_touched import components

COLOURS = {"added": "#d62728", "resized": "#1f77b4", "moved": "#2ca02c"}


def die_area(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return numbers[0], numbers[1], numbers[2], numbers[3]
            if line.startswith("COMPONENTS"):
                break
    sys.exit("FAIL %s: no DIEAREA" % path)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and words[1] not in ("BLOCK", "RING"):
                    name = None
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the level's macros")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    base = components(arguments.base)
    revised = components(arguments.revised)
    x0, y0, x1, y1 = die_area(arguments.revised)
    scale = arguments.width / float(x1 - x0)
    height = int((y1 - y0) * scale)
    sizes = macro_sizes(arguments.lef)

    margin = 10

    def point(x, y):
        return margin + (x - x0) * scale, margin + height - (y - y0) * scale

    # The die's edge is a black rectangle under a white one, since not every SVG renderer draws strokes.
    shapes = ['<rect x="%d" y="%d" width="%d" height="%d" fill="black"/>'
              % (margin - 2, margin - 2, arguments.width + 4, height + 4),
              '<rect x="%d" y="%d" width="%d" height="%d" fill="white"/>' % (margin, margin, arguments.width, height)]
    for name, (master, x, y, orientation) in revised.items():
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, top = point(x, y + tall * 1000)
        shapes.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#dddddd"/>'
                      % (left, top, width * 1000 * scale, tall * 1000 * scale))
        shapes.append('<text x="%.1f" y="%.1f" font-family="DejaVu Sans" font-size="14" fill="#555555">%s</text>'
                      % (left + 4, top + 16, name.replace("\\", "")))

    counts = {kind: 0 for kind in COLOURS}
    for name, (master, x, y, _) in revised.items():
        if name not in base:
            kind = "added"
        elif master != base[name][0]:
            kind = "resized"
        elif (x, y) != base[name][1:3]:
            kind = "moved"
        else:
            continue
        counts[kind] += 1
        cx, cy = point(x, y)
        shapes.append('<circle cx="%.1f" cy="%.1f" r="1.6" fill="%s"/>' % (cx, cy, COLOURS[kind]))

    legend = ", ".join("%s %d" % (kind, counts[kind]) for kind in COLOURS)
    for index, kind in enumerate(COLOURS):
        shapes.append('<circle cx="%d" cy="%d" r="5" fill="%s"/>'
                      % (margin + 20 + 130 * index, 2 * margin + height + 20, COLOURS[kind]))
        shapes.append('<text x="%d" y="%d" font-family="DejaVu Sans" font-size="14">%s %d</text>'
                      % (margin + 30 + 130 * index, 2 * margin + height + 25, kind, counts[kind]))
    with open(arguments.output, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n'
                     % (arguments.width + 2 * margin, height + 2 * margin + 40))
        handle.write('<rect width="100%" height="100%" fill="white"/>\n')
        handle.write("\n".join(shapes))
        handle.write("\n</svg>\n")
    print("INFO touched instances drawn: %s" % legend)
    return 0


if __name__ == "__main__":
    sys.exit(main())
