#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
import tempfile
import tkinter
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets of the specification
# ============================================================================

CHAIN_LIMIT = 400
UTILIZATION_TOLERANCE = 3.0
PORT_REGISTER_DISTANCE = 30.0

# Filler and decap cells fill the rows after routing and count in no
# utilization or strip density.
FILL = re.compile(r"^(FILLER|DECAP)")

# Spare flip-flops stay unclocked and off every chain until a later
# metal-only fix uses them, so they are told apart by name and counted on
# their own.
SPARE_PREFIX = "spare_"
SPARE_PINS = ("CLK", "D", "SI", "SE")

# Each outline has its own starting utilization, the compact derivative's
# taken from its first placement, with the same tolerance.
TARGETS = {
    "fec_slice": {
        "utilization": {"base": 46.0, "compact": 60.0},
        "sides": {"left": ["cw_*"], "right": ["res_*", "frz_*", "ctl_*"]},
    },
    "fec_stats": {
        "utilization": {"base": 52.0, "compact": 61.0},
        "sides": {"left": ["res_*"], "right": ["sum_*", "trig_*"]},
    },
    "dunite_fec": {
        "ratio": 1.2,
        "channel": (9.0, 12.0),
        "margins": {"left": (13.0, 15.0), "right": (4.0, 6.0), "top": (4.0, 6.0), "bottom": (4.0, 6.0)},
        "sides": {"left": ["cw_*"], "right": ["sum_*", "trig_*"], "top": ["ring_*"], "bottom": ["scan_*"]},
        "port_registers": ["cw_*", "sum_*", "trig_*"],
    },
}


# ============================================================================
# Inputs
# ============================================================================

OUTLINES = ("base", "compact")


# The derivative's file is read after the base's in the same interpreter,
# as the flow reads them, so that its settings replace those it names.
class Settings:
    def __init__(self, level, outline):
        self.tcl = tkinter.Tcl()
        self.files = [ROOT / "flow" / level / "settings.tcl"]
        if outline != "base":
            self.files.append(ROOT / "flow" / level / f"{outline}.tcl")
        self.missing = [path for path in self.files if not path.is_file()]
        self.tcl.eval("set design %s; set flow_dir {%s}; set outline %s" % (level, ROOT / "flow", outline))
        for path in self.files:
            if path not in self.missing:
                self.tcl.eval("source {%s}" % path)

    def value(self, name):
        return self.tcl.eval("set %s" % name)

    def number(self, name):
        return float(self.value(name))

    def words(self, name):
        return list(self.tcl.splitlist(self.value(name)))

    def has(self, name):
        return self.tcl.eval("info exists %s" % name) == "1"


def glob_regex(pattern):
    # Patterns follow get_ports: * and ? are wild, brackets are bus bits.
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + "$")


def matches(name, patterns):
    return any(glob_regex(pattern).match(name) for pattern in patterns)


def plain(name):
    # A final DEF escapes the brackets of register names.
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set(), "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    def section(name, needed=True):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not found and not needed:
            return []
        if not found:
            raise SystemExit(f"FAIL def: {path} has no {name} section")
        return [statement.split() for statement in found.group(1).split(";") if statement.strip()]

    for words in section("COMPONENTS"):
        name, master = plain(words[1]), words[2]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                design["components"][name] = (master, x, y, words[at + 5])
                break
        else:
            raise SystemExit(f"FAIL def: component {name} is not placed")

    for words in section("PINS"):
        name = words[1]
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        special = "SPECIAL" in words
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                location = (int(words[at + 2]) / units, int(words[at + 3]) / units)
                break
        else:
            raise SystemExit(f"FAIL def: pin {name} is not placed")
        design["pins"][name] = {"layers": layers, "at": location, "special": special}

    for words in section("BLOCKAGES", needed=False):
        if "PARTIAL" not in words:
            continue
        rect = [int(words[at]) / units for at in (-7, -6, -3, -2)]
        design["blockages"].append((float(words[words.index("PARTIAL") + 1]), rect))

    for words in section("SPECIALNETS"):
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW"):
                design["special_layers"].add(words[at + 1])

    # A routed net lists its wires after the first "+", whose points would
    # read as connections.
    for words in section("NETS"):
        joined = " ".join(words).split(" + ")[0]
        design["nets"][plain(words[1])] = [(plain(instance), pin)
                                           for instance, pin in re.findall(r"\( (\S+) (\S+) \)", joined)]
    return design


