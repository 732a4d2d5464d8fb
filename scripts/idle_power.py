#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Testbench activity mapped onto the layout netlists
# ============================================================================

import argparse
import glob
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CLOCK_PORTS = {"clk", "ring_clk"}

# A bench run's window is printed as FIGURE RUN_start_ns and RUN_end_ns.
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")

DUMP_MODULE = """\
`timescale 1ns/1ps
module power_dump;
  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "power_dump: +dump_file is not given");
    end
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $fatal(1, "power_dump: +dump_from_ns and +dump_to_ns are not given");
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, dunite_fec_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power_dump: window %0.0f to %0.0f ns written", from_ns, to_ns);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


# ============================================================================
# Simulation
# ============================================================================

def expand(patterns, design_path):
    found = []
    for pattern in patterns:
        matches = sorted(glob.glob(str(ROOT / pattern), recursive=True))
        if not matches:
            fail(f"{design_path} names {pattern}, which matches no file")
        found += [match for match in matches if match not in found]
    return found


def prepare(work, design_path):
    """File lists of the bench alone and of the bench with the dump module"""
    design = json.loads((ROOT / design_path).read_text())
    models = sorted(str(path) for path in (ROOT / "rtl" / "models").glob("*.sv"))
    files = expand(design["files"], design_path) + models + expand(design["bench"]["files"], design_path)
    work.mkdir(parents=True, exist_ok=True)
    (work / "power_dump.sv").write_text(DUMP_MODULE)
    (work / "bench.f").write_text("\n".join(files) + "\n")
    (work / "dump.f").write_text("\n".join(files + [str(work / "power_dump.sv")]) + "\n")
    return f"+period_ns={design['clocks'][0]['period_ns']}"


def simulate(command, files, plusargs, log):
    words = shlex.split(command.replace("{files}", str(files))) + plusargs
    with open(log, "w") as handle:
        status = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the simulator ended with {status}, see {log}")
    return Path(log).read_text(errors="replace").splitlines()


def figures(lines):
    return dict(match.groups() for match in map(FIGURE.match, lines) if match)


def window(lines, run, log):
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"{log} does not end with BENCH PASS")
    printed = figures(lines)
    try:
        start, end = float(printed[f"{run}_start_ns"]), float(printed[f"{run}_end_ns"])
    except KeyError:
        fail(f"{log} prints no {run}_start_ns and {run}_end_ns")
    if end <= start:
        fail(f"{log} gives an empty window, {start} to {end} ns")
    return start, end


# ============================================================================
# Netlists
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def read_netlist(path):
    if not Path(path).exists():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    if not re.search(r"^module\s+\w+", text, re.M):
        fail(f"{path} holds no module")
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\"), PIN.findall(body)))
    inputs = []
    for direction, high, low, names in PORT.findall(text):
        if direction != "input":
            continue
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            else:
                inputs.append(name)
    return instances, inputs


def read_levels(build, stage):
    """partition instance ('' for the top) -> its cells, and the top's inputs"""
    top_instances, top_inputs = read_netlist(build / "dunite_fec" / f"{stage}.v")
    levels = {"": top_instances}
    for master, name, _ in top_instances:
        if master in ("fec_slice", "fec_stats"):
            instances, _ = read_netlist(build / master / f"{stage}.v")
            levels[name] = instances
    return levels, top_inputs


def clock_gate_outputs(build, stage):
    """(partition, cell, GCLK) of every clock gate, the RTL's root gates and
    those that synthesis inserted, with the count of each kind"""
    levels, _ = read_levels(build, stage)
    outputs = []
    roots = inserted = 0
    for prefix, instances in levels.items():
        for master, name, pins in instances:
            if name.startswith("spare_") or not master.startswith("ICG") or "GCLK" not in pins:
                continue
            outputs.append((prefix, name, "GCLK"))
            if name.endswith("u_root_gate.u_cell"):
                roots += 1
            else:
                inserted += 1
    return outputs, roots, inserted


def pins_to_annotate(build, stage):
    """(partition, cell, pin) -> (RTL path, inverted, whole bus)"""
    levels, top_inputs = read_levels(build, stage)

    wanted = {}
    registers = 0
    for prefix, instances in levels.items():
        above = [prefix] if prefix else []
        for master, name, pins in instances:
            if name.startswith("spare_"):
                # Spare cells have every input tied and no RTL counterpart.
                continue
            if master.startswith(("SDF", "DFF")):
                registers += 1
                rtl = name.rsplit("$_", 1)[0]
                path = above + rtl.split(".")
                output = "QN" if "QN" in pins else "Q"
                wanted[(prefix, name, output)] = (path, output == "QN", False)
            elif "." in name and master.startswith(("ICG", "fakeram")):
                # A cell that the RTL instantiates keeps its pin names as
                # the ports of its simulation model.
                for pin in pins:
                    wanted[(prefix, name, pin)] = (above + name.split(".") + [pin], False, True)
    for port in top_inputs:
        if port.split("[")[0] not in CLOCK_PORTS:
            wanted[("", None, port)] = ([port], False, False)
    return wanted, registers


