#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Reset of a level from an unknown state in simulation
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import (ROOT, CheckError, cell_library, defined_modules, dut_instance, instance_masters,
                        read_ports, run_simulator)

# Control outputs of each level from the interface specification. A data
# output is checked only while its qualifier is 1. The scan outputs show the
# last flip-flop of a chain and are not checked in the function mode.
CONTROLS = {
    "dunite_fec": [("sum_valid", None), ("trig_fire", None), ("ring_out_frame", None), ("ring_out_data", None),
                   ("sum_data", "sum_valid"), ("trig_cause", "sum_valid")],
    "fec_slice":  [("res_valid", None), ("ring_out_frame", None), ("ring_out_data", None),
                   ("res_last", "res_valid"), ("res_data", "res_valid")],
    "fec_stats":  [("res_ready", None), ("frz_valid", None), ("sum_valid", None), ("trig_fire", None),
                   ("ring_out_frame", None), ("ring_out_data", None),
                   ("frz_seq", "frz_valid"), ("sum_data", "sum_valid"), ("trig_cause", "sum_valid")],
}
RING_OUTPUTS = {"ring_out_frame", "ring_out_data"}

# Register 0x0000 of each stop after reset: the top's ID, whose bits 7:0
# give the stepping, a slice's STATUS and the LANE_CONFIG of fec_stats.
READ_WORDS = {
    "dunite_fec":     [0xDF0C0001, 0, 0, 0, 0, 0],
    "eco/dunite_fec": [0xDF0C0002, 0, 0, 0, 0, 0],
    "fec_slice":      [0],
    "fec_stats":      [0],
    "eco/fec_stats":  [0],
}

# Pins of the top at the specification's minimum lengths (section 3.4). A
# partition's ports carry the pulse that the top makes of them, shortened by
# at most one period of sampling at the pin.
PIN_RESET_NS = {"rst_n": 40.0, "ring_rst_n": 60.0}
PORT_RESET   = {"rst_n": 39, "ring_rst_n": 5}
FIRST_FRAME  = 8
PARTITIONS   = {"dunite_fec": ["fec_slice", "fec_stats"]}
DESIGN_JSON  = {"dunite_fec":     "design.json",
                "fec_slice":      "designs/fec_slice.json",
                "fec_stats":      "designs/fec_stats.json",
                "eco/dunite_fec": "design_eco.json",
                "eco/fec_stats":  "designs/fec_stats_eco.json"}


# ============================================================================
# Bench
# ============================================================================

def write_bench(level, ports, work, read_words):
    widths = {name: width for _, name, width in ports}
    outputs = {name for direction, name, _ in ports if direction == "output"}
    bits = []
    for name, qualifier in CONTROLS[level]:
        if name not in outputs or (qualifier and qualifier not in outputs):
            raise CheckError(f"{level} has no output {name if name not in outputs else qualifier}")
        for index in range(widths[name]):
            signal = f"{name}[{index}]" if widths[name] > 1 else name
            bits.append((signal, qualifier or "1'b1", name in RING_OUTPUTS))

    words = ", ".join(f"32'h{word:08X}" for word in read_words)
    synchronous = level not in PARTITIONS
    (work / "four_state_setup.svh").write_text(
        f"localparam bit          RESETS_SYNCHRONOUS = 1'b{int(synchronous)};\n"
        f"localparam real         CORE_RESET_NS      = {PIN_RESET_NS['rst_n']};\n"
        f"localparam real         RING_RESET_NS      = {PIN_RESET_NS['ring_rst_n']};\n"
        f"localparam int          CORE_RESET_CYCLES  = {PORT_RESET['rst_n']};\n"
        f"localparam int          RING_RESET_CYCLES  = {PORT_RESET['ring_rst_n']};\n"
        f"localparam int          FIRST_FRAME_EDGES  = {FIRST_FRAME};\n"
        f"localparam int          STOPS              = {len(read_words)};\n"
        f"localparam logic [15:0] READ_ADDRESS       = 16'h0000;\n"
        f"localparam logic [31:0] READ_WORDS [STOPS] = '{{{words}}};\n"
        f"localparam int          CONTROLS           = {len(bits)};\n")

    connected = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "ring_in_data", "ring_in_frame",
                 "ring_out_data", "ring_out_frame"}
    lines = [dut_instance(level, ports, connected, set())]
    ring = "".join("1" if in_ring else "0" for _, _, in_ring in reversed(bits))
    lines.append(f"  localparam bit [CONTROLS-1:0] CONTROL_RING = {len(bits)}'b{ring};\n")
    lines.append("  logic [CONTROLS-1:0] control;")
    lines.append("  logic [CONTROLS-1:0] control_qualifier;\n")
    for index, (signal, qualifier, _) in enumerate(bits):
        lines.append(f"  assign control[{index}] = {signal};")
        lines.append(f"  assign control_qualifier[{index}] = {qualifier};")
    names = ",\n".join(f'    "{signal}"' for signal, _, _ in bits)
    lines.append(f"\n  string control_names [CONTROLS] = '{{\n{names}\n  }};")
    (work / "four_state_dut.svh").write_text("\n".join(lines) + "\n")
    return bits


