#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chains of a stitched netlist shifted in simulation
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Scan bits of each partition at the top, as the interface specification
# maps them (section 2.4): the first bit of each copy.
PARTITION_SCAN = {
    "dunite_fec": [("fec_slice", [0, 16, 32, 48]), ("fec_stats", [64])],
}

KIT_SUFFIX       = "_ASAP7_75t_R"
OTHER_SUFFIXES   = ["_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"]
SCAN_FLOP        = re.compile(r"SDF\w*_ASAP7_75t_\w+$")
CLOCKS           = ("clk", "ring_clk")
NOT_CELLS        = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
SINGLE_STEPS     = 48
EXTRA_STEPS      = 64
DIAGNOSED_CHAINS = 8
TIE_CELL         = re.compile(r"TIE(HI|LO)")
TIE_BUFFER       = re.compile(r"(BUF|HB)")
SPARE_PINS       = ("CLK", "D", "SI", "SE")

# Spare flip-flops stay unclocked and off every chain until a later
# metal-only fix uses them, so they are told apart by name and counted on
# their own.
SPARE_PREFIX     = "spare_"


class CheckError(Exception):
    pass


# ============================================================================
# Netlists and models
# ============================================================================

PORT = re.compile(r"\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*(?:[,;)]|$)")


# Ports of a module in a netlist or in ANSI-style RTL, in their order
def read_ports(path, module):
    lines = Path(path).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(rf"\s*module\s+{module}\b", line)), None)
    if start is None:
        raise CheckError(f"{path} defines no module {module}")
    ports = []
    header_closed = False
    for line in lines[start + 1:]:
        match = PORT.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is not None and int(low) != 0:
                raise CheckError(f"port {name} of {module} does not start at bit 0")
            ports.append((direction, name, int(high) + 1 if high is not None else 1))
            continue
        if header_closed and re.match(r"\s*(wire|logic|reg|assign|always\w*|localparam|endmodule)\b", line):
            break
        if ");" in line:
            header_closed = True
    if not ports:
        raise CheckError(f"no ports found for {module} in {path}")
    return ports


def instance_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text()):
        master = match.group(1)
        if master not in NOT_CELLS:
            masters[master] = masters.get(master, 0) + 1
    return masters


INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s,]*)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Instances of a netlist by plain name, each with its master and the net on
# each single-bit pin
def read_cells(path):
    cells = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in NOT_CELLS:
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    return cells


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    if os.environ.get("FLOW_HOME"):
        return Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")


# Run-time copies of the kit's cell models. The project's models stand in
# for the kit's cells of the same name, and the flavours other than RVT,
# which the kit does not model, take renamed copies of the RVT models, the
# project's own among them (repair may give a tie cell another flavour).
def cell_library(masters, work):
    models = sorted((ROOT / "rtl/models").glob("*.sv"))
    own = set().union(*(defined_modules(path.read_text()) for path in models))
    stdcell = platform_dir() / "verilog/stdcell"
    kit = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    for path in kit:
        if not path.is_file():
            raise CheckError(f"missing cell models {path}")

    library = work / "cells"
    library.mkdir(parents=True, exist_ok=True)
    files = []
    defined = set(own)
    flavours = sorted({suffix for master in masters for suffix in OTHER_SUFFIXES if master.endswith(suffix)})
    for path in kit:
        text = path.read_text()
        for name in own:
            text = re.sub(rf"^module\s+{name}\b.*?^endmodule\b", "", text, flags=re.M | re.S)
        target = library / path.name
        target.write_text(text)
        files.append(target)
        defined |= defined_modules(text)
        without_primitives = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        for suffix in flavours:
            copy = re.sub(rf"{KIT_SUFFIX}\b", suffix, without_primitives)
            target = library / f"{path.stem}{suffix}.v"
            target.write_text(copy)
            files.append(target)
            defined |= defined_modules(copy)
    for path in models:
        text = path.read_text()
        if not re.search(rf"^module\s+\w+{KIT_SUFFIX}\b", text, flags=re.M):
            continue
        for suffix in flavours:
            copy = re.sub(rf"{KIT_SUFFIX}\b", suffix, text)
            target = library / f"{path.stem.removesuffix(KIT_SUFFIX)}{suffix}.sv"
            target.write_text(copy)
            files.append(target)
            defined |= defined_modules(copy)
    return files + models, defined