# ============================================================================
# Dump
# ============================================================================

class Bit:
    __slots__ = ("value", "since", "high", "unknown", "toggles")

    def __init__(self, start):
        self.value = "x"
        self.since = start
        self.high = 0
        self.unknown = 0
        self.toggles = 0

    def close(self, time):
        if self.value == "1":
            self.high += time - self.since
        elif self.value != "0":
            self.unknown += time - self.since
        self.since = time

    def change(self, value, time):
        if value == self.value:
            return
        self.close(time)
        if value in "01" and self.value in "01":
            self.toggles += 1
        self.value = value


def read_header(handle):
    """Variables of the dump: full name -> (code, msb, lsb)"""
    scopes, variables, scale = [], {}, None
    words = []
    for line in handle:
        words += line.split()
        if "$end" not in words:
            continue
        command, words = words, []
        if command[0] == "$scope":
            scopes.append(command[2])
        elif command[0] == "$upscope":
            scopes.pop()
        elif command[0] == "$var":
            width, code, name = int(command[2]), command[3], command[4]
            if len(command) > 6 and command[5].startswith("["):
                bounds = command[5].strip("[]").split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            else:
                msb, lsb = width - 1, 0
            variables["/".join(scopes + [name])] = (code, msb, lsb)
        elif command[0] == "$timescale":
            scale = "".join(command[1:-1])
        elif command[0] == "$enddefinitions":
            break
    if scale != "1ps":
        fail(f"the dump's time scale is {scale}, not 1ps")
    return variables


INDEXED = re.compile(r"^(.*?)((?:\[-?\d+\])*)$")


def index_arrays(variables):
    """Elements of each unpacked array: name -> [(indices, code, msb, lsb)]"""
    arrays = {}
    for name, (code, msb, lsb) in variables.items():
        base, indices = INDEXED.match(name).groups()
        if indices:
            numbers = tuple(int(number) for number in re.findall(r"-?\d+", indices))
            arrays.setdefault(base, []).append((numbers, code, msb, lsb))
    for elements in arrays.values():
        elements.sort()
    return arrays


def locate(path, variables, arrays, scope):
    """The dump variable and bit position of an RTL signal bit

    Synthesis names a register bit after its signal with one index for each
    unpacked dimension that it keeps and a last index that counts over the
    rest of the array. Where it keeps none, the array was a port, which it
    packs with element 0 at the most significant end. Where it keeps some,
    it stores the rest as a memory, word 0 at the least significant end.
    """
    name = "/".join([scope] + path)
    if name in variables and variables[name][1] == variables[name][2]:
        return variables[name][0], 0
    base, indices = INDEXED.match(name).groups()
    numbers = [int(number) for number in re.findall(r"-?\d+", indices)]
    if not numbers:
        return None
    kept, flat = tuple(numbers[:-1]), numbers[-1]
    if not kept and base in variables:
        code, msb, lsb = variables[base]
        if min(msb, lsb) <= flat <= max(msb, lsb):
            return code, abs(msb - flat)
        return None
    elements = [element for element in arrays.get(base, []) if element[0][:len(kept)] == kept]
    if not elements:
        return None
    width = abs(elements[0][2] - elements[0][3]) + 1
    if any(abs(msb - lsb) + 1 != width for _, _, msb, lsb in elements) or not 0 <= flat < width * len(elements):
        return None
    word = flat // width if kept else len(elements) - 1 - flat // width
    _, code, msb, lsb = elements[word]
    bit = min(msb, lsb) + flat % width
    return code, abs(msb - bit)


def count(dump, wanted, scope, start, end):
    with open(dump) as handle:
        variables = read_header(handle)
        arrays = index_arrays(variables)
        places = {}
        missing = []
        for key, (path, inverted, bus) in wanted.items():
            prefix, cell, pin = key
            base = "/".join([scope] + path)
            if bus and base in variables and variables[base][1] != variables[base][2]:
                # A bus pin of a cell is annotated bit by bit.
                code, msb, lsb = variables[base]
                step = 1 if lsb >= msb else -1
                for bit in range(msb, lsb + step, step):
                    places.setdefault(code, {}).setdefault(abs(msb - bit), []).append(
                        ((prefix, cell, f"{pin}[{bit}]"), inverted))
                continue
            place = locate(path, variables, arrays, scope)
            if place is None:
                missing.append("/".join(path))
                continue
            code, position = place
            places.setdefault(code, {}).setdefault(position, []).append((key, inverted))
        widths = {code: abs(msb - lsb) + 1 for code, msb, lsb in variables.values()}
        bits = {code: {position: Bit(start) for position in positions} for code, positions in places.items()}

        time = start
        for line in handle:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if time > end:
                    break
                continue
            if first in "bB":
                value, code = line[1:].split()
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            else:
                continue
            if code not in bits:
                continue
            width = widths[code]
            value = value.lower()
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            for position, bit in bits[code].items():
                bit.change(value[position], max(time, start))

    activity = {}
    for code, positions in places.items():
        for position, keys in positions.items():
            bit = bits[code][position]
            bit.close(end)
            low = end - start - bit.high - bit.unknown
            for key, inverted in keys:
                activity[key] = (bit.high if inverted else low, low if inverted else bit.high, bit.unknown, bit.toggles)
    return activity, missing


