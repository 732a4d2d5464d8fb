#!/usr/bin/env python3
# ============================================================================
# port_activity.py
# Workload activity at one level's ports, for synthesis
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import idle_power  # noqa: E402

# Level and its instance in the top's testbench
SCOPES = {
    "dunite_fec": "dunite_fec_tb.dut",
    "fec_slice":  "dunite_fec_tb.dut.u_slice0",
    "fec_stats":  "dunite_fec_tb.dut.u_stats",
}

DUMP_MODULE = """\
`timescale 1ns/1ps
module port_dump;
  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "port_dump: +dump_file is not given");
    end
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $fatal(1, "port_dump: +dump_from_ns and +dump_to_ns are not given");
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, SCOPE);
    #(to_ns - from_ns);
    $dumpflush;
    $display("port_dump: window %0.0f to %0.0f ns written", from_ns, to_ns);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(SCOPES))
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    # Nominal-rate window of the RTL workload run
    work = arguments.work.resolve()
    period = idle_power.prepare(work, arguments.design)
    log = work / "workload.log"
    lines = idle_power.simulate(arguments.simulator, work / "bench.f", ["+test=workload", period], log)
    start_ns, end_ns = idle_power.window(lines, "workload", log)

    # Dump of the level's ports over that window
    (work / "port_dump.sv").write_text(DUMP_MODULE.replace("SCOPE", SCOPES[arguments.level]))
    files = (work / "bench.f").read_text().split()
    (work / "port_dump.f").write_text("\n".join(files + [str(work / "port_dump.sv")]) + "\n")
    dump = arguments.out.resolve()
    dump.parent.mkdir(parents=True, exist_ok=True)
    dump_log = work / "port_dump.log"
    lines = idle_power.simulate(arguments.simulator, work / "port_dump.f",
                                ["+test=workload", period, f"+dump_file={dump}",
                                 f"+dump_from_ns={start_ns:.0f}", f"+dump_to_ns={end_ns:.0f}"], dump_log)
    if not any(line.startswith("port_dump: window") for line in lines):
        idle_power.fail(f"{dump_log} does not show the dump's window")
    if not dump.exists() or "$enddefinitions" not in dump.read_text(errors="replace")[:200000]:
        idle_power.fail(f"{dump} holds no dump")
    print(f"port activity: {arguments.level} from {start_ns:.0f} to {end_ns:.0f} ns in {dump}")


if __name__ == "__main__":
    main()
