#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Standard-cell power of one level split by class and unit
# ============================================================================

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_PORTS = ("clk", "ring_clk")

# Register units by the RTL hierarchy at the front of a register's name
UNITS = {
    "fec_slice": [
        ("u_decoder.u_syndrome", "syndrome"),
        ("u_decoder.u_solver", "solver"),
        ("u_decoder.u_chien", "Chien and Forney"),
        ("u_decoder.u_forney", "Chien and Forney"),
        ("u_decoder.u_root_queue", "Chien and Forney"),
        ("u_reader", "ring reader and prefetch"),
        ("u_writer", "ring writer and beat input"),
        ("cw_", "ring writer and beat input"),
        ("u_ring", "ring writer and beat input"),
        ("u_slots", "slots"),
        ("u_result", "result queue"),
        ("u_order", "order queue"),
        ("u_wake", "wake and root gate"),
        ("u_root_gate", "wake and root gate"),
        ("u_registers", "register ring"),
        ("u_ring_stop", "register ring"),
    ],
    "fec_stats": [
        ("u_update", "histogram update and sweep"),
        ("u_hist", "histogram update and sweep"),
        ("u_sweep", "histogram update and sweep"),
        ("u_intake", "merge and intake"),
        ("u_analysis", "lanes, bits and bursts"),
        ("u_bit_counts", "accumulators"),
        ("u_burst_counts", "accumulators"),
        ("u_symbol_counts", "accumulators"),
        ("u_corrected_counts", "accumulators"),
        ("u_trigger", "triggers"),
        ("u_registers", "register ring"),
        ("u_ring_stop", "register ring"),
    ],
    "dunite_fec": [
        ("u_distributor", "distributor"),
        ("u_beat_copy", "distributor"),
        ("cw_", "distributor"),
        ("u_registers", "register ring"),
        ("u_ring_stop", "register ring"),
        ("sum_", "summary and trigger outputs"),
        ("trig_", "summary and trigger outputs"),
    ],
}
OTHER_UNIT = "other (resets, control, ports)"

# Cells the layout added, by the names it gives them
REPAIRS = [
    ("hold", "hold buffers"),
    ("rebuffer", "rebuffers and resized drivers"),
    ("split", "rebuffers and resized drivers"),
    ("load_slew", "slew and load buffers"),
    ("max_length", "wire-length buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_en_tree", "scan-enable tree"),
]
SPARES = [("spare_", "spare cells"), ("eco_", "ECO hooks and taps")]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

class Master:
    __slots__ = ("outputs", "inputs", "register", "clock_gate", "clock_pins", "capacitance")

    def __init__(self):
        self.outputs, self.inputs, self.clock_pins = set(), set(), set()
        self.register = self.clock_gate = False
        self.capacitance = {}


CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
PIN = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|clock|capacitance)\s*:\s*"?([\w.]+)"?\s*;', re.M)


BRACE = re.compile(r"[{}]")


def own_text(text, start):
    """A group's text outside its nested groups, from just inside its brace"""
    parts, depth, position = [], 0, start
    for brace in BRACE.finditer(text, start):
        if depth == 0:
            parts.append(text[position:brace.start()])
        if brace.group() == "{":
            depth += 1
        elif depth == 0:
            break
        else:
            depth -= 1
            position = brace.end()
    return "".join(parts)


def read_liberty(paths):
    masters = {}
    voltage = None
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if found and voltage is None and "fakeram" not in str(path):
            voltage = float(found.group(1))
        starts = [match.start() for match in CELL.finditer(text)] + [len(text)]
        for match, end in zip(CELL.finditer(text), starts[1:]):
            body = text[match.end():end]
            master = Master()
            master.clock_gate = "clock_gating_integrated_cell" in body
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) is not None
            master.register = sequential and not master.clock_gate
            for pin in PIN.finditer(body):
                attributes = dict(ATTRIBUTE.findall(own_text(body, pin.end())))
                name = pin.group(2)
                direction = attributes.get("direction")
                if direction == "output":
                    master.outputs.add(name)
                elif direction in ("input", "inout"):
                    master.inputs.add(name)
                if attributes.get("clock") == "true":
                    master.clock_pins.add(name)
                if "capacitance" in attributes:
                    master.capacitance[name] = float(attributes["capacitance"])
            masters[match.group(1)] = master
    if not masters:
        fail(f"no Liberty cell read from {[str(path) for path in paths]}")
    return masters, voltage


