#!/usr/bin/env python3
"""Worst bump array offset for a die: the shift in x, in y and in both that leaves a point
of the die farthest from its nearest bump of either rail."""
import sys

from bump_sources import BUMP_PITCH, RAIL_OFFSET, bump_centres, read_def

STEP = 0.5          # offsets searched, um
GRID = 2.0          # die points sampled, um


def farthest(die, shift_x, shift_y):
    worst = 0.0
    for rail_offset in (0.0, RAIL_OFFSET):
        bumps = bump_centres(die, die[0] + BUMP_PITCH / 2 + shift_x + rail_offset, shift_y)
        if not bumps:
            return float("inf")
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
    steps = [STEP * k for k in range(int(-BUMP_PITCH / 2 / STEP), int(BUMP_PITCH / 2 / STEP))]
    base = farthest(die, 0.0, 0.0)
    print("bump_offset: sign-off position, farthest point %.1f um from a bump" % base)
    cases = {
        "x": [(dx, 0.0) for dx in steps],
        "y": [(0.0, dy) for dy in steps],
        "xy": [(dx, dy) for dx in steps[::4] for dy in steps[::4]],
    }
    for name, offsets in cases.items():
        distance, dx, dy = max((farthest(die, dx, dy), dx, dy) for dx, dy in offsets)
        print("bump_offset: worst %s %.2f %.2f, farthest point %.1f um from a bump" % (name, dx, dy, distance))


if __name__ == "__main__":
    main()