# ============================================================================
# Activity file
# ============================================================================

def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_saif(path, activity, duration):
    tree = {}
    for (prefix, cell, pin), values in activity.items():
        tree.setdefault(prefix, {}).setdefault(cell, []).append((pin, values))

    def nets(entries, indent):
        lines = [indent + "(NET"]
        for pin, (low, high, unknown, toggles) in sorted(entries):
            lines.append(f"{indent}  ({escaped(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))")
        lines.append(indent + ")")
        return lines

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "dunite_fec")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE activity"]
    for prefix in sorted(tree):
        indent = "  "
        if prefix:
            lines.append(f"  (INSTANCE {escaped(prefix)}")
            indent = "    "
        for cell in sorted(tree[prefix], key=lambda name: name or ""):
            if cell is None:
                lines += nets(tree[prefix][cell], indent)
                continue
            lines.append(f"{indent}(INSTANCE {escaped(cell)}")
            lines += nets(tree[prefix][cell], indent + "  ")
            lines.append(indent + ")")
        if prefix:
            lines.append("  )")
    lines += [")", ")"]
    Path(path).write_text("\n".join(lines) + "\n")


def activity(arguments):
    run, work = arguments.run, arguments.work
    period = prepare(work, arguments.design)

    # The bench run gives the window, and a second run dumps it. The second
    # must reach the window at the same time, since both start alike.
    log = work / f"{run}.log"
    start_ns, end_ns = window(simulate(arguments.simulator, work / "bench.f", [f"+test={run}", period], log), run, log)
    dump = work / f"{run}.vcd"
    log = work / f"{run}_dump.log"
    dumped = simulate(arguments.simulator, work / "dump.f",
                      [f"+test={run}", period, f"+dump_file={dump}", f"+dump_from_ns={start_ns:.0f}",
                       f"+dump_to_ns={end_ns:.0f}"], log)
    if figures(dumped).get(f"{run}_start_ns") != f"{start_ns:.0f}":
        fail(f"{log} does not reach the window at {start_ns:.0f} ns as the bench run did")

    wanted, registers = pins_to_annotate(arguments.build, arguments.stage)
    start, end = round(start_ns * 1000), round(end_ns * 1000)
    values, missing = count(dump, wanted, arguments.scope, start, end)
    if missing:
        fail(f"{len(missing)} netlist pins have no signal in {dump}, such as {missing[:5]}")
    dump.unlink()
    write_saif(work / f"{run}.saif", values, end - start)
    toggles = sum(value[3] for value in values.values())
    print(f"{run}: {start_ns:.0f} to {end_ns:.0f} ns, {len(values)} pins of {registers} registers, clock gates,"
          f" SRAMs and inputs, {toggles} toggles, written to {work / f'{run}.saif'}")

    # Clock gates held open, the fault that the idle limit exists to catch,
    # are written for the self-test: every gate, the RTL's root gates and
    # those that synthesis inserted, passes every clock edge. With the root
    # gates alone the inserted gates still stop their banks, and the idle
    # run of the recovered base stays under the limit (signoff-09).
    if arguments.open_gates:
        cycles = (end - start) // 1000
        gates, roots, inserted = clock_gate_outputs(arguments.build, arguments.stage)
        if not roots:
            fail("no root clock gate found to hold open")
        for key in gates:
            values[key] = ((end - start) // 2, (end - start) // 2, 0, 2 * cycles)
        write_saif(work / f"{run}_open_gates.saif", values, end - start)
        print(f"{run}: {roots} root and {inserted} inserted clock gates held open,"
              f" written to {work / f'{run}_open_gates.saif'}")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Map a bench run's activity onto the layout netlists.")
    parser.add_argument("run", help="the bench run, workload or idle")
    parser.add_argument("--simulator", required=True, help="simulator command, {files} for the file list")
    parser.add_argument("--work", type=Path, required=True, help="folder of the runs, dump and activity file")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--design", default="design.json", help="design JSON of the bench and RTL")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--scope", default="dunite_fec_tb/dut")
    parser.add_argument("--open-gates", action="store_true",
                        help="also write the activity with every clock gate held open")
    activity(parser.parse_args())


if __name__ == "__main__":
    main()
