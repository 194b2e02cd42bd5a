#!/bin/sh
# Usage: spare_cluster.sh IN.def OUT.def [CLUSTER | X,Y]
# Writes a copy of the DEF without one spare cluster, as a placement that dropped it would
# leave the layout: the cluster numbered CLUSTER, the one nearest the point X,Y in um, or
# by default the one nearest the die centre.
set -eu

[ $# -ge 2 ] || { echo "usage: spare_cluster.sh IN.def OUT.def [CLUSTER | X,Y]" >&2; exit 1; }
mkdir -p "$(dirname "$2")"

python3 - "$@" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
wanted = sys.argv[3] if len(sys.argv) > 3 else None
SPARE = re.compile(r"spare_(\d{3})_[a-z0-9]+_\d$")
CONNECTION = re.compile(r"(\s*)\(\s*(\S+)\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def fail(message):
    sys.exit("spare_cluster: " + message)


def statements(lines):
    statement = []
    for line in lines:
        words = line.split()
        if not statement and words[:1] != ["-"]:
            yield [line]
            continue
        statement.append(line)
        if words and words[-1].endswith(";"):
            yield statement
            statement = []
    if statement:
        fail("statement left open in " + source)


def connection_end(text):
    depth = 0
    for index, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character in "+;" and depth == 0 and (index == 0 or text[index - 1].isspace()):
            return index
    return None


def offset(cells, centre):
    x = sum(cell[0] for cell in cells) / len(cells)
    y = sum(cell[1] for cell in cells) / len(cells)
    return abs(x - centre[0]) + abs(y - centre[1])


# CLUSTER POSITIONS
die = None
units = 1000.0
positions = {}
with open(source) as lines:
    for statement in statements(lines):
        text = " ".join(statement)
        words = text.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs, ys = points[0::2], points[1::2]
            die = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif len(words) > 1 and words[0] == "-" and SPARE.match(words[1]):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \)", text)
            if place:
                cluster = SPARE.match(words[1]).group(1)
                positions.setdefault(cluster, []).append((float(place.group(1)), float(place.group(2))))
if not positions:
    fail("no spare clusters in " + source)
if wanted is None:
    if die is None:
        fail("no DIEAREA in " + source)
    wanted = min(sorted(positions), key=lambda cluster: offset(positions[cluster], die))
elif re.fullmatch(r"-?[\d.]+,-?[\d.]+", wanted):
    point = tuple(float(value) * units for value in wanted.split(","))
    wanted = min(sorted(positions), key=lambda cluster: offset(positions[cluster], point))
elif not wanted.isdigit() or "%03d" % int(wanted) not in positions:
    fail("no cluster %s in %s" % (wanted, source))
else:
    wanted = "%03d" % int(wanted)
prefix = "spare_%s_" % wanted


def removed(name):
    return name.startswith(prefix) and SPARE.match(name)


# COPY
cells = connections = dropped = 0
section = None
held = []
with open(source) as lines, open(target, "w") as out:
    for statement in statements(lines):
        words = statement[0].split()
        if section is None and words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]):
            section, held = words[0], []
            continue
        if section and words[:2] == ["END", section]:
            count = sum(1 for lines_held in held if lines_held[0].split()[:1] == ["-"])
            out.write("%s %d ;\n" % (section, count))
            out.writelines(line for lines_held in held for line in lines_held)
            out.writelines(statement)
            section = None
            continue
        if section is None or words[:1] != ["-"]:
            if section:
                held.append(statement)
                continue
            if any(removed(word) for line in statement for word in line.split()):
                fail("cluster %s is named outside COMPONENTS and NETS, in %s" % (wanted, statement[0].strip()))
            out.writelines(statement)
            continue

        if section == "COMPONENTS":
            if removed(words[1]):
                cells += 1
            else:
                held.append(statement)
            continue

        # Only the connections ahead of the first + or ; name instances, the rest is wiring.
        before = after = 0
        kept = []
        listing = True
        for number, line in enumerate(statement):
            if listing:
                body = line.rstrip("\n")
                end = connection_end(body)
                head, tail = (body, "") if end is None else (body[:end], body[end:])
                before += len(CONNECTION.findall(head))
                head = CONNECTION.sub(lambda match: "" if removed(match.group(2)) else match.group(0), head)
                after += len(CONNECTION.findall(head))
                listing = end is None
                if number:
                    indent = body[:len(body) - len(body.lstrip())]
                    if not head.strip() and not tail:
                        continue
                    head = indent + head.lstrip()
                line = head + tail + "\n"
            kept.append(line)
        connections += before - after
        if before and not after:
            dropped += 1
        else:
            held.append(kept)
    if section:
        fail("%s section left open in %s" % (section, source))

if not cells:
    fail("cluster %s has no cells in %s" % (wanted, source))
print("spare_cluster: removed cluster %s, %d cells, %d net connections, %d nets dropped" %
      (wanted, cells, connections, dropped))
EOF
