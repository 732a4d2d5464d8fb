{
  "top": "fec_stats",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/common/ring_stop.sv",
    "build/eco/src/rtl/mem/hist_sram.sv",
    "build/eco/src/rtl/stats/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dunite_fec_tb",
    "instance": "dut.u_stats",
    "files": [
      "build/eco/src/rtl/common/gf_pkg.sv",
      "build/eco/src/rtl/common/reset_sync.sv",
      "build/eco/src/rtl/mem/ring_sram.sv",
      "build/eco/src/rtl/slice/*.sv",
      "build/eco/src/rtl/top/*.sv",
      "build/eco/src/tb/tb_fec_pkg.sv",
      "build/eco/src/tb/tb_codeword_source.sv",
      "build/eco/src/tb/tb_ring_master.sv",
      "build/eco/src/tb/tb_summary_monitor.sv",
      "build/eco/src/tb/dunite_fec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=errors",
      "+test=framing",
      "+test=trigger",
      "+test=intervals",
      "+test=ring",
      "+test=resets",
      "+test=repair",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/analyzer.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "rtl/models/fakeram_256x64.sv"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/fec_stats/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": ["IEEE 802.3, clause 119"]}
}
