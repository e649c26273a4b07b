#!/usr/bin/env python3
"""Supply bump feed points of hylia_bf for the sign-off configuration."""

import argparse

# Prints the [power] source lists that signoff/hylia_bf.toml holds. Each rail has a bump every 50 um on its own M9
# straps, and a bump is a 16 um pad, so it feeds its strap at three points 8 um apart. The M9 straps stand every
# 12.5 um from the core's lower left corner, VSS first at 2.864 um and VDD 6.25 um east of it. The two rails' arrays
# are offset by 25 um north and south, so their pads never meet. The VDD array's top row stands 18 um inside the die's
# north edge, over the north strip, and the VSS rows lie between the VDD rows. In run 008 the origins had been set
# beside two piles of clock buffers, which the clock stage no longer makes.

DIE_WIDTH = 459.216
DIE_HEIGHT = 354.24
PITCH = 50.0
STRAP_PITCH = 12.5
EDGE = 18.0

# First bump of each rail, on one of its straps
FIRST = {"VDD": (34.114, 36.0), "VSS": (15.364, 11.0)}


def feed_points(x0, y0):
    points = []
    x = x0
    while x <= DIE_WIDTH - EDGE:
        y = y0
        while y <= DIE_HEIGHT - EDGE:
            points += [(x, y - 8.0), (x, y), (x, y + 8.0)]
            y += PITCH
        x += PITCH
    return points


def source_lists(shift_x, shift_y):
    lines = []
    for net, (x0, y0) in FIRST.items():
        points = feed_points(x0 + shift_x, y0 + shift_y)
        lines.append(f"sources.{net} = [")
        for row in range(0, len(points), 3):
            lines.append("    " + ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in points[row:row + 3]) + ",")
        lines.append("]")
    return lines


def shifted_config(base, shift_x, shift_y):
    """Copy of a configuration with its source lists replaced by the shifted arrays."""
    lines = open(base).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("sources.VDD = ["))
    end = start
    for net in FIRST:
        end = next(index for index in range(end, len(lines)) if lines[index] == "]") + 1
    header = [f"# Written by signoff/bumps.py from {base}, with both bump arrays moved by "
              f"({shift_x:g}, {shift_y:g}) um"]
    return "\n".join(header + lines[:start] + source_lists(shift_x, shift_y) + lines[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shift", nargs=2, type=float, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="move both arrays by X and Y um; X must be a whole number of strap pairs (25 um)")
    parser.add_argument("--config", metavar="BASE", help="print a copy of BASE with the shifted source lists")
    args = parser.parse_args()
    shift_x, shift_y = args.shift
    if abs(shift_x / (2 * STRAP_PITCH) - round(shift_x / (2 * STRAP_PITCH))) > 1e-9:
        parser.error(f"an x shift of {shift_x} um takes the bumps off their rail's straps")
    if args.config:
        print(shifted_config(args.config, shift_x, shift_y))
    else:
        print("\n".join(source_lists(shift_x, shift_y)))


if __name__ == "__main__":
    main()
