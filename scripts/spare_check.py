#!/usr/bin/env python3
"""Spare cell clusters of the final layout: their mix, and how far any standard cell lies
from the nearest spare of each kind (Manhattan, between cell centres)."""
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

MIX = {                                 # kind: master, cells per cluster
    "inv": ("INVx1_ASAP7_75t_R", 2),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_R", 1),
    "oai22": ("OAI22x1_ASAP7_75t_R", 1),
    "xor2": ("XOR2x1_ASAP7_75t_R", 1),
    "buf": (r"BUFx\w+_ASAP7_75t_R", 1),
    "sdfh": ("SDFHx1_ASAP7_75t_R", 2),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
}
SPARE_NAME = re.compile(r"spare_(\d{3})_(%s)_([01])$" % "|".join(MIX))
UPRIGHT = {"N", "S", "FN", "FS", "R0", "R180", "MX", "MY"}
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MX90", "MY90"}
PLACEMENTS = ("FIXED", "PLACED", "COVER", "UNPLACED")
STANDARD_CLASSES = {"CORE", "ENDCAP"}
CHUNK = 1000000                         # distances held at once
SHOWN = 20                              # problems listed before the rest are counted


class Unreadable(Exception):
    pass


# LEF
def read_lef(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise Unreadable("no LEF files in %s" % folder)
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path, encoding="latin-1") as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, header = words[1], True
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif not header:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    header = False
                elif words[0] == "CLASS" and len(words) > 1:
                    classes.setdefault(macro, words[1])
                elif words[0] == "SIZE":
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Unreadable("%s:%d: SIZE not understood: %s" % (path, number, line.strip()))
                    sizes.setdefault(macro, size)
    standard = {macro for macro, kind in classes.items() if kind in STANDARD_CLASSES}
    return sizes, standard


