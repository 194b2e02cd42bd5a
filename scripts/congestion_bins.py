#!/usr/bin/env python3
"""Global route overflow by 20 um bin and by floorplan area, from the router's congestion report."""
import os
import re
import sys
from collections import Counter

BIN = 20.0
MARGIN = 10.0


def read_overflow(path):
    spots = []
    entry = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                entry = {"kind": text.split(":", 1)[1].strip()}
            elif text.startswith("srcs:"):
                entry["nets"] = [name[4:] for name in text.split()[1:]]
            elif text.startswith("comment:"):
                found = re.search(r"congestion:(\d+)", text)
                if not found:
                    sys.exit(f"congestion_bins: unreadable line in {path}: {text}")
                entry["tracks"] = int(found.group(1))
            elif text.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", text)]
                if len(numbers) != 4 or "tracks" not in entry:
                    sys.exit(f"congestion_bins: unreadable line in {path}: {text}")
                entry["box"] = numbers
                spots.append(entry)
    return spots


def read_macros(path):
    units = 1000
    die = None
    macros = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in values]
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = re.match(r"\s*- (\S+) (fake\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    macros[found.group(1)] = (found.group(2), int(found.group(3)) / units,
                                              int(found.group(4)) / units)
    return die, macros


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: congestion_bins.py CONGESTION.rpt PLACED.def [LEF_DIR]")
    lef_dir = sys.argv[3] if len(sys.argv) > 3 else os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
    spots = read_overflow(sys.argv[1])
    die, macros = read_macros(sys.argv[2])
    sizes = {}
    for master in {master for master, x, y in macros.values()}:
        with open(f"{lef_dir}/{master}.lef") as handle:
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
        sizes[master] = (float(found.group(1)), float(found.group(2)))

    def box_of(pattern, swap=False):
        boxes = []
        for name, (master, x, y) in macros.items():
            if re.search(pattern, name):
                width, height = sizes[master]
                boxes.append((x, y, x + width, y + height))
        if not boxes:
            sys.exit(f"congestion_bins: no macro matches {pattern}")
        return (min(b[0] for b in boxes) - MARGIN, min(b[1] for b in boxes) - MARGIN,
                max(b[2] for b in boxes) + MARGIN, max(b[3] for b in boxes) + MARGIN)

    # AREAS
    # The sequence files' area is the pair with 10 um round it, the holdback channel's the
    # 2 x 2 block with 10 um round it outside the first, and the encap lane the north half
    # outside both.
    areas = [("sequence files", box_of(r"u_seq_ram")), ("holdback", box_of(r"u_holdback"))]
    lane_y = die[3] / 2

    def area_of(x, y):
        for name, (x0, y0, x1, y1) in areas:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return "encap lane" if y >= lane_y else "decap lane"

    by_area = Counter()
    by_bin = Counter()
    total = 0
    for spot in spots:
        x0, y0, x1, y1 = spot["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        by_area[area_of(x, y)] += spot["tracks"]
        by_bin[(int(x // BIN), int(y // BIN))] += spot["tracks"]
        total += spot["tracks"]

    print(f"congestion: {total} tracks on {len(spots)} edges")
    for name in ("holdback", "sequence files", "encap lane", "decap lane"):
        print(f"congestion: {name:15s} {by_area[name]:4d} tracks")
    columns = int(die[2] // BIN) + 1
    rows = int(die[3] // BIN) + 1
    print("congestion: by 20 um bin (x across, y up; tracks)")
    for row in reversed(range(rows)):
        cells = "".join(f"{by_bin[(column, row)]:5d}" for column in range(columns))
        print(f"{int(row * BIN):5d}{cells}")
    print("     " + "".join(f"{int(column * BIN):5d}" for column in range(columns)))


main()