def kit_liberty(directory, flavours):
    paths = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(Path(directory).glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty at the typical corner in {directory}")
            paths.append(found[0])
    paths += sorted(Path(directory).glob("fakeram*.lib"))
    return paths


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def nets_of(value):
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in value.strip("{}").split(",") if part.strip()]
    return [value] if value else []


def read_netlist(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    if not re.search(r"^module\s+\w+", text, re.M):
        fail(f"{path} holds no module")
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: nets_of(value) for pin, value in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    ports = {"input": set(), "output": set()}
    for direction, high, low, names in PORT.findall(text):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            else:
                bits = [name]
            ports.setdefault(direction, set()).update(bits)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, ports


def bare(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# ============================================================================
# Power table
# ============================================================================

def read_table(path, prefixes):
    """Rows of the instances under each prefix, keyed by the name below it"""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    tables = {prefix: {} for prefix in prefixes}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} does not begin with the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number: {line.strip()}")
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                fail(f"{path} line {number} holds a negative or undefined power: {line.strip()}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                fail(f"{path} line {number}: the parts do not add up to the total")
            name = fields[0]
            for prefix in prefixes:
                if prefix is None:
                    if "/" not in name:
                        tables[prefix][name] = (fields[1], values)
                elif name.startswith(prefix + "/"):
                    tables[prefix][name[len(prefix) + 1:]] = (fields[1], values)
    return tables


PARTITIONS = ("fec_slice", "fec_stats")


def match_netlist(table, instances, label):
    # A flat table holds the partitions' leaf cells in place of the
    # partitions themselves.
    missing = [name for name in instances if name not in table and instances[name][0] not in PARTITIONS]
    extra = [name for name in table if name not in instances]
    if missing:
        fail(f"{label}: {len(missing)} netlist instances have no row, such as {missing[:3]}")
    if extra:
        fail(f"{label}: {len(extra)} rows name no netlist instance, such as {extra[:3]}")
    wrong = [name for name, (cell, _) in table.items() if cell != instances[name][0]]
    if wrong:
        fail(f"{label}: {len(wrong)} rows give another cell than the netlist, such as {wrong[:3]}")


# ============================================================================
# Activity
# ============================================================================

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} holds an unparsed line: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# ============================================================================
# Classes
# ============================================================================

def unit_of(level, name):
    for prefix, unit in UNITS[level]:
        if name.startswith(prefix):
            return unit
    return OTHER_UNIT


def named(name, table):
    for prefix, label in table:
        if re.match(re.escape(prefix) + r"(\d|_|$)", name) or (prefix.endswith("_") and name.startswith(prefix)):
            return label
    return None


class Design:
    def __init__(self, level, instances, ports, masters):
        self.level, self.instances, self.masters = level, instances, masters
        self.driver, self.loads = {}, defaultdict(list)
        unknown = set()
        for name, (master, pins) in instances.items():
            if master.startswith(PHYSICAL) or not pins:
                continue
            cell = masters.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, pin))
                    else:
                        fail(f"{master} has no pin {pin} in Liberty ({name})")
        if unknown:
            fail(f"no Liberty for {sorted(unknown)}")
        self.ports = ports
        self.clock_nets = self.trace_clocks()

    def master(self, name):
        return self.masters[self.instances[name][0]]

    def trace_clocks(self):
        """Nets from the clock ports through buffers, inverters and clock gates"""
        roots = [port for port in CLOCK_PORTS if port in self.ports["input"]]
        if not roots:
            fail(f"{self.level} has none of the clock ports {CLOCK_PORTS}")
        nets, queue = set(roots), list(roots)
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                master = self.instances[name][0]
                cell = self.masters[master]
                passes = (cell.clock_gate and pin in cell.clock_pins) or \
                         (not cell.register and bare(master).startswith(("BUF", "INV", "HB", "CKINV")))
                if not passes:
                    continue
                for output in cell.outputs:
                    for out_net in self.instances[name][1].get(output, []):
                        if out_net not in nets:
                            nets.add(out_net)
                            queue.append(out_net)
        return nets

    def classify(self, name):
        """(class, group) of one instance"""
        master, pins = self.instances[name]
        if master.startswith(PHYSICAL) or not pins:
            return ("physical", "fill and tap")
        if master.startswith("fakeram"):
            return ("sram", master)
        if master in PARTITIONS:
            return ("partition", master)
        cell = self.masters[master]
        spare = named(name, SPARES)
        if spare:
            return ("spare", spare)
        if cell.clock_gate:
            return ("clock", "root clock gate" if "u_root_gate" in name else "other clock gates")
        drives_clock = any(net in self.clock_nets for output in cell.outputs for net in pins.get(output, []))
        if drives_clock or name.startswith(("clkbuf", "clkinv", "clock_")):
            delay = name.startswith(("clock_delay", "clock_port_delay")) or bare(master).startswith("HB")
            return ("clock", "delay cells on clock nets" if delay else "clock buffers and inverters")
        if cell.register:
            return ("register", unit_of(self.level, name))
        repair = named(name, REPAIRS)
        if repair:
            return ("repair", repair)
        return ("logic", None)

    def cone_units(self, units_of_registers):
        """Each combinational cell's unit, from the sinks nearest downstream

        Sinks are the data pins of registers, SRAM inputs, clock-gate
        enables, partition inputs and output ports. A cell takes the unit
        that most of its nearest sinks belong to, and a tie goes to the
        unit first in name order.
        """
        def sink_unit(name, pin):
            master = self.instances[name][0]
            cell = self.masters[master]
            if cell.register:
                return None if pin in cell.clock_pins else units_of_registers.get(name, unit_of(self.level, name))
            if cell.clock_gate:
                return None if pin in cell.clock_pins else unit_of(self.level, name)
            if master.startswith("fakeram"):
                return unit_of(self.level, name)
            if master in PARTITIONS:
                return "partition inputs"
            return None

        combinational = {name for name, (master, pins) in self.instances.items()
                         if pins and not master.startswith(PHYSICAL) and master in self.masters
                         and not self.masters[master].register and not self.masters[master].clock_gate}
        votes = defaultdict(Counter)
        for name in combinational:
            for output in self.masters[self.instances[name][0]].outputs:
                for net in self.instances[name][1].get(output, []):
                    if net in self.ports["output"]:
                        votes[name]["output ports"] += 1
                    for load, pin in self.loads.get(net, []):
                        unit = sink_unit(load, pin)
                        if unit:
                            votes[name][unit] += 1
        assigned = {}
        while votes:
            level = {name: min(count.items(), key=lambda item: (-item[1], item[0]))[0] for name, count in votes.items()}
            assigned.update(level)
            votes = defaultdict(Counter)
            for name, unit in level.items():
                master, pins = self.instances[name]
                for pin in self.masters[master].inputs:
                    for net in pins.get(pin, []):
                        driver = self.driver.get(net)
                        if driver and driver[0] in combinational and driver[0] not in assigned:
                            votes[driver[0]][unit] += 1
        return assigned


