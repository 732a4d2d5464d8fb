{
  "top": "dunite_fec",
  "files": [
    "rtl/common/gf_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_stop.sv",
    "rtl/mem/ring_sram.sv",
    "rtl/mem/hist_sram.sv",
    "rtl/slice/*.sv",
    "rtl/stats/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dunite_fec_tb",
    "files": [
      "tb/tb_fec_pkg.sv",
      "tb/tb_codeword_source.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_summary_monitor.sv",
      "tb/dunite_fec_tb.sv"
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
      "+test=repair"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rs.py",
  "macros": [
    {"name": "fakeram7_128x64", "model": "rtl/models/fakeram7_128x64.sv"},
    {"name": "fakeram_256x64",  "model": "rtl/models/fakeram_256x64.sv"},
    {"name": "fec_slice"},
    {"name": "fec_stats"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/dunite_fec/func.sdc"]
  },
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IEEE 802.3, clause 91", "IEEE 802.3, clause 119"]}
}