# DEF
def ends_with_design(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        return handle.read().split()[-2:] == [b"END", b"DESIGN"]


def parse_component(words):
    if words[-1] == ";":
        words = words[:-1]
    else:
        words[-1] = words[-1][:-1]
    if len(words) < 3 or words[0] != "-":
        raise ValueError
    name, master = words[1], words[2]
    for status in PLACEMENTS:
        if status in words[3:]:
            break
    else:
        return name, master, None, None, None, None
    index = words.index(status, 3)
    if words[index - 1] != "+":
        raise ValueError
    if status == "UNPLACED":
        return name, master, status, None, None, None
    bracket, x, y, closing, orient = words[index + 1:index + 6]
    if bracket != "(" or closing != ")":
        raise ValueError
    return name, master, status, float(x), float(y), orient


def read_def(path):
    if not ends_with_design(path):
        raise Unreadable("%s does not end with END DESIGN, the file is cut short" % path)
    units = None
    components = []
    with open(path, encoding="latin-1") as lines:
        for line in lines:
            words = line.split()
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    break
            except (IndexError, ValueError):
                raise Unreadable("line not understood: %s" % line.strip())
        else:
            raise Unreadable("no COMPONENTS section in %s" % path)
        if not units:
            raise Unreadable("no UNITS DISTANCE MICRONS ahead of COMPONENTS in %s" % path)

        statement = []
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "END" and not statement:
                if words[1:2] != ["COMPONENTS"]:
                    raise Unreadable("COMPONENTS closed by %s" % line.strip())
                break
            if not statement and words[0] != "-":
                raise Unreadable("component line not understood: %s" % line.strip())
            statement += words
            if statement[-1].endswith(";"):
                try:
                    components.append(parse_component(statement))
                except (ValueError, IndexError):
                    raise Unreadable("component not understood: %s" % " ".join(statement))
                statement = []
        else:
            raise Unreadable("no END COMPONENTS in %s" % path)

    if len(components) != declared:
        raise Unreadable("COMPONENTS declares %d, %d found" % (declared, len(components)))
    return units, components


# NEAREST SPARE
def nearest_all(points, targets):
    distance = np.empty(len(points))
    step = max(1, CHUNK // len(targets))
    for start in range(0, len(points), step):
        chunk = points[start:start + step]
        gap = np.abs(chunk[:, None, 0] - targets[None, :, 0])
        gap += np.abs(chunk[:, None, 1] - targets[None, :, 1])
        distance[start:start + step] = gap.min(axis=1)
    return distance


def nearest(points, targets):
    # Targets are binned in square buckets of side reach, so any target within reach of a
    # point lies in the 3 x 3 buckets round it. Points with none that close see every target.
    lower = np.minimum(points.min(axis=0), targets.min(axis=0))
    upper = np.maximum(points.max(axis=0), targets.max(axis=0))
    reach = max(1.0, 1.5 * np.sqrt(np.prod(upper - lower + 1.0) / len(targets)))
    columns = int((upper[1] - lower[1]) // reach) + 3
    rows = int((upper[0] - lower[0]) // reach) + 3

    # BUCKETS
    bucket = ((targets - lower) // reach).astype(np.int64) + 1
    key = bucket[:, 0] * columns + bucket[:, 1]
    order = np.argsort(key, kind="stable")
    key = key[order]
    rank = np.arange(len(key)) - np.searchsorted(key, key)
    depth = rank.max() + 1
    table_x = np.full((rows * columns, depth), np.inf)
    table_y = np.full((rows * columns, depth), np.inf)
    table_x[key, rank] = targets[order, 0]
    table_y[key, rank] = targets[order, 1]

    # 3 X 3 SEARCH
    home = ((points - lower) // reach).astype(np.int64) + 1
    home = home[:, 0] * columns + home[:, 1]
    window = (np.array([[-1], [0], [1]]) * columns + np.array([-1, 0, 1])).reshape(9)
    distance = np.empty(len(points))
    step = max(1, CHUNK // (9 * depth))
    for start in range(0, len(points), step):
        x = points[start:start + step, 0, None]
        y = points[start:start + step, 1, None]
        near = home[start:start + step, None] + window
        gap = np.abs(table_x[near].reshape(len(x), -1) - x)
        gap += np.abs(table_y[near].reshape(len(x), -1) - y)
        distance[start:start + step] = gap.min(axis=1)

    far = distance > reach
    if far.any():
        distance[far] = nearest_all(points[far], targets)
    return distance


# REPORT
def report(problems):
    for problem in problems[:SHOWN]:
        print("spare_check: %s" % problem)
    if len(problems) > SHOWN:
        print("spare_check: %d more problems" % (len(problems) - SHOWN))


def check(arguments):
    lef_dir = arguments.lef_dir
    if not lef_dir:
        if not os.environ.get("FLOW_HOME"):
            raise Unreadable("FLOW_HOME is not set and no --lef-dir given")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    try:
        sizes, standard = read_lef(lef_dir)
        units, components = read_def(arguments.def_file)
    except OSError as error:
        raise Unreadable(str(error))

    unknown = sorted({master for _, master, *_ in components} - set(sizes))
    if unknown:
        raise Unreadable("%d masters in no LEF of %s: %s" % (len(unknown), lef_dir, " ".join(unknown[:10])))

    # SPARES AND OTHER CELLS
    problems = []
    spares = []
    spare_area = 0.0
    spare_masters = Counter()
    cell_names, cell_centres = [], []
    for name, master, status, x, y, orient in components:
        is_spare = name.startswith("spare_")
        if not is_spare and master not in standard:
            continue
        if x is not None and orient not in UPRIGHT and orient not in ROTATED:
            raise Unreadable("%s has orientation %s" % (name, orient))
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        centre = None if x is None else (x / units + width / 2, y / units + height / 2)
        if not is_spare:
            if centre is None:
                raise Unreadable("%s (%s) is not placed" % (name, master))
            cell_names.append(name)
            cell_centres.append(centre)
            continue

        spare_area += sizes[master][0] * sizes[master][1]
        spare_masters[master] += 1
        match = SPARE_NAME.match(name)
        if not match:
            problems.append("spare name %s does not parse" % name)
            continue
        if status != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, status or "without placement"))
        if not re.fullmatch(MIX[match.group(2)][0], master):
            problems.append("%s is %s, not %s" % (name, master, MIX[match.group(2)][0]))
        spares.append((int(match.group(1)), name, match.group(2), master, x, y, orient, centre))

    if not spares:
        raise Unreadable("no spare cells in %s" % arguments.def_file)
    if not cell_names:
        raise Unreadable("no standard cells besides the spares in %s" % arguments.def_file)

    # CLUSTER MIX
    clusters = defaultdict(Counter)
    for cluster, _, kind, *_ in spares:
        clusters[cluster][kind] += 1
    for cluster, kinds in sorted(clusters.items()):
        wrong = ["%s %d" % (kind, kinds[kind]) for kind, (_, count) in MIX.items() if kinds[kind] != count]
        if wrong:
            problems.append("cluster %03d holds %s" % (cluster, ", ".join(wrong)))

    kinds = Counter(spare[2] for spare in spares)
    print("spare_check: %s, %d components, %d standard cells besides %d spares" %
          (arguments.def_file, len(components), len(cell_names), sum(spare_masters.values())))
    for master, count in sorted(spare_masters.items()):
        print("spare_check: master %s %d" % (master, count))
    for kind in MIX:
        print("spare_check: kind %s %d" % (kind, kinds[kind]))
    print("spare_check: %d clusters, spare area %.3f um2" % (len(clusters), spare_area))

    # INVENTORY
    try:
        with open(arguments.inventory, "w") as table:
            table.write("# written by scripts/spare_check.py from %s\n" % arguments.def_file)
            table.write("name\tcluster\tkind\tmaster\tx_um\ty_um\torient\n")
            for cluster, name, kind, master, x, y, orient, _ in sorted(spares, key=lambda spare: spare[:2]):
                place = ("%.3f\t%.3f" % (x / units, y / units)) if x is not None else "-\t-"
                table.write("%s\t%03d\t%s\t%s\t%s\t%s\n" % (name, cluster, kind, master, place, orient or "-"))
    except OSError as error:
        raise Unreadable(str(error))
    print("spare_check: inventory of %d spares in %s" % (len(spares), arguments.inventory))

    # DISTANCE PER KIND
    points = np.array(cell_centres)
    worst = 0.0
    for kind in MIX:
        centres = [spare[7] for spare in spares if spare[2] == kind and spare[7] is not None]
        if not centres:
            problems.append("no placed spare of kind %s" % kind)
            continue
        distances = nearest(points, np.array(centres))
        index = int(distances.argmax())
        distance = float(distances[index])
        worst = max(worst, distance)
        x, y = cell_centres[index]
        print("spare_check: %s farthest %.1f um, %s at centre (%.3f, %.3f), %s %g um" %
              (kind, distance, cell_names[index], x, y,
               "within" if distance <= arguments.limit else "OVER", arguments.limit))

    report(problems)
    passed = not problems and worst <= arguments.limit
    print("CHECK spares %.1f %g %s" % (worst, arguments.limit, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(prog="spare_check.py")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("inventory", metavar="INVENTORY_TSV")
    parser.add_argument("--limit", type=float, default=20.0, help="um")
    parser.add_argument("--lef-dir")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except Unreadable as error:
        print("spare_check: %s" % error)
        print("CHECK spares missing %g FAIL" % arguments.limit)
        return 1


if __name__ == "__main__":
    sys.exit(main())