def design_files(design_json):
    listing = subprocess.run([str(ROOT / "scripts/design_files"), design_json], cwd=ROOT,
                             stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if listing.returncode != 0:
        raise CheckError(f"design_files: {listing.stderr.strip()}")
    return [ROOT / name for name in listing.stdout.split()]


# ============================================================================
# Check
# ============================================================================

def four_state_check(level, design_json, netlists, simulator, work, timeout, read_words):
    work.mkdir(parents=True, exist_ok=True)
    models = sorted((ROOT / "rtl/models").glob("*.sv"))
    if netlists:
        for path in netlists.values():
            if not Path(path).is_file():
                raise CheckError(f"missing netlist {path}")
        ports = read_ports(netlists[level], level)
        masters = {}
        for path in netlists.values():
            for master, count in instance_masters(path).items():
                masters[master] = masters.get(master, 0) + count
        sources, defined = cell_library(masters, work)
        unknown = sorted(set(masters) - defined - set(netlists))
        if unknown:
            raise CheckError(f"no model for {', '.join(unknown)}")
        sources += [Path(path).resolve() for path in netlists.values()]
    else:
        rtl = design_files(design_json)
        top_file = next((path for path in rtl if level in defined_modules(path.read_text())), None)
        if top_file is None:
            raise CheckError(f"no RTL file defines {level}")
        ports = read_ports(top_file, level)
        sources = rtl + models

    bits = write_bench(level, ports, work, read_words)
    files = [f"+incdir+{work}"] + [str(path) for path in sources] + [str(ROOT / "tb/checks/four_state_tb.sv")]
    output, seconds = run_simulator(simulator, files, "four_state_tb", work, timeout)

    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN ")]
    faults = [line for line in output.splitlines() if line.startswith("FAULT ")]
    verdict = [line for line in output.splitlines() if line.startswith("FOUR-STATE ")]
    checked = [line for line in output.splitlines() if line.startswith("CHECKED ")]
    if len(verdict) != 1 or not checked:
        raise CheckError(f"the bench gave no verdict, see {work / 'simulator.log'}")
    passed = verdict[0] == "FOUR-STATE PASS"
    if passed and (unknown or faults):
        raise CheckError("the bench passed with faults printed")
    return passed, unknown, faults, checked[0], bits, seconds


# ============================================================================
# Self-test
# ============================================================================

# The reset port of the level reaches nothing in the copy: every pin that
# it drives takes an undriven wire instead.
def cut_reset(netlist, target, port="rst_n"):
    text = Path(netlist).read_text()
    cut, count = re.subn(rf"\.(\w+)\({port}\)", rf".\1({port}_cut)", text)
    if count == 0:
        raise CheckError(f"no pin of {netlist} takes {port}")
    cut = re.sub(r"^(\s*wire\s)", rf" wire {port}_cut;\n\1", cut, count=1, flags=re.M)
    target.write_text(cut)
    return count


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Resets a level from an unknown state and checks its control outputs.")
    parser.add_argument("level", choices=sorted(DESIGN_JSON),
                        help="LEVEL, or eco/LEVEL for the second stepping's, built in BUILD/eco")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the source list and {top} for the top module")
    parser.add_argument("--build", type=Path, default=Path("build"),
                        help="build root of the outline, build or build/compact (default build)")
    view = parser.add_mutually_exclusive_group()
    view.add_argument("--netlist", help="netlist of the level (default BUILD/LEVEL/final.v)")
    view.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a partition in place of BUILD/NAME/final.v (NAME may be eco/NAME)")
    parser.add_argument("--work", help="folder for the bench and its log (default BUILD/LEVEL/checks/four_state_VIEW)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulator may take")
    parser.add_argument("--self-test", action="store_true",
                        help="cut the core reset in a copy of the netlist and require the check to fail")
    arguments = parser.parse_args()

    # A second-stepping level, eco/LEVEL, has its sources in its own design
    # JSON and its netlists in BUILD/eco.
    design_json = DESIGN_JSON[arguments.level]
    folder = arguments.build / Path(arguments.level).parent
    level = Path(arguments.level).name
    if arguments.rtl and (arguments.block or arguments.self_test):
        print("four_state: --block and --self-test need a netlist", file=sys.stderr)
        return 1
    netlists = {}
    if not arguments.rtl:
        netlists[level] = Path(arguments.netlist or folder / level / "final.v")
        for block in PARTITIONS.get(level, []):
            netlists[block] = folder / block / "final.v"
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            name = Path(name).name
            if name not in netlists or name == level:
                print(f"four_state: {name} is no partition of {level}", file=sys.stderr)
                return 1
            netlists[name] = Path(path)
        netlists = {module: path.resolve() for module, path in netlists.items()}
    view_name = "rtl" if arguments.rtl else ("self_test" if arguments.self_test else "netlist")
    work = Path(arguments.work or folder / level / "checks" / f"four_state_{view_name}").resolve()

    shown = "RTL" if arguments.rtl else ", ".join(f"{module} from {path}" for module, path in netlists.items())
    print(f"four-state reset of {level}: {shown}")
    try:
        if arguments.self_test:
            work.mkdir(parents=True, exist_ok=True)
            broken = work / f"{level}_cut.v"
            count = cut_reset(netlists[level], broken)
            print(f"self-test: rst_n cut from {count} pins in {broken}")
            netlists[level] = broken
        passed, unknown, faults, checked, bits, seconds = four_state_check(
            level, design_json, netlists, arguments.simulator, work, arguments.timeout, READ_WORDS[arguments.level])
    except CheckError as error:
        print(f"four_state: {error}", file=sys.stderr)
        print("FOUR-STATE FAIL")
        return 1

    qualified = sorted({signal.split("[")[0] for signal, qualifier, _ in bits if qualifier != "1'b1"})
    always = sorted({signal.split("[")[0] for signal, qualifier, _ in bits if qualifier == "1'b1"})
    print(f"control outputs: {', '.join(always)}; while valid: {', '.join(qualified) or 'none'}")
    print(f"{checked}, simulated in {seconds:.1f} s")

    # One line an output, from the bench's lines of each bit
    unknown_outputs = {}
    for line in unknown:
        match = re.match(r"UNKNOWN (\w+)\S* from ([\d.]+) ns", line)
        name, start = match.group(1), float(match.group(2))
        bit_count, first = unknown_outputs.get(name, (0, start))
        unknown_outputs[name] = (bit_count + 1, min(first, start))
    for name, (bit_count, first) in sorted(unknown_outputs.items(), key=lambda item: item[1][1]):
        print(f"unknown: {name}, {bit_count} bit{'s' if bit_count > 1 else ''}, from {first:.1f} ns")
    for line in faults:
        print(line.replace("FAULT ", "fault: ", 1))

    if arguments.self_test:
        core_controls = [name for name in always if name not in RING_OUTPUTS and name in unknown_outputs]
        if not passed and core_controls:
            print(f"FOUR-STATE SELF-TEST PASS: the check failed on {', '.join(core_controls)}")
            return 0
        print("FOUR-STATE SELF-TEST FAIL: the cut reset was not seen")
        return 1
    print("FOUR-STATE PASS" if passed else "FOUR-STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
