# ============================================================================
# fec_stats_1200.toml
# Sign-off configuration of the 1.2 GHz grade's statistics partition
# ============================================================================

include = "signoff/fec_stats_1200.limits.toml"
design  = "designs/fec_stats_1200.json"

[files]
synth = "build/1200/fec_stats/synth.v"
def   = "build/1200/fec_stats/final.def"
gds   = "build/1200/fec_stats/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/1200/fec_stats/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1200/fec_stats/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The specification gives the outside of every partition port path 0.6 of
# its clock's period, 500 ps at 833 ps. rst_n, res_valid and ctl_release
# open the root clock gate, whose clock runs about 250 ps ahead of the
# registers, so their drivers across the channel or beside the partition
# take 250 ps, rst_n in every mode. ring_rst_n keeps the core budget in
# every mode, because it also feeds a synchronizer of the other clock under
# the 833 ps bound.
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.25]

[[timing.port]]
name     = ["res_valid*", "ctl_release"]
modes    = ["func"]
input_ns = [0.0, 0.25]

# The summary and trigger outputs carry a hold allowance of 60 ps, so that
# the paths into the top's port registers keep the margin that the spread
# bound needs (specification, section 6.6).
[[timing.port]]
name      = ["sum_*", "trig_*"]
modes     = ["func"]
output_ns = [-0.06, 0.5]

[[timing.port]]
name     = "ring_rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["ring_*", "scan_in[0]", "scan_out[0]"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The slices' ring SRAM is simulated only, in the top's bench.
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["res_data[24]", "res_data[25]", "res_data[26]", "res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]",
          "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]",
          "res_data[88]", "res_data[89]", "res_data[90]", "res_data[91]", "res_data[92]", "res_data[93]", "res_data[94]", "res_data[95]",
          "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "bits 31:24 of every result beat are zero in the result stream's format"

[[allow]]
what   = "constant_output"
names  = ["sum_data[60]", "sum_data[61]", "sum_data[62]", "sum_data[63]"]
reason = "bits 63:60 of the summary word are reserved and read 0"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan ports stand in the RTL unconnected, and the chains are stitched after the first global placement"

# ============================================================================
# Clock crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.request_toggle*", "u_ring_stop.acknowledge_toggle*"]
reason = "ring stop request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_ring_stop.u_core_reset_sync.stage1"]
reason = "the core reset, synchronized into the ring half of the ring stop"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_stop.u_ring_reset_sync.stage1"]
reason = "the ring reset, synchronized into the core half of the ring stop"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.core_write*", "u_ring_stop.core_address*", "u_ring_stop.core_wdata*"]
reason = "ring access latched on ring_clk and held while the request toggle is in flight, read by the core behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.read_data_hold*"]
reason = "read data held on clk until the next request, read on the ring side behind the acknowledge synchronizer"

# ============================================================================
# Unit bench
# ============================================================================

# Results with gaps inside them and in orders and spacings that the slices
# never send, which the top's bench cannot reach
[[extra_bench]]
top      = "fec_stats_tb"
files    = ["tb/tb_fec_pkg.sv", "tb/tb_ring_master.sv", "tb/tb_summary_monitor.sv", "tb/fec_stats_tb.sv"]
plusargs = ["+test=gaps", "+test=order", "+test=resets", "+test=frz"]

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
