# ============================================================================
# fec_slice.toml
# Sign-off configuration of the decoder slice
# ============================================================================

include = "signoff/fec_slice.limits.toml"
design  = "designs/fec_slice.json"

[files]
synth = "build/fec_slice/synth.v"
def   = "build/fec_slice/final.def"
gds   = "build/fec_slice/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fec_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fec_slice/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The specification gives the outside of every partition port path 0.6 of
# its clock's period. The resets keep the core budget in every mode, because
# each also feeds a synchronizer of the other clock under the 1 ns bound.
[[timing.port]]
name     = ["rst_n", "ring_rst_n"]
input_ns = [0.0, 0.6]

[[timing.port]]
name      = ["ring_*", "scan_in[0]", "scan_out[0]"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "res_valid"
modes     = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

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
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The histogram SRAM is simulated only, in the top's bench.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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
scheme = "synchroniser"
from   = ["u_wake.rst*"]
to     = ["u_ring_stop.u_core_reset_sync.stage1*"]
reason = "the slice's registered core reset, synchronized into the ring half of the ring stop"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_stop.u_ring_reset_sync.stage1"]
reason = "the ring reset, synchronized into the core half of the ring stop"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.core_write*", "u_ring_stop.core_address*"]
reason = "ring access latched on ring_clk and held while the request toggle is in flight, read by the core behind the request synchronizer (the slice has no writable register, so no write data is kept)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.read_data_hold*"]
reason = "read data held on clk until the next request, read on the ring side behind the acknowledge synchronizer"

# ============================================================================
# Unit bench
# ============================================================================

# Result streams compared entry by entry with the model's decode, res_ready
# held low for longer than fec_stats ever holds it, and slot protection
# against frz_seq across captures, cut-short bursts and aborts at a freeze
[[extra_bench]]
top      = "fec_slice_tb"
files    = ["tb/tb_fec_pkg.sv", "tb/tb_ring_master.sv", "tb/fec_slice_tb.sv"]
plusargs = ["+test=results", "+test=backlog", "+test=framing", "+test=window", "+test=burst", "+test=protect", "+test=choice", "+test=freeze", "+test=abort", "+test=abort_apply", "+test=wrap"]

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