# ============================================================================
# Breakdown
# ============================================================================

def add(total, values, count=1):
    for index, value in enumerate(values):
        total[index] += value
    total[4] += count


def breakdown(design, table, copies):
    classes = {name: design.classify(name) for name in design.instances}
    register_units = {name: group for name, (kind, group) in classes.items() if kind == "register"}
    cones = design.cone_units(register_units)
    sums = defaultdict(lambda: [0.0] * 5)
    clock_switching = 0.0
    unassigned = 0
    for name, (kind, group) in classes.items():
        values = [value / copies for value in table[name][1]]
        if kind == "physical":
            if values[3] > 0.0:
                fail(f"the fill or tap cell {name} draws {values[3]} W")
            continue
        if kind == "logic":
            group = cones.get(name)
            if group is None:
                group = "unconnected"
                unassigned += 1
        add(sums[(kind, group)], values, 1)
        if kind == "clock":
            clock_switching += values[1]
    return sums, clock_switching, unassigned, classes


ORDER = [
    ("clock", "clock network"),
    ("register", "registers (flip-flops and latches)"),
    ("logic", "combinational logic, by unit reached first"),
    ("repair", "repair cells added by the layout"),
    ("spare", "spare cells and ECO provisions"),
]
CLOCK_ORDER = ["root clock gate", "other clock gates", "clock buffers and inverters", "delay cells on clock nets"]


