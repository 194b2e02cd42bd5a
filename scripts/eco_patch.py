#!/usr/bin/env python3
# Usage: eco_patch.py OLD.v OLD.def NEW.v PATCH.tcl REPORT.txt LIBERTY...
# New cells and nets are named ECO_PREFIX_N (eco_seq by default), so that a second ECO on
# a patched layout gets names of its own.
import os
import random
import re
import sys
from collections import defaultdict

# Random leaf values: mostly even, some biased towards 1 or 0 so that wide AND and OR
# terms also toggle. A change that shows in one vector in 2^13 is still seen.
WIDTH_GROUP = 256
SIGNATURE_GROUPS = [(1, 1)] * 64 + [(1, k) for k in range(2, 8)] + [(k, 1) for k in range(2, 8)]
MIN_ONES = 8                 # a signature this close to a constant is never matched
SCAN_MASTER = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
SKIPPED_PORTS = re.compile(r"^scan_")
PREFIX = os.environ.get("ECO_PREFIX", "eco_seq")
# Registers whose change the random values miss (sign-off's equivalence names them) are listed
# in the file ECO_FORCE. Their whole logic back to registers, ports and macros is copied.
FORCE = os.environ.get("ECO_FORCE")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        if path.endswith(".gz"):
            import gzip
            text = gzip.open(path, "rt").read()
        else:
            text = open(path).read()
        cell = pin = None
        depth = 0
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and depth == 1:
                cell = match.group(1)
                cells[cell] = {"in": set(), "out": {}, "seq": False}
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell and depth == 2:
                pin = match.group(1)
            match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match and cell and depth == 2:
                pin = match.group(1)
            match = re.match(r"\s*(ff|latch|statetable|memory)\s*\(", line)
            if match and cell:
                cells[cell]["seq"] = True
            if pin and depth == 3:
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    if match.group(1) == "input":
                        cells[cell]["in"].add(pin)
                    else:
                        cells[cell]["out"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cells[cell]["out"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


def compile_function(text, inputs):
    if text is None or re.search(r"\bIQN?\b", text):
        return None
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        expr = re.sub(r"\b%s\b" % name, "v['%s']" % name, expr)
    return eval("lambda v, m: (%s) & m" % expr)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    insts = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\)\s*;", body, re.S | re.M):
        master, name, pins_text = match.groups()
        if master in ("module", "wire", "input", "output", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text):
            net = net.strip()
            if net.startswith("{"):
                nets = [n.strip().lstrip("\\").strip() for n in net[1:-1].split(",")]
                for bit, item in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, bit)] = item
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        insts[name.lstrip("\\")] = (master, pins)
    return ports, insts