def run_simulator(command, files, top, work, timeout):
    sources = work / "sources.f"
    sources.write_text("".join(f"{line}\n" for line in files))
    words = [word.format(files=sources, top=top) for word in shlex.split(command)]
    log = work / "simulator.log"
    started = time.monotonic()
    try:
        result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout or "")
        raise CheckError(f"the simulator did not finish in {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    seconds = time.monotonic() - started
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"the simulator exited with {result.returncode}, see {log}\n{tail}")
    return result.stdout, seconds


# Declarations of the ports that the bench does not drive and the
# instance. Those inputs are held at 0, or at 1 where tied_high names them.
def dut_instance(module, ports, connected, tied_high, indent="  "):
    lines = []
    for direction, name, width in ports:
        if name in connected:
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "'1" if name in tied_high else "'0"
            lines.append(f"{indent}logic {vector}{name} = {value};")
        else:
            lines.append(f"{indent}logic {vector}{name};")
    lines.append("")
    lines.append(f"{indent}{module} dut (")
    width = max(len(name) for _, name, _ in ports)
    connections = [f"{indent}  .{name:<{width}} ({name})" for _, name, _ in ports]
    lines.append(",\n".join(connections))
    lines.append(f"{indent});")
    return "\n".join(lines) + "\n"


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self, port, clock, flops, source):
        self.port   = port
        self.clock  = clock
        self.flops  = flops
        self.source = source

    @property
    def length(self):
        return len(self.flops)


# Chains of one level's list, keyed by the level's own scan bit
def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing chain list {path}")
    offset = None
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            match = re.search(r"scan_in\[(\d+)\+k\]", line)
            if match:
                offset = int(match.group(1))
            continue
        fields = line.split()
        if len(fields) != 4 or not (fields[0].isdigit() and fields[1].isdigit()) or fields[3] not in CLOCKS:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain, position, name, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if position != len(entry["flops"]) or clock != entry["clock"]:
            raise CheckError(f"{path}:{number}: position {position} or clock {clock} out of order in chain {chain}")
        entry["flops"].append(name)
    if offset is None:
        raise CheckError(f"{path} does not say which scan bit chain 0 takes")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path} skips a chain number")
    return {chain: Chain(offset + chain, entry["clock"], entry["flops"], path) for chain, entry in chains.items()}


# Every chain that the level's scan ports reach, keyed by scan bit
def level_chains(level, chain_paths):
    chains = {}
    own = read_chains(chain_paths[level])
    for chain in own.values():
        chains[chain.port] = chain
    for block, firsts in PARTITION_SCAN.get(level, []):
        block_chains = read_chains(chain_paths[block])
        for first in firsts:
            for chain in block_chains.values():
                port = first + chain.port
                if port in chains:
                    raise CheckError(f"scan bit {port} holds two chains")
                chains[port] = Chain(port, chain.clock, chain.flops, chain.source)
    return chains


# ============================================================================
# Chain lists against the netlists
# ============================================================================

# A spare flip-flop is named as one and keeps its clock tied. A spare that a
# metal-only change puts to use is clocked and counts as an ordinary scan
# flip-flop.
def spare_flops(cells):
    drivers = net_drivers(cells)
    return {name for name, (master, pins) in cells.items()
            if SCAN_FLOP.match(master) and name.startswith(SPARE_PREFIX)
            and tie_source(cells, drivers, pins.get("CLK")) is not None}


