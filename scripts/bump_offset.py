#!/usr/bin/env python3
"""Worst bump array offsets for a die: the shifts in x, in y and in both that leave a point
of the die farthest from its nearest bump, for each rail."""
import sys

from bump_sources import array_origins, bump_centres, read_def

STEP = 0.5          # offsets searched, um
GRID = 2.0          # die points sampled, um


def farthest(die, shift_x, shift_y, net):
    bumps = bump_centres(die, array_origins(die, shift_x)[net], shift_y)
    if not bumps:
        return float("inf")
    worst = 0.0
    y = die[1]
    while y <= die[3]:
        x = die[0]
        while x <= die[2]:
            nearest = min((x - bx) ** 2 + (y - by) ** 2 for bx, by in bumps)
            worst = max(worst, nearest)
            x += GRID
        y += GRID
    return worst ** 0.5


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_offset.py FLOORPLAN.def")
    die, _ = read_def(sys.argv[1])
    steps = [STEP * k for k in range(int(-25 / STEP), int(25 / STEP))]
    cases = {
        "x": [(dx, 0.0) for dx in steps],
        "y": [(0.0, dy) for dy in steps],
        "xy": [(dx, dy) for dx in steps[::5] for dy in steps[::5]],
    }
    for net in ("VDD", "VSS"):
        base = farthest(die, 0.0, 0.0, net)
        print("bump_offset: %s sign-off position, farthest point %.1f um from a bump" % (net, base))
        for name, offsets in cases.items():
            distance, dx, dy = max((farthest(die, dx, dy, net), dx, dy) for dx, dy in offsets)
            print("bump_offset: worst %s_%s %.2f %.2f, farthest point %.1f um from a bump" %
                  (net, name, dx, dy, distance))


if __name__ == "__main__":
    main()