class Design:
    def __init__(self, path, library):
        self.ports, self.insts = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell and base in cell["out"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.insts[name][0]
        cell = self.library.get(master)
        if cell is None:
            return "macro"
        if cell["seq"] or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")):
            return "seq"
        if not cell["out"]:
            return "physical"
        return "comb"

    def leaf_key(self, net):
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("open", net)
        name, pin = self.driver[net]
        if self.kind(name) in ("seq", "macro"):
            return ("inst", name, pin)
        return None


# SIGNATURES
def leaf_signature(key, width):
    generator = random.Random(repr(key))
    groups = []
    for ands, ors in SIGNATURE_GROUPS:
        value = 0
        for _ in range(ands if ands > 1 else ors):
            word = generator.getrandbits(WIDTH_GROUP)
            if ands > 1:
                value = word if value == 0 else value & word
            else:
                value |= word
        groups.append(value)
    signature = 0
    for group in groups:
        signature = (signature << WIDTH_GROUP) | group
    return signature & ((1 << width) - 1)


class Simulator:
    def __init__(self, design, functions, width):
        self.design = design
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.design.leaf_key(current)
            if key is not None:
                if key[0] == "inst" and key[2] in ("H", "L"):
                    self.values[current] = self.mask if key[2] == "H" else 0
                else:
                    self.values[current] = leaf_signature(self.canonical(key), self.width)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            master, pins = self.design.insts[name]
            if master.startswith("TIEHI"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            inputs = [pins[p] for p in sorted(self.design.library[master]["in"]) if p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(master, pin)]
            self.values[current] = function({p: self.values[pins[p]] for p in self.design.library[master]["in"]
                                             if p in pins}, self.mask)
            stack.pop()
        return self.values[net]

    def canonical(self, key):
        # A scan flop's QN and a plain flop's QN are the same leaf.
        return key


def pin_of_driver(design, net):
    return design.driver.get(net)


# DEF PLACEMENT
def read_locations(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section, re.M):
        places[name.replace("\\", "")] = (int(x) / unit, int(y) / unit)
    return places


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    old_path, def_path, new_path, patch_path, report_path = sys.argv[1:6]
    library = read_liberty(sys.argv[6:])
    functions = {}
    for master, cell in library.items():
        for pin, text in cell["out"].items():
            try:
                functions[(master, pin)] = compile_function(text, cell["in"])
            except SyntaxError:
                sys.exit("eco_patch: function of %s/%s not understood: %s" % (master, pin, text))

    old = Design(old_path, library)
    new = Design(new_path, library)
    places = read_locations(def_path)
    width = WIDTH_GROUP * len(SIGNATURE_GROUPS)
    old_sim = Simulator(old, functions, width)
    new_sim = Simulator(new, functions, width)
    report = open(report_path, "w")

    # CHANGED REGISTERS
    # Every input pin of a register or macro, and every output port, is compared by its
    # signature over the same random leaf values in both netlists.
    targets = []
    new_registers = []
    for name, (master, pins) in sorted(new.insts.items()):
        kind = new.kind(name)
        if kind not in ("seq", "macro"):
            continue
        if name not in old.insts:
            if kind != "seq":
                sys.exit("eco_patch: new macro %s" % name)
            new_registers.append(name)
            continue
        old_pins = old.insts[name][1]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in library.get(master, {"out": {}})["out"] or base in ("CLK", "clk", "rclk", "wclk"):
                continue
            if pin not in old_pins:
                sys.exit("eco_patch: pin %s of %s has no match" % (pin, name))
            if new_sim.value(net) != old_sim.value(old_pins[pin]):
                targets.append((name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or SKIPPED_PORTS.match(port):
            continue
        if new_sim.value(port) != old_sim.value(port):
            targets.append(("port", port))
    for name in new_registers:
        for pin, net in new.insts[name][1].items():
            if pin not in ("CLK",) and not pin.startswith("Q"):
                targets.append((name, pin))
    forced = set()
    if FORCE:
        listed = set(line.strip() for line in open(FORCE) if line.strip() and not line.startswith("#"))
        for name in sorted(new.insts):
            if name.split("$")[0] in listed and new.kind(name) == "seq" and name in old.insts:
                forced.add(name)
                for pin in sorted(new.insts[name][1]):
                    base = pin.split("[")[0]
                    if base in library[new.insts[name][0]]["out"] or base in ("CLK", "clk"):
                        continue
                    if (name, pin) not in targets:
                        targets.append((name, pin))
        missing = listed - set(name.split("$")[0] for name in forced)
        if missing:
            sys.exit("eco_patch: forced registers not found: %s" % " ".join(sorted(missing)))
    report.write("changed inputs: %d, new registers: %d\n" % (len(targets), len(new_registers)))
    for target in targets:
        report.write("  changed %s/%s\n" % target)
    if not targets:
        sys.exit("eco_patch: the netlists do not differ")

    # EQUIVALENT NETS OF THE OLD NETLIST
    # A net is reused where its signature equals that of the new netlist's net. Port nets
    # and nets near a constant are never reused.
    by_signature = defaultdict(list)
    for net in list(old.driver) + [p for p, d in old.ports.items() if d == "input"]:
        if net in old.ports:
            continue
        driver = old.driver.get(net)
        if driver and old.kind(driver[0]) in ("physical",):
            continue
        if driver and old.insts[driver[0]][0].startswith(("TIE", "ICG")):
            continue
        if driver and driver[1] in ("GCLK",):
            continue
        if driver and old.kind(driver[0]) == "comb" and "clk" in net.lower():
            continue
        value = old_sim.value(net)
        ones = bin(value).count("1")
        if ones < MIN_ONES or width - ones < MIN_ONES:
            continue
        by_signature[value].append(net)

    lines = []
    created = {}
    copies = []
    counter = [0]

    def place_of(instance):
        return places.get(instance)

    def old_net_for_leaf(net):
        key = new.leaf_key(net)
        if key[0] == "port":
            return None
        if key[0] == "inst" and key[1] in old.insts:
            pins = old.insts[key[1]][1]
            if key[2] in pins:
                return pins[key[2]]
        if key[0] == "inst" and key[1] in new_registers:
            return "eco_q_" + key[1]
        return None

    def nearest(candidates, anchor):
        if anchor is None:
            return candidates[0]
        best = None
        for net in candidates:
            driver = old.driver.get(net)
            where = place_of(driver[0]) if driver else None
            distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]) if where else 1e9
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    created_exact = {}

    def copy(net, anchor, exact=False):
        cache = created_exact if exact else created
        if net in cache:
            return cache[net]
        key = new.leaf_key(net)
        if key is not None and key[0] != "open":
            mapped = old_net_for_leaf(net)
            if mapped is None:
                value = new_sim.value(net)
                if value in by_signature:
                    mapped = nearest(by_signature[value], anchor)
            if mapped is None:
                sys.exit("eco_patch: leaf %s has no counterpart" % net)
            cache[net] = mapped
            return mapped
        value = new_sim.value(net)
        driver_name, driver_pin = new.driver[net]
        master, pins = new.insts[driver_name]
        if not exact and value in by_signature and not master.startswith("TIE"):
            mapped = nearest(by_signature[value], anchor)
            cache[net] = mapped
            return mapped
        counter[0] += 1
        instance = "%s_%d" % (PREFIX, counter[0])
        output = "%s_net_%d" % (PREFIX, counter[0])
        cache[net] = output
        connections = {driver_pin: output}
        for pin in sorted(library[master]["in"]):
            if pin in pins:
                connections[pin] = copy(pins[pin], anchor, exact)
        copies.append((instance, master, connections))
        return output

    # PATCH
    rewired = []
    for target in targets:
        if target[0] == "port":
            # The new logic drives the input of the port's buffer.
            driver = old.driver.get(target[1])
            if driver is None or not old.insts[driver[0]][0].startswith("BUF"):
                sys.exit("eco_patch: output port %s changes and has no buffer" % target[1])
            anchor = place_of(driver[0])
            rewired.append((driver[0], "A", copy(target[1], anchor)))
            continue
        name, pin = target
        anchor = place_of(name)
        if anchor is None and name in new_registers:
            anchor = None
        source = copy(new.insts[name][1][pin], anchor, name in forced)
        rewired.append((name, pin, source))

    # DEAD CELLS
    # Old cells whose every output lost its loads are removed, repeatedly.
    removed_pins = defaultdict(set)
    for name, pin, source in rewired:
        if name in old.insts:
            removed_pins[old.insts[name][1][pin]].add((name, pin))
    used_by_patch = set()
    for instance, master, connections in copies:
        for pin, net in connections.items():
            if pin in library[master]["in"]:
                used_by_patch.add(net)
    for name, pin, source in rewired:
        used_by_patch.add(source)
    # Scan registers that the new netlist no longer has leave the layout, and the logic that
    # fed only them goes with them. The layout script takes each out of its chain.
    stale = sorted(name for name in old.insts if old.kind(name) == "seq" and name not in new.insts
                   and old.insts[name][0].startswith("SDF"))
    dead = set(stale)
    for name in stale:
        master, pins = old.insts[name]
        for pin, net in pins.items():
            if pin in library[master]["in"] and pin not in ("CLK", "SE", "SI"):
                removed_pins[net].add((name, pin))
    changed = True
    while changed:
        changed = False
        for net in list(removed_pins):
            if net in used_by_patch or net in old.ports:
                continue
            remaining = [load for load in old.loads[net] if load not in removed_pins[net] and load[0] not in dead]
            if remaining or net not in old.driver:
                continue
            driver = old.driver[net][0]
            if driver in dead or old.kind(driver) != "comb":
                continue
            master, pins = old.insts[driver]
            outputs = [n for p, n in pins.items() if p in library[master]["out"]]
            if any(n in used_by_patch or [l for l in old.loads[n] if l not in removed_pins[n] and l[0] not in dead]
                   for n in outputs if n != net):
                continue
            dead.add(driver)
            for p, n in pins.items():
                if p in library[master]["in"]:
                    removed_pins[n].add((driver, p))
            changed = True

    # TCL
    lines.append("set patch_block [ord::get_db_block]")
    lines.append("set patch_db [ord::get_db]")
    lines.append("set patch_new_cells {}")
    lines.append("set patch_touched {}")
    lines.append("proc patch_net {name} {")
    lines.append("    set net [$::patch_block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} {")
    lines.append("        set net [odb::dbNet_create $::patch_block $name]")
    lines.append("    }")
    lines.append("    lappend ::patch_touched $name")
    lines.append("    return $net")
    lines.append("}")
    lines.append("proc patch_cell {name master} {")
    lines.append("    set inst [odb::dbInst_create $::patch_block [$::patch_db findMaster $master] $name]")
    lines.append("    if {$inst eq \"NULL\"} { error \"eco patch: cell $name of $master not made\" }")
    lines.append("    lappend ::patch_new_cells $inst")
    lines.append("    return $inst")
    lines.append("}")
    lines.append("proc patch_find {name} {")
    lines.append("    set inst [$::patch_block findInst $name]")
    lines.append("    if {$inst eq \"NULL\"} { error \"eco patch: no cell $name\" }")
    lines.append("    return $inst")
    lines.append("}")
    lines.append("proc patch_connect {inst pin net} {")
    lines.append("    set iterm [$inst findITerm $pin]")
    lines.append("    if {$iterm eq \"NULL\"} { error \"eco patch: no pin $pin on [$inst getName]\" }")
    lines.append("    if {[$iterm getNet] ne \"NULL\"} {")
    lines.append("        lappend ::patch_touched [[$iterm getNet] getName]")
    lines.append("        $iterm disconnect")
    lines.append("    }")
    lines.append("    $iterm connect [patch_net $net]")
    lines.append("}")

    def tcl_net(net):
        return "{%s}" % odb_name(net)

    lines.append("")
    lines.append("# NEW REGISTERS")
    for name in new_registers:
        master = new.insts[name][0]
        size, flavour = master.split("_ASAP7_75t_")
        scan = SCAN_MASTER.get(size)
        if scan is None:
            sys.exit("eco_patch: register %s of %s has no scan twin" % (name, master))
        lines.append("set inst [patch_cell {%s} %s_ASAP7_75t_%s]" % (odb_name(name), scan, flavour))
        lines.append("patch_connect $inst QN %s" % tcl_net("eco_q_" + name))

    lines.append("")
    lines.append("# COPIED LOGIC")
    for instance, master, connections in copies:
        lines.append("set inst [patch_cell %s %s]" % (instance, master))
        for pin, net in sorted(connections.items()):
            lines.append("patch_connect $inst %s %s" % (pin, tcl_net(net)))

    lines.append("")
    lines.append("# REWIRED INPUTS")
    for name, pin, source in rewired:
        lines.append("patch_connect [patch_find {%s}] %s %s" % (odb_name(name), pin, tcl_net(source)))

    lines.append("")
    lines.append("# DEAD CELLS")
    for name in sorted(dead - set(stale)):
        lines.append("set inst [patch_find {%s}]" % odb_name(name))
        lines.append("foreach iterm [$inst getITerms] {")
        lines.append("    if {[$iterm getNet] ne \"NULL\"} { lappend ::patch_touched [[$iterm getNet] getName] }")
        lines.append("}")
        lines.append("odb::dbInst_destroy $inst")

    lines.append("")
    lines.append("set patch_register_names [list %s]" % " ".join("{%s}" % odb_name(n) for n in new_registers))
    lines.append("set patch_stale_names [list %s]" % " ".join("{%s}" % odb_name(n) for n in stale))

    open(patch_path, "w").write("\n".join(lines) + "\n")
    open(patch_path.rsplit(".", 1)[0] + ".removed", "w").write("".join(name + "\n" for name in sorted(dead)))
    report.write("cells copied: %d, old cells removed: %d (%d registers), inputs rewired: %d\n" %
                 (len(copies), len(dead), len(stale), len(rewired)))
    for name in stale:
        report.write("  removed register %s\n" % name)
    masters = defaultdict(int)
    for instance, master, connections in copies:
        masters[master] += 1
    for master, count in sorted(masters.items()):
        report.write("  %5d %s\n" % (count, master))
    report.close()
    print("eco_patch: %d inputs changed, %d new registers, %d cells copied, %d cells removed, %d of them registers" %
          (len(targets), len(new_registers), len(copies), len(dead), len(stale)))


if __name__ == "__main__":
    main()