# Tie cells and buffers by the net they drive
def net_drivers(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        outputs = ("H", "L") if TIE_CELL.match(master) else ("Y",) if TIE_BUFFER.match(master) else ()
        for pin in outputs:
            if pins.get(pin):
                drivers[pins[pin]] = name
    return drivers


# The tie cell that holds a net, through buffers, or None
def tie_source(cells, drivers, net):
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None
        master, pins = cells[driver]
        if TIE_CELL.match(master):
            return driver
        net = pins.get("A")
    return None


# Faults of one netlist against its chain list: every scan flip-flop but
# the spares on exactly one chain, and every spare on none, with its clock,
# data, scan input and scan enable tied.
def list_faults(module, cells, chains, spares):
    faults = []
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    places = {}
    for chain in chains.values():
        for position, name in enumerate(chain.flops):
            places.setdefault(name, []).append(f"{chain.port}:{position}")

    def fault(what, names):
        if names:
            shown = ", ".join(sorted(names)[:3])
            faults.append(f"{module}: {what} ({len(names)}), such as {shown}")

    fault("scan flip-flops on no chain", flops - spares - set(places))
    fault("flip-flops listed more than once", {name for name, listed in places.items() if len(listed) > 1})
    fault("chain entries missing from the netlist", set(places) - flops)
    fault("spare flip-flops on a chain", spares & set(places))

    drivers = net_drivers(cells)
    untied = []
    for name in sorted(spares):
        pins = cells[name][1]
        untied += [f"{name}/{pin}" for pin in SPARE_PINS if tie_source(cells, drivers, pins.get(pin)) is None]
    fault("spare flip-flop pins not held by a tie cell", set(untied))
    return faults


# ============================================================================
# Expected outputs
# ============================================================================

# Each link runs from QN to SI and inverts, so a chain of n flip-flops
# gives its input back n edges of its own clock later, inverted when n is
# odd.
def compare(chain, steps, port):
    edge_inputs = []
    faults = []
    for index, (core, ring, inputs, outputs) in enumerate(steps):
        if (core if chain.clock == "clk" else ring):
            edge_inputs.append(inputs[port])
        edges = len(edge_inputs)
        if edges < chain.length:
            continue
        expected = edge_inputs[edges - chain.length] ^ (chain.length & 1)
        seen = outputs[port]
        if seen != str(expected):
            faults.append((index, expected, seen))
    return faults


# Finds the length and polarity that the outputs do follow, for the report.
def fitted_length(chain, steps, port, longest):
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            edge_inputs = []
            fits = True
            checked = 0
            for core, ring, inputs, outputs in steps:
                if (core if chain.clock == "clk" else ring):
                    edge_inputs.append(inputs[port])
                if len(edge_inputs) >= length:
                    checked += 1
                    if outputs[port] != str(edge_inputs[len(edge_inputs) - length] ^ inverted):
                        fits = False
                        break
            if fits and checked > 16:
                return length, inverted
    return None


def read_steps(output, width):
    steps = []
    ended = False
    for line in output.splitlines():
        if line.startswith("SHIFT END"):
            ended = True
            continue
        if not line.startswith("SHIFT "):
            continue
        fields = line.split()
        if len(fields) != 5 or len(fields[3]) != width or len(fields[4]) != width:
            raise CheckError(f"unparsed bench line '{line}'")
        inputs = [int(bit) for bit in reversed(fields[3])]
        outputs = list(reversed(fields[4]))
        steps.append((fields[1] == "1", fields[2] == "1", inputs, outputs))
    if not ended:
        raise CheckError("the bench did not reach its end")
    return steps


# ============================================================================
# Check
# ============================================================================

# Shifts every chain of the level and returns the faults, a line each
def shift_check(level, netlists, chain_paths, simulator, work, seed, timeout):
    work.mkdir(parents=True, exist_ok=True)
    for path in netlists.values():
        if not Path(path).is_file():
            raise CheckError(f"missing netlist {path}")

    ports = read_ports(netlists[level], level)
    widths = {name: width for _, name, width in ports}
    for name in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
        if name not in widths:
            raise CheckError(f"{level} has no port {name}")
    width = widths["scan_out"]
    if widths["scan_in"] != width:
        raise CheckError(f"scan_in and scan_out of {level} differ in width")

    chains = level_chains(level, chain_paths)
    faults = []
    for port in sorted(set(range(width)) - set(chains)):
        faults.append(f"scan_out[{port}]: no chain in the chain lists")
    for port in sorted(set(chains) - set(range(width))):
        faults.append(f"chain of scan bit {port}: {level} has no such scan port")

    masters = {}
    spare_counts = {}
    for module, path in netlists.items():
        cells = read_cells(path)
        spares = spare_flops(cells)
        spare_counts[module] = len(spares)
        faults += list_faults(module, cells, read_chains(chain_paths[module]), spares)
        for master, count in instance_masters(path).items():
            masters[master] = masters.get(master, 0) + count

    models, defined = cell_library(masters, work)
    defined |= set(netlists)
    unknown = sorted(set(masters) - defined)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")

    longest = max(chain.length for chain in chains.values())
    both_steps = longest + EXTRA_STEPS
    (work / "scan_shift_setup.svh").write_text(
        f"localparam int SCAN_WIDTH   = {width};\n"
        f"localparam int BOTH_STEPS   = {both_steps};\n"
        f"localparam int SINGLE_STEPS = {SINGLE_STEPS};\n"
        f"localparam int SEED         = {seed};\n")
    (work / "scan_shift_dut.svh").write_text(
        dut_instance(level, ports, {"clk", "ring_clk", "scan_en", "scan_in", "scan_out"}, {"rst_n", "ring_rst_n"}))

    files = [f"+incdir+{work}"] + [str(path) for path in models] + \
            [str(Path(path).resolve()) for path in netlists.values()] + [str(ROOT / "tb/checks/scan_shift_tb.sv")]
    output, seconds = run_simulator(simulator, files, "scan_shift_tb", work, timeout)
    steps = read_steps(output, width)
    if len(steps) != both_steps + 2 * SINGLE_STEPS:
        raise CheckError(f"the bench gave {len(steps)} steps, {both_steps + 2 * SINGLE_STEPS} expected")

    # Faults, with the length that a wrong chain's output does follow
    diagnosed = 0
    for port in sorted(set(chains) & set(range(width))):
        chain = chains[port]
        mismatches = compare(chain, steps, port)
        if not mismatches:
            continue
        index, expected, seen = mismatches[0]
        if index < both_steps:
            phase = "both clocks"
        else:
            phase = "clk alone" if index < both_steps + SINGLE_STEPS else "ring_clk alone"
        diagnosed += 1
        fit = fitted_length(chain, steps[:both_steps], port, 2 * longest) if diagnosed <= DIAGNOSED_CHAINS else None
        if diagnosed > DIAGNOSED_CHAINS:
            shape = "not diagnosed"
        elif fit is None:
            shape = "no length fits its output"
        else:
            extra = " with one more inversion" if fit[1] != chain.length & 1 else ""
            shape = f"its output fits a chain of {fit[0]}{extra}"
        faults.append(f"scan_out[{port}] ({chain.clock}, {chain.length} flip-flops in {chain.source}): "
                      f"{len(mismatches)} wrong bits, the first at step {index} ({phase}), "
                      f"{seen} for {expected}; {shape}")

    return faults, chains, spare_counts, seconds


# ============================================================================
# Self-test
# ============================================================================

def instance_span(text, name):
    match = re.search(rf"\s(?:\\{re.escape(name)}\s|{re.escape(name)}\s*\()", text)
    if not match:
        raise CheckError(f"flip-flop {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def scan_input_net(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\((.*?)\)\s*[,)]", text[start:end + 2], re.S)
    if not match:
        raise CheckError(f"flip-flop {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


# The flip-flop after the middle of the level's first clk chain takes the
# scan input of the one before it, which drops one flip-flop from the chain.
def broken_copy(netlist, chains, target):
    text = Path(netlist).read_text()
    chain = min((chain for chain in chains.values() if chain.clock == "clk"), key=lambda chain: chain.port)
    middle = chain.length // 2
    _, _, bypass = scan_input_net(text, chain.flops[middle])
    start, end, _ = scan_input_net(text, chain.flops[middle + 1])
    target.write_text(text[:start] + bypass + text[end:])
    return chain, chain.flops[middle]


# Bad spare lists made from the level's own, each of which the list check
# must catch with one fault that names the spare
def spare_cases(level, netlist, chain_path):
    cells = read_cells(netlist)
    spares = spare_flops(cells)
    if not spares:
        return []
    chains = read_chains(chain_path)
    spare = min(spares)
    first = chains[min(chains)]
    longer = dict(chains)
    longer[min(chains)] = Chain(first.port, first.clock, first.flops + [spare], first.source)

    # The spare's scan input moves to the data input net of the first
    # chained flip-flop whose data input is not tied.
    drivers = net_drivers(cells)
    data = next((cells[name][1]["D"] for chain in chains.values() for name in chain.flops
                 if name in cells and cells[name][1].get("D") and
                 tie_source(cells, drivers, cells[name][1]["D"]) is None), None)
    if data is None:
        raise CheckError(f"no chained flip-flop of {netlist} has an untied data input")
    master, pins = cells[spare]
    rewired = dict(cells)
    rewired[spare] = (master, dict(pins, SI=data))

    cases = [
        ("spare left out of the spare list", "on no chain", cells, chains, spares - {spare}),
        ("spare added to the end of a chain", "spare flip-flops on a chain", cells, longer, spares),
        ("spare scan input on a data net", "not held by a tie cell", rewired, chains, spares),
    ]
    results = []
    for title, expected, case_cells, case_chains, case_spares in cases:
        faults = list_faults(level, case_cells, case_chains, case_spares)
        caught = len(faults) == 1 and expected in faults[0] and spare in faults[0]
        results.append((f"{title} ({spare})", caught, faults))
    return results


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", help="LEVEL, or eco/LEVEL for the second stepping's, built in BUILD/eco")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the source list and {top} for the top module")
    parser.add_argument("--build", type=Path, default=Path("build"),
                        help="build root of the outline, build or build/compact (default build)")
    parser.add_argument("--netlist", help="netlist of the level (default BUILD/LEVEL/final.v)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a partition in place of BUILD/NAME/final.v (NAME may be eco/NAME)")
    parser.add_argument("--work", help="folder for the bench and its log (default BUILD/LEVEL/checks/scan_shift)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds the simulator may take")
    parser.add_argument("--self-test", action="store_true",
                        help="break one link in a copy of the netlist, make bad spare lists, and require "
                             "the check to fail on each")
    arguments = parser.parse_args()

    # A second-stepping level, eco/LEVEL, has its netlists and chain lists
    # in BUILD/eco, with links to the first stepping's where it keeps them.
    folder = arguments.build / Path(arguments.level).parent
    level = Path(arguments.level).name
    netlists = {level: Path(arguments.netlist or folder / level / "final.v")}
    for block, _ in PARTITION_SCAN.get(level, []):
        netlists[block] = folder / block / "final.v"
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        name = Path(name).name
        if name not in netlists or name == level:
            print(f"scan_shift: {name} is no partition of {level}", file=sys.stderr)
            return 1
        netlists[name] = Path(path)
    chain_paths = {module: folder / module / "place/scan_chains.txt" for module in netlists}
    run_name = "scan_shift_self_test" if arguments.self_test else "scan_shift"
    work = Path(arguments.work or folder / level / "checks" / run_name).resolve()
    netlists = {module: Path(path).resolve() for module, path in netlists.items()}
    chain_paths = {module: path.resolve() for module, path in chain_paths.items()}

    print(f"scan shift of {level}: " + ", ".join(f"{module} from {path}" for module, path in netlists.items()))
    spare_results = []
    try:
        if arguments.self_test:
            spare_results = spare_cases(level, netlists[level], chain_paths[level])
            if not spare_results:
                print(f"self-test: spare cases not tried, since {level} holds no spare flip-flop")
            for title, caught, faults in spare_results:
                print(f"self-test: {title}: " + (f"caught, {faults[0]}" if caught else f"not caught, faults {faults}"))
            work.mkdir(parents=True, exist_ok=True)
            broken = work / f"{level}_broken.v"
            chain, skipped = broken_copy(netlists[level], read_chains(chain_paths[level]), broken)
            print(f"self-test: {skipped} bypassed in chain scan_out[{chain.port}] of {broken}")
            netlists[level] = broken
        faults, chains, spare_counts, seconds = shift_check(level, netlists, chain_paths, arguments.simulator,
                                                            work, arguments.seed, arguments.timeout)
    except CheckError as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        print("SCAN SHIFT FAIL")
        return 1

    lengths = [chains[port].length for port in sorted(chains)]
    print(f"{len(chains)} chains, {sum(lengths)} flip-flops, lengths {min(lengths)} to {max(lengths)}, "
          f"simulated in {seconds:.1f} s")
    print(f"{sum(spare_counts.values())} spare flip-flops counted apart, unclocked for a later metal-only fix ("
          + ", ".join(f"{module} {count}" for module, count in spare_counts.items()) + ")")
    for line in faults:
        print(f"fault: {line}")

    if arguments.self_test:
        named = [line for line in faults if line.startswith(f"scan_out[{chain.port}] ")]
        missed = [title for title, caught, _ in spare_results if not caught]
        if not (named and len(named) == len(faults)):
            print("SCAN SHIFT SELF-TEST FAIL: the broken link was not found alone")
            return 1
        if missed:
            print(f"SCAN SHIFT SELF-TEST FAIL: not caught: {', '.join(missed)}")
            return 1
        spare_note = f" and on each of {len(spare_results)} spare cases" if spare_results else ""
        print(f"SCAN SHIFT SELF-TEST PASS: the check failed on scan_out[{chain.port}] alone{spare_note}")
        return 0

    if faults:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
