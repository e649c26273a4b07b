#!/usr/bin/env python3
"""Supply bump feed points of hylia_bf for the sign-off configuration."""

# Prints the [power] source lists that signoff/hylia_bf.toml holds. Each rail has a bump every 50 um on its own M9
# straps, and a bump is a 16 um pad, so it feeds its strap at three points 8 um apart. The M9 straps stand every
# 12.5 um from the core's lower left corner, VSS first at 2.864 um and VDD 6.25 um east of it. The two rails' arrays
# are offset by 25 um north and south, so their pads never meet. The origins put a VSS bump 4.5 um from the pile of
# clock buffers under the beam row's south edge (210.9, 67.0) and a VDD row 8 um below the north strip's clock
# buffers (256.9, 349.7). These were the worst spots of the two rails when the VSS rows stood 27 um further north
# and the VDD rows 23 um further south.

DIE_WIDTH = 464.4
DIE_HEIGHT = 362.88
PITCH = 50.0
EDGE = 18.0

# First bump of each rail, on one of its straps
FIRST = {"VDD": (34.114, 42.0), "VSS": (15.364, 17.0)}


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


def main():
    for net, (x0, y0) in FIRST.items():
        points = feed_points(x0, y0)
        print(f"sources.{net} = [")
        for row in range(0, len(points), 3):
            print("    " + ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for x, y in points[row:row + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