# A top is placed against its partitions' place views and routed against
# their final views, so the abstracts are taken from the stage's own.
def read_sizes(build, stage):
    sizes = {}
    views = "place_views" if stage == "place" else "views"
    folders = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"]
    folders += sorted({path.parent for path in build.glob(f"*/{views}/*.lef")})
    for folder in folders:
        for lef in folder.glob("*.lef"):
            name = None
            for line in lef.read_text(errors="replace").splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, flop, clock = line.split()
        chains.setdefault(int(chain), []).append((int(position), flop, clock))
    return {chain: sorted(entries) for chain, entries in chains.items()}


# ============================================================================
# Geometry
# ============================================================================

def outline(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def pin_edge(location, die):
    x, y = location
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


# ============================================================================
# Checks
# ============================================================================

# A spare flip-flop is named as one and keeps its clock tied. A spare that a
# metal-only change puts to use is clocked and counts as an ordinary scan
# flip-flop.
def spare_flops(design):
    components, nets = design["components"], design["nets"]
    net_of = {pin: net for net, pins in nets.items() for pin in pins}

    def clock_tied(name):
        net, seen = net_of.get((name, "CLK")), set()
        while net is not None and net not in seen:
            seen.add(net)
            pins = nets.get(net, [])
            if any(pin in ("H", "L") and components.get(instance, ("",))[0].startswith("TIE")
                   for instance, pin in pins):
                return True
            buffer = next((instance for instance, pin in pins
                           if pin == "Y" and re.match(r"(BUF|HB)", components.get(instance, ("",))[0])), None)
            net = net_of.get((buffer, "A")) if buffer else None
        return False

    return {name for name, component in components.items()
            if component[0].startswith("SDF") and name.startswith(SPARE_PREFIX) and clock_tied(name)}


def check(level, folder, views, stage="place", spares=None, outline_name="base", target_outline=None):
    results = []

    def report(name, ok, detail):
        results.append((name, ok, detail))

    settings = Settings(level, outline_name)
    if settings.missing:
        report("settings", False, f"{', '.join(str(path.relative_to(ROOT)) for path in settings.missing)} missing, "
               f"which the flow of the {outline_name} outline reads")
        return results
    target = TARGETS[level]
    design = read_def(folder / f"{stage}.def")
    sizes = read_sizes(views, stage)

    die = design["die"]
    margin = settings.number("core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    components = design["components"]
    missing = sorted({master for master, *_ in components.values()} - set(sizes))
    if missing:
        report("cell sizes", False, f"no LEF size for {missing[:5]}")
        return results

    macro_masters = settings.words("sram_masters") + settings.words("block_masters")
    macros = {name: component for name, component in components.items() if component[0] in macro_masters}
    cells = {name: component for name, component in components.items()
             if component[0] not in macro_masters and not FILL.match(component[0])}

    # Utilization
    if "utilization" in target:
        boxes = [outline(component, sizes) for component in components.values() if not FILL.match(component[0])]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * area / core_area
        target_outline = target_outline or outline_name
        figure = target["utilization"][target_outline]
        # The targets are starting utilizations, judged on the placement.
        # The clock tree and repairs add to them later, so the final figure
        # is only reported.
        if stage == "place":
            report("utilization", abs(utilization - figure) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.1f}% of {core_area:.0f} um2, target {figure:.0f}% "
                   f"+-{UTILIZATION_TOLERANCE:.0f} of the {target_outline} outline")
        else:
            report("utilization", True,
                   f"{utilization:.1f}% of {core_area:.0f} um2 after the clock tree and repairs, "
                   f"reported only (starting target {figure:.0f}% of the {target_outline} outline)")

    # Macro places and orientation
    places = settings.words("macro_places")
    planned = {places[at]: places[at + 1:at + 4] for at in range(0, len(places), 4)}
    orientations = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    allowed = [orientations[name] for name in settings.words("macro_orientations")]
    wrong_place = [name for name, (x, y, orient) in planned.items()
                   if name not in macros or abs(macros[name][1] - float(x)) > 0.001
                   or abs(macros[name][2] - float(y)) > 0.001 or macros[name][3] != orientations[orient]]
    report("macro places", not wrong_place and set(planned) == set(macros),
           f"{len(macros)} macros as planned" if not wrong_place else f"moved: {wrong_place}")
    wrong_orientation = sorted(name for name, component in macros.items() if component[3] not in allowed)
    report("macro orientation", not wrong_orientation,
           f"all in {settings.words('macro_orientations')}" if not wrong_orientation
           else f"not allowed: {wrong_orientation}")

    # Keep-outs
    halo = settings.number("macro_halo")
    rings = [grow(outline(component, sizes), halo) for component in macros.values()]
    intruders = [name for name, component in cells.items()
                 if any(overlap(outline(component, sizes), ring) > 1e-6 for ring in rings)]
    report("macro halo", not intruders,
           f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[:3]}")
    if settings.words("sram_masters"):
        fills = []
        for density, rect in design["blockages"]:
            used = sum(overlap(outline(component, sizes), rect) for component in cells.values())
            strip = (rect[2] - rect[0]) * (rect[3] - rect[1])
            fills.append((100.0 * used / strip, density))
        over = [fill for fill, density in fills if fill > density + 1.0]
        report("pin strips", len(fills) == len(macros) and not over,
               f"{len(fills)} strips filled to {max((fill for fill, _ in fills), default=0):.1f}% at most, "
               f"limit {settings.number('pin_strip_density'):.0f}%")

    # Pin sides, ranges and layers
    sides = settings.words("pin_sides")
    regions = [(list(settings.tcl.splitlist(sides[at])), sides[at + 1]) for at in range(0, len(sides), 2)]
    horizontal, vertical = settings.words("pin_layers")
    wrong_side, wrong_layer, unplanned = [], [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = pin_edge(pin["at"], die)
        region = next((region for patterns, region in regions if matches(name, patterns)), None)
        if region is None:
            unplanned.append(name)
            continue
        side, _, span = region.partition(":")
        position = pin["at"][1] if side in ("left", "right") else pin["at"][0]
        if span != "*":
            low, high = (float(value) for value in span.split("-"))
            inside = low - 0.001 <= position <= high + 0.001
        else:
            inside = True
        expected = [edge_name for edge_name, patterns in target["sides"].items() if matches(name, patterns)]
        if edge != side or not inside or (expected and expected[0] != edge):
            wrong_side.append(f"{name} on {edge}")
        layer = horizontal if edge in ("left", "right") else vertical
        if pin["layers"] != [layer]:
            wrong_layer.append(f"{name} on {pin['layers']}")
    report("pin sides", not wrong_side and not unplanned,
           f"{sum(not pin['special'] for pin in design['pins'].values())} signal pins on their edges" if not (wrong_side or unplanned)
           else f"wrong: {wrong_side[:4]} unplanned: {unplanned[:4]}")
    report("pin layers", not wrong_layer,
           f"{horizontal} west and east, {vertical} north and south" if not wrong_layer else f"wrong: {wrong_layer[:4]}")

    # Routing layers
    suffix = "" if outline_name == "base" else f"_{outline_name}"
    limits = tomllib.loads((ROOT / "signoff" / f"{level}{suffix}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    planned_top = settings.words("routing_layers")[1]
    number = lambda layer: int(layer[1:])
    used = {layer for pin in design["pins"].values() for layer in pin["layers"]} | design["special_layers"]
    over = sorted(layer for layer in used if number(layer) > number(top_layer))
    report("routing layers", planned_top == top_layer and not over,
           f"routes to {planned_top}, limit {top_layer}, pins and grid on {sorted(used)}")

    # Outline of a top with partitions
    if "ratio" in target:
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        report("die ratio", abs(ratio - target["ratio"]) <= 0.01, f"{ratio:.3f}, target {target['ratio']}")
        blocks = {name: outline(component, sizes) for name, component in macros.items()}
        low, high = target["channel"]
        facing = []
        for first in sorted(blocks):
            for second in sorted(blocks):
                a, b = blocks[first], blocks[second]
                if first >= second:
                    continue
                if min(a[3], b[3]) > max(a[1], b[1]):
                    between = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                    gap = between[2] - between[0]
                elif min(a[2], b[2]) > max(a[0], b[0]):
                    between = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                    gap = between[3] - between[1]
                else:
                    continue
                if not any(overlap(blocks[other], between) > 0 for other in blocks if other not in (first, second)):
                    facing.append((first, second, gap))
        bad = [f"{a}-{b} {gap:.2f}" for a, b, gap in facing if not low <= gap <= high]
        report("channels", not bad,
               f"{len(facing)} channels from {min(g for *_, g in facing):.2f} to {max(g for *_, g in facing):.2f} um"
               if not bad else f"outside {low}-{high} um: {bad}")
        edges = {"left": min(r[0] for r in blocks.values()) - die[0], "right": die[2] - max(r[2] for r in blocks.values()),
                 "bottom": min(r[1] for r in blocks.values()) - die[1], "top": die[3] - max(r[3] for r in blocks.values())}
        bad = [f"{edge} {edges[edge]:.2f}" for edge, (low, high) in target["margins"].items()
               if not low <= edges[edge] <= high]
        report("bands", not bad, " ".join(f"{edge} {gap:.2f}" for edge, gap in edges.items()) if not bad
               else f"out of range: {bad}")

    # Port registers beside their pins
    if "port_registers" in target:
        pins_of = {}
        port_net = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                pins_of.setdefault(instance, []).append((pin, net))
                if instance == "PIN":
                    port_net[pin] = net
        far = []
        for port in sorted(design["pins"]):
            if not matches(port, target["port_registers"]) or port not in port_net:
                continue
            register, nets, seen, tied = None, [port_net[port]], set(), False
            while nets and register is None and not tied:
                net = nets.pop()
                seen.add(net)
                for instance, pin in design["nets"][net]:
                    master = components.get(instance, ("",))[0]
                    if master.startswith("SDF") and pin in ("D", "QN"):
                        register = instance
                        break
                    if master.startswith("TIE"):
                        tied = True
                        break
                    if re.match(r"(BUF|HB|INV|CKINV)", master):
                        nets += [other for _, other in pins_of[instance] if other not in seen]
            if tied:
                continue
            if register is None:
                far.append(f"{port} without a register")
                continue
            box = outline(components[register], sizes)
            x, y = design["pins"][port]["at"]
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            if distance > PORT_REGISTER_DISTANCE:
                far.append(f"{port} {distance:.1f} um")
        report("port registers", not far, f"every port register within {PORT_REGISTER_DISTANCE:.0f} um of its pin"
               if not far else f"{len(far)} far, such as {far[:4]}")

    # Scan chains
    chain_file = folder / "place" / "scan_chains.txt"
    if not chain_file.exists():
        report("scan chains", False, f"{chain_file} is missing")
        return results
    chains = read_chains(chain_file)
    expected = int(settings.number("scan_chains"))
    lengths = [len(chains.get(chain, [])) for chain in range(expected)]
    report("chain count", sorted(chains) == list(range(expected)), f"{len(chains)} chains, {expected} planned")
    report("chain length", max(lengths) <= CHAIN_LIMIT, f"longest {max(lengths)}, limit {CHAIN_LIMIT}")
    mixed = [chain for chain, entries in chains.items()
             if {clock for *_, clock in entries} != {"ring_clk" if chain == 0 else "clk"}]
    report("chain clocks", not mixed, "chain 0 ring_clk, the others clk" if not mixed else f"mixed: {mixed}")
    first_stage = re.compile(r"(^|\.)stage1($|\$|\[)")
    ending = [chain for chain, entries in chains.items() if first_stage.search(entries[-1][1])]
    report("chain ends", not ending, "no chain ends on a synchronizer first stage" if not ending
           else f"chains {ending} end on one")
    stitched = [flop for entries in chains.values() for _, flop, _ in entries]
    flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    if spares is None:
        spares = spare_flops(design)
    ordinary = flops - spares
    report("chain coverage", sorted(stitched) == sorted(ordinary),
           f"{len(stitched)} of {len(ordinary)} scan flops, each once, and {len(spares)} spares apart")

    # The chains as the layout wires them, through any buffers that repairs
    # put into a link, and the clock that reaches each flip-flop through
    # buffers and clock gates.
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def loads(net):
        reached, nets, seen = {}, [(net, 0)], set()
        while nets:
            net, inversions = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in design["nets"].get(net, []):
                master = components.get(instance, ("",))[0]
                if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    nets.append((net_of.get((instance, "Y")), inversions + master.startswith("INV")))
                else:
                    reached[(instance, pin)] = inversions % 2
        return reached

    offset = int(settings.number("scan_port_offset"))
    broken, misclocked = [], []
    for chain, entries in chains.items():
        previous = net_of.get(("PIN", f"scan_in[{offset + chain}]"))
        for _, name, _ in entries:
            if loads(previous).get((name, "SI")) != 0:
                broken.append(f"{chain}:{name}")
            previous = net_of.get((name, "QN"))
        if loads(previous).get(("PIN", f"scan_out[{offset + chain}]")) != 0:
            broken.append(f"{chain}:scan_out")
        for _, name, clock in entries:
            net, source = net_of.get((name, "CLK")), None
            for _ in range(64):
                pins = design["nets"].get(net, [])
                ports = [pin for instance, pin in pins if instance == "PIN"]
                if ports:
                    source = ports[0]
                    break
                driver = next((instance for instance, pin in pins if pin in ("GCLK", "Y")), None)
                if driver is None:
                    break
                net = net_of.get((driver, "CLK"), net_of.get((driver, "A")))
            if source != clock:
                misclocked.append(f"{name} on {source}")
    report("chain links", not broken, "every link from QN to SI as listed, without inversion between them"
           if not broken else f"{len(broken)} broken, such as {broken[:3]}")
    report("chain clock sources", not misclocked, "each flip-flop clocked from its chain's clock port"
           if not misclocked else f"{len(misclocked)} wrong, such as {misclocked[:3]}")

    # Spare flip-flops, off the chains with their inputs held by tie cells,
    # directly or through buffers
    def tie_source(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            pins = design["nets"].get(net, [])
            tie = next((instance for instance, pin in pins
                        if pin in ("H", "L") and components.get(instance, ("",))[0].startswith("TIE")), None)
            if tie:
                return tie
            buffer = next((instance for instance, pin in pins
                           if pin == "Y" and re.match(r"(BUF|HB)", components.get(instance, ("",))[0])), None)
            net = net_of.get((buffer, "A")) if buffer else None
        return None

    chained = sorted(spares & set(stitched))
    untied = [f"{name}/{pin}" for name in sorted(spares) for pin in SPARE_PINS
              if tie_source(net_of.get((name, pin))) is None]
    report("spare flip-flops", not (chained or untied),
           f"{len(spares)} off the chains with CLK, D, SI and SE tied, unclocked for a later metal-only fix"
           if not (chained or untied) else f"on a chain: {chained[:3]} not tied: {untied[:3]} of {len(untied)}")
    return results


def label(level, outline):
    return level if outline == "base" else f"{level} {outline}"


def run(level, build, stage, outline):
    results = check(level, build / level, build, stage, outline_name=outline)
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {label(level, outline)} {stage} {name}: {detail}")
    return all(ok for _, ok, _ in results)


# ============================================================================
# Self-test
# ============================================================================

def write_chains(chains, path):
    lines = ["# changed by check_floorplan.py --self-test"]
    for chain in sorted(chains):
        lines += [f"{chain} {position} {flop} {clock}" for position, (_, flop, clock) in enumerate(chains[chain])]
    path.write_text("\n".join(lines) + "\n")


def self_test(level, build, stage, outline):
    folder = build / level
    name = label(level, outline)
    if not (folder / f"{stage}.def").exists() or not (folder / "place" / "scan_chains.txt").exists():
        print(f"FAIL self-test {name}: {folder} holds no {stage}.def and scan chains to start from")
        return False
    good_def = (folder / f"{stage}.def").read_text()
    design = read_def(folder / f"{stage}.def")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", good_def).group(1))
    first_stage = re.compile(r"(^|\.)stage1($|\$|\[)")

    def pin_moved(text):
        name = next(name for name, pin in design["pins"].items()
                    if not pin["special"] and pin_edge(pin["at"], design["die"]) == "left")
        statement = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \))" % re.escape(name), re.S)
        x = int(design["die"][2] * units) - int(statement.search(text).group(2))
        return statement.sub(lambda match: match.group(1) + str(x) + match.group(3), text, count=1)

    def die_narrowed(text):
        found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        x0, y0, x1, y1 = (int(value) for value in found.groups())
        narrowed = f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 2 // 3} {y1} )"
        return text[:found.start()] + narrowed + text[found.end():]

    def macro_turned(text):
        return re.sub(r"(- \S+ (?:fakeram\S+|fec_slice|fec_stats) \+ FIXED \( \d+ \d+ \) )\w+", r"\1S", text, count=1)

    def long_chain(chains):
        chains[1] = (chains[1] * (CHAIN_LIMIT // len(chains[1]) + 2))[:CHAIN_LIMIT + 1]

    def ends_on_first_stage(chains):
        chain = next(chain for chain, entries in chains.items() if any(first_stage.search(e[1]) for e in entries))
        entry = next(entry for entry in chains[chain] if first_stage.search(entry[1]))
        chains[chain].remove(entry)
        chains[chain].append(entry)

    def links_swapped(chains):
        chains[1][1], chains[1][2] = chains[1][2], chains[1][1]

    spares = spare_flops(design)
    spare = min(spares) if spares else None

    def spare_left_out(names):
        return names - {spare}

    def spare_chained(chains):
        chains[1].append((len(chains[1]), spare, "clk"))

    # The spare's scan input leaves its tie net for the first untied net
    # that reaches the D pin of another cell.
    def spare_rewired(text):
        start, end = text.index("\nNETS "), text.index("\nEND NETS")
        nets, count = re.subn(r"\s\( %s SI \)" % re.escape(spare), "", text[start:end], count=1)
        for statement in re.finditer(r"^    - \S+ ((?:\( \S+ \S+ \)\s*)+)", nets, re.M):
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.group(1))
            if any(pin == "D" and not instance.startswith(SPARE_PREFIX) for instance, pin in pins) and \
               not any(pin in ("H", "L") for _, pin in pins):
                at = statement.start(1)
                nets = nets[:at] + f"( {spare} SI ) " + nets[at:]
                break
        else:
            count = 0
        if count != 1:
            raise SystemExit(f"FAIL self-test {name}: the scan input of {spare} could not be moved")
        return text[:start] + nets + text[end:]

    # A final partition's utilization is only reported, so its narrowed die
    # and the other outline's target are left to the placement's self-test.
    cases = []
    utilization = TARGETS[level].get("utilization", {})
    other = next((each for each in OUTLINES if each != outline), None)
    if not utilization:
        cases.append(("die narrowed by a third", "die ratio", die_narrowed, None, None, None))
    elif stage == "place":
        cases += [
            ("die narrowed by a third", "utilization", die_narrowed, None, None, None),
            (f"placement held to the {other} outline's {utilization[other]:.0f}%", "utilization",
             None, None, None, other),
        ]
    else:
        print(f"NOTE self-test {name} {stage} die narrowed by a third and {other} outline's utilization: "
              f"not tried, since the final utilization is only reported")
    cases += [
        ("pin moved to the east edge", "pin sides", pin_moved, None, None, None),
        ("macro turned to R180", "macro orientation", macro_turned, None, None, None),
        ("chain of 401 flip-flops", "chain length", None, long_chain, None, None),
        ("chain ending on a synchronizer", "chain ends", None, ends_on_first_stage, None, None),
        ("chain listed out of its wired order", "chain links", None, links_swapped, None, None),
    ]
    if spare:
        cases += [
            (f"spare {spare} left out of the spare list", "chain coverage", None, None, spare_left_out, None),
            (f"spare {spare} added to a chain", "spare flip-flops", None, spare_chained, None, None),
            (f"spare {spare} scan input on a data net", "spare flip-flops", spare_rewired, None, None, None),
        ]
    else:
        print(f"NOTE self-test {name} {stage} spare cases: not tried, since the layout holds no spare flip-flop")
    caught_all = True
    for title, expected, change_def, change_chains, change_spares, target_outline in cases:
        with tempfile.TemporaryDirectory() as temporary:
            bad = Path(temporary)
            (bad / "place").mkdir()
            (bad / f"{stage}.def").write_text(change_def(good_def) if change_def else good_def)
            chains = read_chains(folder / "place" / "scan_chains.txt")
            if change_chains:
                change_chains(chains)
            write_chains(chains, bad / "place" / "scan_chains.txt")
            case_spares = change_spares(spares) if change_spares else None
            failed = [check_name for check_name, ok, _ in
                      check(level, bad, build, stage, case_spares, outline, target_outline) if not ok]
        caught = expected in failed
        caught_all &= caught
        print(f"{'PASS' if caught else 'FAIL'} self-test {name} {stage} {title}: "
              f"{'caught by ' + expected if caught else 'not caught'}")
    return caught_all


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed or final level against the floorplan and scan targets.")
    parser.add_argument("levels", nargs="*", default=list(TARGETS))
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--stage", choices=("place", "final"), default="place",
                        help="read LEVEL/place.def or LEVEL/final.def")
    parser.add_argument("--outline", choices=OUTLINES, default="base",
                        help="outline whose settings and targets apply, with its build root given by --build")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        print("FAIL environment: FLOW_HOME is not set, so the kit's LEF sizes cannot be read")
        return 1
    passed = True
    for level in arguments.levels:
        if level not in TARGETS:
            print(f"FAIL {level}: no such level")
            passed = False
        elif arguments.self_test:
            passed &= self_test(level, arguments.build, arguments.stage, arguments.outline)
        else:
            passed &= run(level, arguments.build, arguments.stage, arguments.outline)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
