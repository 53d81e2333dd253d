#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
PARTITION = "isar_target"
TOP = "isar_echo"
UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 5.0
PARTITION_ASPECT = (0.9, 1.1)
TOP_ASPECT = (1.95, 2.05)
CHANNEL_LIMIT_UM = 40.0
BANK_CHANNEL_UM = (78.0, 86.0)
NORTH_EDGE_UM = 15.0
SOUTH_EDGE_UM = 25.0
COMPACT_DIE_AREA_UM2 = 8.3e6
CHAIN_LIMIT = 800
MACRO_ORIENTATIONS = {"N", "FS"}  # R0 and MX
TOP_LAYER = {PARTITION: "Metal5", TOP: "TopMetal1"}
MACRO_LEFS = {
    PARTITION: ["RM_IHPSG13_1P_256x64_c2_bm_bist.lef"],
    TOP: ["RM_IHPSG13_2P_256x32_c2_bm_bist.lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"],
}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_PORTS = {
    PARTITION: {index: "core_clk" for index in range(6)},
    TOP: {**{index: "core_clk" for index in range(24, 31)}, 31: "link_clk"},
}
PARTITION_SCAN_BITS = {index: (index // 6, index % 6) for index in range(24)}
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_")  # hold repair puts delay cells on chains
TIE = re.compile(r"^sg13g2_tie")
ASYNC_PORTS = {"core_rst_n", "link_rst_n"}  # reset pins, sampled by the side reset synchronizers
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")


class CheckError(Exception):
    pass


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


# LEF
def read_lef(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error}")
    macro = None
    pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "class": None, "pins": {}}
            masters[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = "INOUT"
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro["name"]:
                macro = None


# DEF
def section(text, name):
    match = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def entries(body):
    for chunk in re.split(r"^\s*-\s", body, flags=re.M)[1:]:
        yield tokens_of(chunk.rsplit(";", 1)[0])


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and die):
        raise CheckError("DEF lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "blockages": [],
        "nets": {},
    }

    for words in entries(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = words[index + 2], words[index + 3], words[index + 5]
                placed = (int(x) / scale, int(y) / scale, orient)
        layout["components"][name] = {"master": master, "placed": placed}

    for words in entries(section(text, "PINS")):
        name = words[0]
        layer = None
        rect = None
        placed = None
        direction = None
        for index, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [w for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                rect = tuple(int(value) / scale for value in numbers[:4])
            elif word in ("PLACED", "FIXED"):
                placed = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        layout["pins"][name] = {"layer": layer, "rect": rect, "placed": placed, "direction": direction}

    blockages = re.search(r"^\s*BLOCKAGES\b[^;]*;(.*?)^\s*END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for words in entries(blockages.group(1)):
            if words[0] != "PLACEMENT":
                continue
            numbers = [int(w) / scale for w in words if re.fullmatch(r"-?\d+", w)]
            layout["blockages"].append({"soft": "SOFT" in words or "PARTIAL" in words,
                                        "rect": tuple(numbers[:4])})

    for words in entries(section(text, "NETS")):
        name = words[0]
        pins = []
        index = 1
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        layout["nets"][name] = pins
        routed = [w for w in words if w in LAYER_ORDER]
        layout.setdefault("routed_layers", {})[name] = routed
    return layout


# SETTINGS
def read_config(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    for line in lines:
        # A variant's settings include its base's from a path beside its own
        include = re.match(r"^\s*include\s+\$\([A-Z_]+\)/(\S+)\s*$", line)
        if include:
            base = os.path.normpath(os.path.join(os.path.dirname(path), include.group(1)))
            settings.update(read_config(base))
            continue
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"):
        if name not in settings:
            raise CheckError(f"settings {path} lack {name}")
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("     " + text)


def bbox(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for {component['master']}")
    if component["placed"] is None:
        raise CheckError("component is not placed")
    x, y, orient = component["placed"]
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    tolerance = 0.01
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def check_area(report, layout, settings, masters, level, compact=False):
    die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, layout["die"])),
                 f"die {layout['die']} is DIE_AREA {tuple(die)}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF for master {component['master']} of {name}")
        if NOT_COUNTED.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.note(f"core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2, "
                f"macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    if level == PARTITION:
        low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
        report.check(low <= utilization <= high,
                     f"partition utilization {utilization:.1f}% within {low:.0f} to {high:.0f}%")
        aspect = height / width
        report.check(PARTITION_ASPECT[0] <= aspect <= PARTITION_ASPECT[1],
                     f"partition aspect {aspect:.3f} within {PARTITION_ASPECT[0]} to {PARTITION_ASPECT[1]}")
    elif compact:
        drawn = layout["die"]
        die_area = (drawn[2] - drawn[0]) * (drawn[3] - drawn[1])
        report.check(die_area <= COMPACT_DIE_AREA_UM2,
                     f"compact die area {die_area:.0f} um2 at most {COMPACT_DIE_AREA_UM2:.0f} um2")
    else:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        report.check(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                     f"top outline width to height {aspect:.3f} within {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")
    return core


def check_keep_outs(report, layout, masters, blocks, halo, core):
    limits = core
    hard = [blockage["rect"] for blockage in layout["blockages"] if not blockage["soft"]]
    cells = [(name, bbox(component, masters)) for name, component in layout["components"].items()
             if masters[component["master"]]["class"] != "BLOCK"]
    for name, box in blocks:
        zone = (max(box[0] - halo, limits[0]), max(box[1] - halo, limits[1]),
                min(box[2] + halo, limits[2]), min(box[3] + halo, limits[3]))
        covered = any(covers(rect, zone) for rect in hard)
        intruders = [cell for cell, cell_box in cells if overlaps(cell_box, zone)]
        report.check(covered and not intruders,
                     f"keep-out of {halo:g} um round {name}"
                     + ("" if covered else ": no hard placement blockage covers it")
                     + (f": {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))


def check_partition_macros(report, layout, masters, core, halo):
    blocks = []
    for name, component in layout["components"].items():
        if masters[component["master"]]["class"] == "BLOCK":
            blocks.append((name, bbox(component, masters), component["placed"][2]))
    report.check(len(blocks) == 4, f"{len(blocks)} macros in the partition, 4 expected")
    for name, box, orient in blocks:
        report.check(orient in MACRO_ORIENTATIONS, f"macro {name} orientation {orient} is R0 (N) or MX (FS)")
    if not blocks:
        return
    blocks.sort(key=lambda block: -block[1][1])
    lefts = {round(box[0], 2) for _, box, _ in blocks}
    report.check(len(lefts) == 1, f"macros stand in one stack (left edges {sorted(lefts)})")
    gap = core[3] - blocks[0][1][3]
    report.check(0 <= gap <= NORTH_EDGE_UM, f"stack top {gap:.2f} um below the core's north edge")
    for upper, lower in zip(blocks[0::2], blocks[1::2]):
        channel = upper[1][1] - lower[1][3]
        report.check(upper[2] == "N" and lower[2] == "FS"
                     and BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1],
                     f"pair {upper[0]} ({upper[2]}) over {lower[0]} ({lower[2]}) faces a "
                     f"{channel:.2f} um channel")
    check_keep_outs(report, layout, masters, [(name, box) for name, box, _ in blocks], halo, core)


def check_top_macros(report, layout, masters, core, halo, compact=False):
    partitions = []
    srams = []
    for name, component in layout["components"].items():
        if component["master"] == PARTITION:
            partitions.append((name, bbox(component, masters), component["placed"][2]))
        elif masters[component["master"]]["class"] == "BLOCK":
            srams.append((name, bbox(component, masters), component["placed"][2]))
    report.check(len(partitions) == 4, f"{len(partitions)} partitions placed, 4 expected")
    partitions.sort(key=lambda block: block[1][0])
    for name, box, orient in partitions:
        report.check(orient == "N", f"partition {name} orientation {orient} is R0 (N)")
        report.check(abs(box[3] - core[3]) <= NORTH_EDGE_UM,
                     f"partition {name} top {core[3] - box[3]:.2f} um below the core's north edge")
    for left, right in zip(partitions, partitions[1:]):
        channel = right[1][0] - left[1][2]
        report.check(0 <= channel <= CHANNEL_LIMIT_UM,
                     f"channel {channel:.2f} um between {left[0]} and {right[0]} (at most {CHANNEL_LIMIT_UM:g})")
    report.check(len(srams) == 4, f"{len(srams)} SRAMs at the top, 4 expected")
    for name, box, orient in srams:
        report.check(orient in MACRO_ORIENTATIONS, f"macro {name} orientation {orient} is R0 (N) or MX (FS)")
        if partitions:
            report.check(box[3] < min(p[1][1] for p in partitions),
                         f"macro {name} lies in the strip below the partitions")
    if compact:
        bottoms = {round(box[1], 2) for _, box, _ in srams}
        report.check(len(bottoms) == 1 and all(orient == "FS" for _, _, orient in srams)
                     and all(box[1] - core[1] <= SOUTH_EDGE_UM for _, box, _ in srams),
                     f"SRAMs in one row along the core's south edge, MX with their pins facing north "
                     f"(bottoms {sorted(bottoms)}, orientations {sorted({o for _, _, o in srams})})")
    check_keep_outs(report, layout, masters, [(n, b) for n, b, _ in srams + partitions], halo, core)


def pin_edge(pin, die):
    if pin["placed"] is None or pin["rect"] is None:
        return None
    x, y = pin["placed"]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 2.0 else None


def expected_edge(level, port):
    if level == PARTITION or port in ("link_clk", "link_rst_n"):
        return "south"
    if port.startswith(("link_", "reply_")):
        return "west"
    if port.startswith("echo_"):
        return "east"
    return "south"


def check_pins(report, layout, level, top_layer):
    die = layout["die"]
    wrong = []
    too_high = []
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS") or name.startswith(("VDD.", "VSS.")):
            continue
        edge = pin_edge(pin, die)
        if edge != expected_edge(level, name):
            wrong.append(f"{name} on {edge}")
        if pin["layer"] not in LAYER_ORDER or LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            too_high.append(f"{name} on {pin['layer']}")
    report.check(not wrong, f"{len(layout['pins'])} pins on their edges"
                 + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))
    report.check(not too_high, f"pins at or below {top_layer}"
                 + (f"; above: {', '.join(too_high[:6])}" if too_high else ""))
    if level == PARTITION:
        order = sorted((pin["placed"][0], name) for name, pin in layout["pins"].items()
                       if pin["placed"] and name not in ("VDD", "VSS"))
        groups = [re.match(r"^(cfg_|line_|scan_in|scan_out)", name) for _, name in order]
        sequence = [group.group(1).replace("scan_out", "scan_in") if group else "clock" for group in groups]
        runs = [kind for index, kind in enumerate(sequence) if index == 0 or sequence[index - 1] != kind]
        report.check(len(runs) == len(set(runs)),
                     f"south pins grouped: {' '.join(runs)}")


def check_layers(report, settings, layout, level):
    top = TOP_LAYER[level]
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check(low in LAYER_ORDER and high == top,
                 f"signal routing {low} to {high}, top layer {top}")
    above = [name for name, layers in layout.get("routed_layers", {}).items()
             if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top) for layer in layers)]
    report.check(not above, f"no signal wire above {top}"
                 + (f"; {len(above)} nets such as {above[0]}" if above else ""))


# SCAN CHAINS
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in layout["nets"].items():
            for component, pin in pins:
                self.pin_net[(component, pin)] = net
                direction = self.direction(component, pin)
                drives = direction == "INPUT" if component == "PIN" else direction == "OUTPUT"
                if drives:
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.layout["components"][component]["master"]

    def direction(self, component, pin):
        if component == "PIN":
            port = self.layout["pins"].get(pin)
            if port is None:
                raise CheckError(f"net names a port {pin} that the DEF lacks")
            return port["direction"]
        master = self.masters.get(self.master(component))
        if master is None or pin not in master["pins"]:
            raise CheckError(f"no LEF pin {pin} on {component}")
        return master["pins"][pin]

    def single_input(self, component):
        master = self.masters[self.master(component)]
        inputs = [pin for pin, direction in master["pins"].items()
                  if direction == "INPUT" and (component, pin) in self.pin_net]
        return inputs[0] if len(inputs) == 1 else None

    def clock_root(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if (source, "CLK") in self.pin_net and not FLOP.match(master):
                net = self.pin_net[(source, "CLK")]
                continue
            single = self.single_input(source)
            if single is None:
                return None
            net = self.pin_net[(source, single)]
        return None

    def first_stage(self, component, domains):
        net = self.pin_net.get((component, "D"))
        for _ in range(16):
            if net is None:
                return True
            if net not in self.driver:
                return True
            source, pin = self.driver[net]
            if source == "PIN":
                return pin in ASYNC_PORTS
            master = self.master(source)
            if TIE.match(master):
                return True
            if source in domains:
                return domains[source] != domains[component]
            if not REPEATER.match(master):
                return False
            net = self.pin_net.get((source, self.single_input(source)))
        return False

    def follow(self, net, visited):
        """The next scan input, scan port or block scan pin that a net reaches through repeaters."""
        found = []
        queue = [net] if net is not None else []
        while queue:
            net = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for component, pin in self.loads.get(net, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif pin == "SCD":
                    found.append(("flop", component))
                elif self.masters[self.master(component)]["class"] == "BLOCK":
                    if pin.startswith("scan_in"):
                        found.append(("block", (component, pin)))
                elif REPEATER.match(self.master(component)):
                    master = self.masters[self.master(component)]
                    for out, direction in master["pins"].items():
                        if direction == "OUTPUT" and (component, out) in self.pin_net:
                            queue.append(self.pin_net[(component, out)])
        if len(found) == 1:
            return found[0]
        return ("ambiguous", found[:3]) if found else None


def check_scan(report, layout, masters, level):
    netlist = Netlist(layout, masters)

    flops = [name for name, component in layout["components"].items() if FLOP.match(component["master"])]
    plain = [name for name in flops if not SCAN_FLOP.match(layout["components"][name]["master"])]
    report.check(not plain, f"{len(flops)} flip-flops are scan flip-flops"
                 + (f"; {len(plain)} are not, such as {plain[0]}" if plain else ""))
    domains = {name: netlist.clock_root(name) for name in flops}
    unknown = [name for name, root in domains.items() if root is None]
    report.check(not unknown, "every flip-flop traces to a clock port"
                 + (f"; {len(unknown)} do not, such as {unknown[0]}" if unknown else ""))

    on_chain = set()
    for index, domain in sorted(SCAN_PORTS[level].items()):
        port_net = None
        for net, pins in layout["nets"].items():
            if ("PIN", f"scan_in[{index}]") in pins:
                port_net = net
        chain = []
        visited = set()
        end = netlist.follow(port_net, visited)
        while end is not None and end[0] == "flop":
            flop = end[1]
            if flop in chain:
                end = ("loop", flop)
                break
            chain.append(flop)
            end = netlist.follow(netlist.pin_net.get((flop, "Q")), visited)
        ends_at_port = end is not None and end[0] == "port" and end[1] == f"scan_out[{index}]"
        chain_domains = {domains.get(flop) for flop in chain}
        last_first_stage = bool(chain) and netlist.first_stage(chain[-1], domains)
        report.check(ends_at_port and 0 < len(chain) <= CHAIN_LIMIT and chain_domains == {domain}
                     and not last_first_stage,
                     f"chain scan_in[{index}] to scan_out[{index}]: {len(chain)} flops on "
                     f"{','.join(sorted(str(d) for d in chain_domains)) or 'none'}"
                     + ("" if ends_at_port else f", ends at {end}")
                     + (", ends on a synchronizer's first stage" if last_first_stage else ""))
        on_chain.update(chain)
    missing = [name for name in flops if name not in on_chain]
    report.check(not missing, "every flip-flop lies on a chain"
                 + (f"; {len(missing)} do not, such as {missing[0]}" if missing else ""))

    if level == TOP:
        partitions = sorted((name for name, c in layout["components"].items() if c["master"] == PARTITION),
                            key=lambda name: layout["components"][name]["placed"][0])
        wrong = []
        for bit, (which, inner) in PARTITION_SCAN_BITS.items():
            if which >= len(partitions):
                wrong.append(f"scan_in[{bit}]")
                continue
            for port, inner_pin, forward in (("scan_in", "scan_in", True), ("scan_out", "scan_out", False)):
                if forward:
                    end = netlist.follow(next((n for n, p in layout["nets"].items()
                                               if ("PIN", f"{port}[{bit}]") in p), None), set())
                    reached = end is not None and end[0] == "block" and end[1] == (partitions[which], f"{inner_pin}[{inner}]")
                else:
                    end = netlist.follow(netlist.pin_net.get((partitions[which], f"{inner_pin}[{inner}]")), set())
                    reached = end is not None and end[0] == "port" and end[1] == f"{port}[{bit}]"
                if not reached:
                    wrong.append(f"{port}[{bit}]")
        report.check(not wrong, "scan ports 0 to 23 run to the partitions in order of x"
                     + (f"; not: {', '.join(wrong[:6])}" if wrong else ""))


# SPARE CELLS
SPARE = re.compile(r"^spare_(c\d+)_(.+)_(\d+)$")
CLOCK_REPEATER = re.compile(r"^sg13g2_(clk)?(buf|inv)_")


def read_clusters(path):
    clusters = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read clusters {path}: {error}")
    for line in lines:
        words = line.strip().strip("{}").split()
        if len(words) >= 4 and re.fullmatch(r"c\d+", words[0]):
            clusters[words[0]] = (float(words[1]), float(words[2]), words[3])
    if not clusters:
        raise CheckError(f"no clusters in {path}")
    return clusters


def read_mix(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the spare mix in {path}: {error}")
    match = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not match:
        raise CheckError(f"{path} holds no spare_mix")
    mix = {}
    for line in match.group(1).splitlines():
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if len(words) == 4:
            mix[words[0]] = (int(words[1]), words[2].strip("{}").split(), words[3].strip("{}").split())
    if not mix:
        raise CheckError(f"the spare_mix of {path} is empty")
    return mix


def ungated_root(netlist, component):
    net = netlist.pin_net.get((component, "CLK"))
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None
        source, pin = netlist.driver[net]
        if source == "PIN":
            return pin
        if not CLOCK_REPEATER.match(netlist.master(source)):
            return None
        net = netlist.pin_net.get((source, netlist.single_input(source)))
    return None


def check_spares(report, layout, masters, arguments):
    clusters = read_clusters(arguments.spares)
    mix = read_mix(arguments.spare_mix)
    netlist = Netlist(layout, masters)
    members = defaultdict(list)
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match and match.group(2) != "clock_leaf" and match.group(2) != "clock_branch":
            members[match.group(1)].append((name, match.group(2), component))
    unknown = sorted(set(members) - set(clusters))
    missing = [name for name in arguments.used if name not in layout["components"]]
    report.check(not missing, f"{len(arguments.used)} spares taken by a change, all in the layout"
                 + (f"; missing: {', '.join(missing[:4])}" if missing else ""))
    report.check(not unknown, f"{len(clusters)} clusters in the plan, every spare in one of them"
                 + (f"; not planned: {', '.join(unknown[:4])}" if unknown else ""))

    wrong_mix = []
    far = []
    bad_ties = []
    bad_outputs = []
    bad_clocks = []
    centres = {}
    for cluster, (x, y, domain) in sorted(clusters.items()):
        cells = members.get(cluster, [])
        counts = defaultdict(int)
        for name, kind, component in cells:
            counts[kind] += 1
        expected = {cell: entry[0] for cell, entry in mix.items()}
        ties = sum((len(entry[1]) * entry[0] + 7) // 8 for entry in mix.values())
        for cell, count in expected.items():
            if counts.get(cell, 0) != count:
                wrong_mix.append(f"{cluster} {cell} {counts.get(cell, 0)} of {count}")
        if counts.get("tielo", 0) != (sum(len(e[1]) * e[0] for e in mix.values()) + 7) // 8:
            wrong_mix.append(f"{cluster} tielo {counts.get('tielo', 0)}")
        points = []
        for name, kind, component in cells:
            box = bbox(component, masters)
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            points.append((cx, cy))
            distance = abs(cx - x) + abs(cy - y)
            if distance > arguments.spare_radius:
                far.append(f"{name} {distance:.1f} um")
            if kind in mix and name not in arguments.used:
                _, low, high = mix[kind]
                for pin in low + high:
                    net = netlist.pin_net.get((name, pin))
                    driver = netlist.driver.get(net)
                    sense = "tielo" if pin in low else "tiehi"
                    if driver is None or not driver[0].startswith(f"spare_{cluster}_{sense}_"):
                        bad_ties.append(f"{name}/{pin}")
                master = masters[component["master"]]
                for pin, direction in master["pins"].items():
                    if direction == "OUTPUT" and (name, pin) in netlist.pin_net and not FLOP.match(component["master"]):
                        bad_outputs.append(f"{name}/{pin}")
                if FLOP.match(component["master"]) and ungated_root(netlist, name) != domain:
                    bad_clocks.append(f"{name} on {ungated_root(netlist, name)}")
        for tie_name, kind, component in cells:
            if kind in ("tielo", "tiehi"):
                pin = "L_LO" if kind == "tielo" else "L_HI"
                net = netlist.pin_net.get((tie_name, pin))
                if arguments.used and (net is None or not netlist.loads.get(net)):
                    continue  # a tie whose pins a change took
                if net is None or not 0 < len(netlist.loads.get(net, [])) <= 8:
                    bad_ties.append(f"{tie_name} drives {len(netlist.loads.get(net, [])) if net else 0} pins")
        if points:
            centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    report.check(not wrong_mix, "every cluster holds the whole mix and its ties"
                 + (f"; {', '.join(wrong_mix[:4])}" if wrong_mix else ""))
    report.check(not far, f"every spare within {arguments.spare_radius:g} um of its cluster's centre"
                 + (f"; {len(far)} not, such as {far[0]}" if far else ""))
    report.check(not bad_ties, "every spare input on a tie of its cluster, of the planned sense, 8 pins a tie at most"
                 + (f"; {len(bad_ties)} not, such as {bad_ties[0]}" if bad_ties else ""))
    report.check(not bad_outputs, "spare outputs unconnected, flops aside"
                 + (f"; {len(bad_outputs)} connected, such as {bad_outputs[0]}" if bad_outputs else ""))
    report.check(not bad_clocks, "spare flops on their cluster's clock through buffers and inverters only"
                 + (f"; {len(bad_clocks)} not, such as {bad_clocks[0]}" if bad_clocks else ""))

    # Reach, from the spares' own mean place
    if not centres:
        report.check(False, "no spare is placed")
        return
    names = sorted(centres)
    reach_misses = []
    worst = (0.0, None)
    for name, component in layout["components"].items():
        if not FLOP.match(component["master"]) or SPARE.match(name):
            continue
        box = bbox(component, masters)
        rx, ry = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        control = any(name.startswith(prefix + ".") for prefix in arguments.control)
        limit = arguments.control_reach if control else arguments.reach
        distance = min(abs(rx - centres[c][0]) + abs(ry - centres[c][1]) for c in names)
        worst = max(worst, (distance / limit, name))
        if distance > limit:
            reach_misses.append(f"{name} {distance:.1f} um")
    report.check(not reach_misses, f"every register within reach of a cluster ({arguments.reach:g} um, "
                 f"{arguments.control_reach:g} um for control), nearest {100 * worst[0]:.0f}% of its reach at worst"
                 + (f"; {len(reach_misses)} beyond, such as {reach_misses[0]}" if reach_misses else ""))
    for prefix in arguments.group:
        group = [bbox(c, masters) for n, c in layout["components"].items()
                 if n.startswith(prefix) and FLOP.match(c["master"])]
        if not group:
            report.check(False, f"no registers named {prefix}*")
            continue
        spans = {c: max(abs((b[0] + b[2]) / 2 - centres[c][0]) + abs((b[1] + b[3]) / 2 - centres[c][1])
                        for b in group) for c in names}
        best = min(spans, key=spans.get)
        report.check(spans[best] <= arguments.control_reach,
                     f"one cluster ({best}) within {arguments.control_reach:g} um of all {len(group)} registers "
                     f"named {prefix}*: {spans[best]:.1f} um")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the layout settings to the floorplan and scan targets. "
                    "Exits 0 only when every check ran and passed.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--level", choices=(PARTITION, TOP), help="default: the DEF's design")
    parser.add_argument("--config", help="default: flow/LEVEL/config.mk")
    parser.add_argument("--platform", default="build/platform", help="folder with lef/")
    parser.add_argument("--abstract", default="build/isar_target/abstract/isar_target.lef",
                        help="the partition's LEF, for the top")
    parser.add_argument("--lef", action="append", help="LEF files in place of the defaults")
    parser.add_argument("--spares", help="the spare plan's clusters.tcl: also check the spare cells")
    parser.add_argument("--spare-mix", default="flow/common/spare_cells.tcl", help="file with the spare mix")
    parser.add_argument("--spare-radius", type=float, default=50.0, help="um, spare to its cluster's centre")
    parser.add_argument("--reach", type=float, default=300.0, help="um, register to the nearest cluster")
    parser.add_argument("--control-reach", type=float, default=150.0, help="um, for control registers")
    parser.add_argument("--control", action="append", default=[], help="instance prefix of control logic")
    parser.add_argument("--group", action="append", default=[], help="registers that need one cluster near all")
    parser.add_argument("--compact", action="store_true",
                        help="the compact top: a die area ceiling in place of 2:1, SRAMs in a row along the south edge")
    parser.add_argument("--used", action="append", default=[], help="a spare that a change has taken into the design")
    arguments = parser.parse_args()

    report = Report()
    try:
        layout = read_def(arguments.def_path)
        level = arguments.level or layout["design"]
        if level not in (PARTITION, TOP) or layout["design"] != level:
            raise CheckError(f"DEF holds {layout['design']}, not the level {level}")
        lefs = arguments.lef or (
            [f"{arguments.platform}/lef/sg13g2_stdcell.lef"]
            + [f"{arguments.platform}/lef/{name}" for name in MACRO_LEFS[level]]
            + ([arguments.abstract] if level == TOP else []))
        masters = {}
        for path in lefs:
            read_lef(path, masters)
        settings = read_config(arguments.config or f"flow/{level}/config.mk")
        halo = float(settings["MACRO_PLACE_HALO"].split()[0])
        print(f"Floorplan check of {level}: {arguments.def_path}")
        core = check_area(report, layout, settings, masters, level, arguments.compact)
        if level == PARTITION:
            check_partition_macros(report, layout, masters, core, halo)
        else:
            check_top_macros(report, layout, masters, core, halo, arguments.compact)
        check_pins(report, layout, level, TOP_LAYER[level])
        check_layers(report, settings, layout, level)
        check_scan(report, layout, masters, level)
        if arguments.spares:
            check_spares(report, layout, masters, arguments)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"FAIL could not read the layout: {error!r}")
        return 1
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