def print_table(title, sums, clock_switching, sram):
    cells = [0.0] * 5
    for (kind, _), values in sums.items():
        if kind not in ("sram", "partition"):
            add(cells, values[:4], values[4])
    standard = cells[3]
    if standard <= 0.0:
        fail(f"{title}: the standard cells draw no power")
    print(title)
    print()
    print(f"{'class and unit':<46} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8}"
          f" {'total':>8} {'share':>6}")
    print(f"{'':<46} {'':>7} {'(mW)':>9} {'(mW)':>9} {'(mW)':>8} {'(mW)':>8} {'':>6}")

    def row(label, values, indent):
        print(f"{' ' * indent + label:<46} {values[4]:>7.0f} {values[0] * 1e3:>9.3f} {values[1] * 1e3:>9.3f}"
              f" {values[2] * 1e3:>8.3f} {values[3] * 1e3:>8.3f} {100.0 * values[3] / standard:>5.1f}%")

    shares = {}
    for kind, label in ORDER:
        groups = {group: values for (each, group), values in sums.items() if each == kind}
        total = [0.0] * 5
        for values in groups.values():
            add(total, values[:4], values[4])
        row(label, total, 0)
        shares[kind] = total[3]
        names = CLOCK_ORDER if kind == "clock" else sorted(groups, key=lambda group: -groups[group][3])
        for group in names:
            if group in groups:
                row(group, groups[group], 2)
        if kind == "clock":
            print(f"{'  of which switching (clock wire and pins)':<46} {'':>7} {'':>9} {clock_switching * 1e3:>9.3f}"
                  f" {'':>8} {clock_switching * 1e3:>8.3f} {100.0 * clock_switching / standard:>5.1f}%")
    row("standard cells", cells, 0)
    if sram[4]:
        print(f"{'SRAM macros, Liberty power alone':<46} {sram[4]:>7.0f} {sram[0] * 1e3:>9.3f} {sram[1] * 1e3:>9.3f}"
              f" {sram[2] * 1e3:>8.3f} {sram[3] * 1e3:>8.3f} {'':>6}")
    print()
    return standard, shares


# ============================================================================
# Register clock gating
# ============================================================================

ENABLED = re.compile(r"\$_S?DFFC?E_")


def bank_of(name):
    """A register's word: its name less the bit index and cell suffix"""
    base = name.split("$_")[0]
    return re.sub(r"\[\d+\]$", "", base)


