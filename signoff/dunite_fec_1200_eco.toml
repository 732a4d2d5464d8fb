# ============================================================================
# dunite_fec_1200_eco.toml
# Sign-off configuration of the 1.2 GHz grade's second stepping top
# ============================================================================

include = "signoff/dunite_fec_1200.limits.toml"
design  = "design_eco_1200.json"

# The top's layout is the base top's final database with the revision field
# changed in metal (flow/top_revision.tcl), and its netlist for the proofs is
# the patched RTL synthesized again.
[files]
synth = "build/1200/eco/dunite_fec/synth.v"
def   = "build/1200/eco/dunite_fec/final.def"
gds   = "build/1200/eco/dunite_fec/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/1200/dunite_fec/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1200/dunite_fec/shift.sdc"]

# ============================================================================
# Scan port budgets
# ============================================================================

# In functional mode the ring chains' ports take the ring budget and the clk
# chains' ports 200 ps, as the specification's integration notes give them.
[[timing.port]]
name      = ["scan_in[0]", "scan_in[16]", "scan_in[32]", "scan_in[48]", "scan_in[64]", "scan_in[76]",
             "scan_out[0]", "scan_out[16]", "scan_out[32]", "scan_out[48]", "scan_out[64]", "scan_out[76]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# ============================================================================
# Hardened blocks
# ============================================================================

[[macro]]
name   = "fec_slice"
lef    = "build/1200/fec_slice/views/fec_slice.lef"
gds    = "build/1200/fec_slice/final.gds"
lib    = { slow = "build/1200/fec_slice/views/fec_slice_slow.lib", typical = "build/1200/fec_slice/views/fec_slice_typical.lib", fast = "build/1200/fec_slice/views/fec_slice_fast.lib" }
report = "build/signoff/fec_slice_1200/report.json"

# The second stepping's fec_stats, whose whole run is its own configuration's.
[[macro]]
name   = "fec_stats"
lef    = "build/1200/eco/fec_stats/views/fec_stats.lef"
gds    = "build/1200/eco/fec_stats/final.gds"
lib    = { slow = "build/1200/eco/fec_stats/views/fec_stats_slow.lib", typical = "build/1200/eco/fec_stats/views/fec_stats_typical.lib", fast = "build/1200/eco/fec_stats/views/fec_stats_fast.lib" }
report = "build/signoff/fec_stats_1200_eco/report.json"

# ============================================================================
# Macros inside the blocks
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["sum_data[60]", "sum_data[61]", "sum_data[62]", "sum_data[63]"]
reason = "bits 63:60 of the summary word are reserved and read 0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan ports stand in the RTL unconnected, and the chains are stitched after the first global placement"

# ============================================================================
# Clock crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous reset pin into the two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_sync.stage1"]
reason = "asynchronous reset pin into the two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["top_ring_rst_n", "top_rst_n"]
reason = "the top's synchronized resets, each into the other domain's two-flop synchronizer in the top's ring stop"

[[crossing]]
scheme = "other"
from   = ["stats_rst_n", "stats_ring_rst_n", "slice_ring_rst_n"]
to     = ["u_stats.rst_n", "u_stats.ring_rst_n", "u_slice*.ring_rst_n"]
reason = "distributed resets into partition reset pins, which each partition synchronizes into its other domain inside; the partitions' own sign-off judges those synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.request_toggle*", "u_ring_stop.acknowledge_toggle*"]
reason = "ring stop request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.core_write*", "u_ring_stop.core_address*", "u_ring_stop.core_wdata*"]
reason = "ring access latched on ring_clk and held while the request toggle is in flight, read by the core behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.read_data_hold*"]
reason = "read data held on clk until the next request, read on the ring side behind the acknowledge synchronizer"

# ============================================================================
# Frozen against the base
# ============================================================================

# Only the connections of two revision cells and their four nets change, so
# every cell, place and base layer is the base's.
[frozen]
start = "build/1200/dunite_fec/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# At most 300 cells are added or moved, in sum.
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 300

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