def clock_energy(design, classes, table, activity, copies):
    """Internal energy per clock-pin toggle of each flip-flop master

    Taken from flip-flops whose data pins and output did not toggle in the
    run, where all of the internal power is the clock pin's.
    """
    samples = defaultdict(list)
    for name, (kind, _) in classes.items():
        if kind != "register":
            continue
        master = design.instances[name][0]
        clock = activity.get(f"{name}.CLK")
        data = [activity.get(f"{name}.{pin}", (None, 0))[0] for pin in ("D", "QN", "Q", "SI")]
        if not clock or clock[0] <= 0.0 or any(rate for rate in data if rate):
            continue
        samples[master].append(table[name][1][0] / copies / clock[0])
    return {master: sorted(values)[len(values) // 2] for master, values in samples.items() if values}


def gating(design, classes, table, activity, copies, voltage):
    energy = clock_energy(design, classes, table, activity, copies)
    gates = [name for name, (kind, group) in classes.items() if kind == "clock" and "clock gate" in group]
    gate_energy = 0.0
    for name in gates:
        clock = activity.get(f"{name}.CLK")
        if clock and clock[0] > 0.0:
            gate_energy = max(gate_energy, table[name][1][0] / copies / clock[0])
    if not energy:
        fail("no idle flip-flop gives the clock pin's internal energy")

    units = defaultdict(lambda: {"flops": 0, "enabled": 0, "clock_w": 0.0, "banks": 0, "bank_flops": 0,
                                 "gross_w": 0.0, "net_w": 0.0, "shares": []})
    banks = defaultdict(list)
    missing = 0
    for name, (kind, unit) in classes.items():
        if kind != "register":
            continue
        master = design.instances[name][0]
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            missing += 1
            continue
        rate = clock[0]
        reference = energy.get(master, energy.get(min(energy)))
        capacitance = design.masters[master].capacitance.get("CLK", 0.0) * 1e-15
        power = reference * rate + 0.5 * capacitance * voltage ** 2 * rate
        record = units[unit]
        record["flops"] += 1
        record["clock_w"] += power
        if ENABLED.search(name):
            record["enabled"] += 1
            output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q") or (0.0, 0.0)
            change = 2.0 * output[0] / rate if rate > 0.0 else 0.0
            banks[(unit, bank_of(name))].append((power, change, rate))
    if missing:
        fail(f"{missing} flip-flops have no clock activity")

    for (unit, _), bits in banks.items():
        if len(bits) < 4:
            continue
        # The busiest bit's share of clocked cycles in which it changed is a
        # lower bound on the enable's share.
        share = max(change for _, change, _ in bits)
        units[unit]["shares"].append(share)
        if share >= 0.5:
            continue
        power = sum(power for power, _, _ in bits)
        rate = max(rate for _, _, rate in bits)
        record = units[unit]
        record["banks"] += 1
        record["bank_flops"] += len(bits)
        record["gross_w"] += (1.0 - share) * power
        record["net_w"] += (1.0 - share) * power - gate_energy * rate
    return units, energy, gate_energy


def print_gating(title, units, energy, gate_energy):
    print(title)
    print()
    print("internal energy per clock-pin toggle (fJ): " +
          ", ".join(f"{bare(master)} {value * 1e15:.2f}" for master, value in sorted(energy.items())) +
          f"; clock gate {gate_energy * 1e15:.2f}")
    print()
    print(f"{'unit':<34} {'flops':>6} {'enable':>6} {'clock pins':>10} {'banks':>6} {'bank':>6}"
          f" {'median':>7} {'saving':>8} {'net of':>8}")
    print(f"{'':<34} {'':>6} {'style':>6} {'(mW)':>10} {'< 50%':>6} {'flops':>6}"
          f" {'change':>7} {'(mW)':>8} {'gates':>8}")
    totals = [0, 0, 0.0, 0, 0, 0.0, 0.0]
    for unit, record in sorted(units.items(), key=lambda item: -item[1]["clock_w"]):
        shares = sorted(record["shares"])
        median = f"{100.0 * shares[len(shares) // 2]:.1f}%" if shares else "-"
        print(f"{unit:<34} {record['flops']:>6} {record['enabled']:>6} {record['clock_w'] * 1e3:>10.3f}"
              f" {record['banks']:>6} {record['bank_flops']:>6} {median:>7} {record['gross_w'] * 1e3:>8.3f}"
              f" {record['net_w'] * 1e3:>8.3f}")
        for index, key in enumerate(("flops", "enabled", "clock_w", "banks", "bank_flops", "gross_w", "net_w")):
            totals[index] += record[key]
    print(f"{'all':<34} {totals[0]:>6} {totals[1]:>6} {totals[2] * 1e3:>10.3f} {totals[3]:>6} {totals[4]:>6}"
          f" {'':>7} {totals[5] * 1e3:>8.3f} {totals[6] * 1e3:>8.3f}")
    print()


# ============================================================================
# Cross-checks
# ============================================================================

def check_report(path, standard, sram, count, partitions, label):
    """The table against the sign-off's own figures of the level"""
    figures = json.loads(Path(path).read_text()).get("figures", {})
    try:
        groups = sum(figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational"))
        macro = figures["macro_power_mw"]
    except KeyError as missing:
        fail(f"{path} lacks the figure {missing}")
    if abs(groups - standard * 1e3) > 1e-3 * groups + 1e-6:
        fail(f"{label}: the table's standard cells give {standard * 1e3:.4f} mW, {path} {groups:.4f} mW")
    if partitions:
        print(f"sign-off figures: standard cells {groups:.3f} mW as the table; macros {macro:.3f} mW,"
              f" the {partitions} partitions at their own sign-off power")
    else:
        print(f"sign-off figures: standard cells {groups:.3f} mW as the table; macros {macro:.3f} mW, of which"
              f" {sram * 1e3:.3f} mW Liberty and {macro - sram * 1e3:.3f} mW added"
              f" ({(macro - sram * 1e3) / count:.3f} mW for each of {count:.0f} SRAMs)")
    print()


def check_rpt(path, log, table, label):
    # The session's log gives the rows it wrote, so that a row lost
    # outside the level read here is found as well.
    written = re.search(r"^workload instances: (\d+) rows written to ", Path(log).read_text(), re.M)
    if not written:
        fail(f"{log} does not say how many rows the table has")
    if int(written.group(1)) != len(table):
        fail(f"{label}: the table has {len(table)} rows, {log} says {written.group(1)} were written")
    text = Path(path).read_text()
    found = re.search(r"^workload\s+([\d.]+)\s+([\d.]+)\s*$", text, re.M)
    if not found:
        fail(f"{path} gives no workload line")
    cells = sum(values[3] for cell, values in table.values() if not cell.startswith("fakeram"))
    sram = sum(values[3] for cell, values in table.values() if cell.startswith("fakeram"))
    if abs(cells * 1e3 - float(found.group(1))) > 1e-3 or abs(sram * 1e3 - float(found.group(2))) > 1e-3:
        fail(f"{label}: the table sums to {cells * 1e3:.3f} mW of cells and {sram * 1e3:.3f} mW of SRAMs,"
             f" {path} gives {found.group(1)} and {found.group(2)}")
    print(f"{path}: workload {found.group(1)} mW of cells and {found.group(2)} mW of SRAMs, as the table")
    print()


# ============================================================================
# Self-test
# ============================================================================

def damaged_tables(lines):
    """Copies of a table that the breakdown must refuse"""
    header, rows = lines[0], lines[1:]
    middle = len(rows) // 2
    powered = next(index for index, row in enumerate(rows) if float(row.split("\t")[5]) > 0.0)
    yield "truncated in the middle of a row", [header] + rows[:middle] + [rows[middle][:len(rows[middle]) // 2]]

    yield "every power zero", [header] + ["\t".join(row.split("\t")[:2] + ["0.0"] * 4) for row in rows]

    fields = rows[powered].split("\t")
    damaged = "\t".join(fields[:2] + ["-nan"] + fields[3:])
    yield "a value that is not a number", [header] + rows[:powered] + [damaged] + rows[powered + 1:]

    damaged = "\t".join(fields[:5] + [repr(2.0 * float(fields[5]) + 1e-6)])
    yield "a total unlike its parts", [header] + rows[:powered] + [damaged] + rows[powered + 1:]

    yield "one powered row missing", [header] + rows[:powered] + rows[powered + 1:]


def self_test(argv, instances):
    lines = Path(instances).read_text().splitlines()
    if len(lines) < 3:
        print(f"FAIL self-test power breakdown: {instances} has too few rows to damage")
        return False
    caught_all = True
    with tempfile.TemporaryDirectory() as temporary:
        for title, damaged in damaged_tables(lines):
            path = Path(temporary) / "instances.tsv"
            path.write_text("\n".join(damaged) + "\n")
            words = [sys.executable, __file__] + [str(path) if previous == "--instances" else word
                                                  for previous, word in zip([""] + argv, argv) if word != "--self-test"]
            result = subprocess.run(words, capture_output=True, text=True)
            refused = [line for line in result.stdout.splitlines() if line.startswith("FAIL power breakdown")]
            caught = result.returncode != 0 and bool(refused)
            caught_all &= caught
            detail = refused[0][len("FAIL power breakdown: "):] if refused else f"exit {result.returncode}"
            print(f"{'PASS' if caught else 'FAIL'} self-test power breakdown, {title}:"
                  f" {'refused' if caught else 'not refused'} ({detail.replace(temporary, '...')})")
    return caught_all


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Split a level's standard-cell power by class and unit.")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--instances", required=True, help="instances.tsv of sign-off or of the power check")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--prefix", action="append", default=[],
                        help="hierarchy of the level's copies in a flat table, repeated; averaged over them")
    parser.add_argument("--top-only", action="store_true", help="take the flat table's rows without hierarchy")
    parser.add_argument("--activity", help="sign-off's activity.tcl, for the register gating estimate")
    parser.add_argument("--report", help="sign-off's report.json, checked against the table")
    parser.add_argument("--power-report",
                        help="the power check's idle_power.rpt, with its log beside it, checked against the table")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PLATFORM_DIR",
                        "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM"))
    parser.add_argument("--liberty", action="append", default=[], help="more Liberty files, for partitions")
    parser.add_argument("--title", default="")
    parser.add_argument("--self-test", action="store_true",
                        help="also run on damaged copies of the table, each of which must be refused")
    arguments = parser.parse_args()
    if arguments.self_test and any(word.startswith("--instances=") for word in sys.argv):
        fail("give --instances and its file as two words for the self-test")

    masters, voltage = read_liberty(kit_liberty(arguments.liberty_dir, ("RVT", "LVT")) + arguments.liberty)
    if voltage is None:
        fail("no nominal voltage in the Liberty")
    instances, ports = read_netlist(arguments.netlist)

    prefixes = arguments.prefix or [None]
    if arguments.top_only and arguments.prefix:
        fail("--top-only and --prefix exclude each other")
    tables = read_table(arguments.instances, prefixes)
    table = {}
    for prefix in prefixes:
        label = f"{arguments.instances} under {prefix}" if prefix else arguments.instances
        match_netlist(tables[prefix], instances, label)
    copies = len(prefixes)
    for name in instances:
        if instances[name][0] in PARTITIONS and name not in tables[prefixes[0]]:
            table[name] = (instances[name][0], [0.0] * 4)
            continue
        rows = [tables[prefix][name][1] for prefix in prefixes]
        table[name] = (instances[name][0], [sum(column) for column in zip(*rows)])

    if arguments.power_report:
        everything = {}
        with open(arguments.instances) as handle:
            handle.readline()
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{arguments.instances} holds a row of {len(fields)} fields")
                everything[fields[0]] = (fields[1], [float(field) for field in fields[2:]])
        log = Path(arguments.power_report).with_suffix(".log")
        if not log.is_file():
            fail(f"{log}, the power session's log, is missing")
        check_rpt(arguments.power_report, log, everything, arguments.instances)

    design = Design(arguments.level, instances, ports, masters)
    sums, clock_switching, unassigned, classes = breakdown(design, table, copies)
    sram = [0.0] * 5
    for (kind, _), values in sums.items():
        if kind == "sram":
            add(sram, values[:4], values[4])
    title = arguments.title or f"{arguments.level}, {arguments.instances}"
    if copies > 1:
        title += f", mean of {copies} copies"
    standard, _ = print_table(title, sums, clock_switching, sram)
    if unassigned:
        print(f"{unassigned} combinational cells reach no register, SRAM, clock gate or port")
        print()
    if arguments.report:
        if copies > 1:
            fail("--report compares one copy's table only")
        partitions = sum(1 for master, _ in instances.values() if master in PARTITIONS)
        check_report(arguments.report, standard, sram[3], sram[4], partitions, arguments.instances)
    if arguments.activity:
        activity = read_activity(arguments.activity)
        root = [name for name, (kind, group) in classes.items() if group == "root clock gate"]
        for name in root:
            clock = activity.get(f"{name}.CLK", (0.0, 0.0))
            gated = activity.get(f"{name}.GCLK", (0.0, 0.0))
            enable = activity.get(f"{name}.ENA", (0.0, 0.0))
            if clock[0] <= 0.0:
                fail(f"{name} has no clock activity in {arguments.activity}")
            print(f"{name}: open {100.0 * gated[0] / clock[0]:.1f}% of the run's clock edges,"
                  f" ENA high {100.0 * enable[1]:.1f}% of the time")
        port = activity.get("clk")
        if port is None or port[0] <= 0.0:
            fail(f"the clk port has no activity in {arguments.activity}")
        for name, (master, _) in sorted(instances.items()):
            if master.startswith("fakeram"):
                clock = activity.get(f"{name}.clk", (0.0, 0.0))
                enable = activity.get(f"{name}.ce_in")
                if enable is None:
                    fail(f"{name} has no ce_in activity in {arguments.activity}")
                print(f"{name}: clk runs {100.0 * clock[0] / port[0]:.1f}% of the run's cycles,"
                      f" ce_in high {100.0 * enable[1]:.1f}% of the time")
        print()
        units, energy, gate_energy = gating(design, classes, table, activity, copies, voltage)
        print_gating(f"register clock pins and gating, {arguments.level}", units, energy, gate_energy)
    if arguments.self_test and not self_test(sys.argv[1:], arguments.instances):
        sys.exit(1)


if __name__ == "__main__":
    main()
