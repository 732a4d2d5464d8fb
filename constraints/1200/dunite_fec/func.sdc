# ============================================================================
# func.sdc
# dunite_fec functional mode of the 1.2 GHz grade, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 833   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# scan_en is held low in functional mode, so the scan flops take D and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

# The timing views for the level above are written without the driving
# cell, which the abstract would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Codeword input (clk, west)
# ============================================================================

set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 400 [get_ports cw_*]
set_input_delay {*}$core_clock -min 0   [get_ports cw_*]

# ============================================================================
# Summary and trigger outputs (clk, east)
# ============================================================================

set_output_delay {*}$core_clock -max 500 [get_ports {sum_* trig_*}]
set_output_delay {*}$core_clock -min 0   [get_ports {sum_* trig_*}]

# ============================================================================
# Register ring (ring_clk, north)
# ============================================================================

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# ============================================================================
# Scan chains (south)
# ============================================================================

# Bits 16s to 16s+15 belong to slice s, 64 to 75 to fec_stats and 76 to 83 to
# the top. The first chain of each level holds its ring_clk registers.
# Functional mode does not shift the chains, but their end registers still
# drive the pins. The ring chains keep the ring budget, and the clk chains
# take 200 ps outside, because the chains of the north slices end some
# 280 um from the south pins.
set ring_scan_inputs  {}
set ring_scan_outputs {}
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 84} {incr chain} {
    if {$chain in {0 16 32 48 64 76}} {
        lappend ring_scan_inputs  "scan_in\[$chain\]"
        lappend ring_scan_outputs "scan_out\[$chain\]"
    } else {
        lappend core_scan_inputs  "scan_in\[$chain\]"
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
}

set_input_delay  {*}$ring_clock -max 4000 [get_ports $ring_scan_inputs]
set_input_delay  {*}$ring_clock -min 0    [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max 4000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0    [get_ports $ring_scan_outputs]

set_input_delay  {*}$core_clock -max 200 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_clock -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 200 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_outputs]

# ============================================================================
# Reset pins
# ============================================================================

# rst_n and ring_rst_n are asynchronous and reach only the two-flop reset
# synchronizers, so they are bounded to one core period with no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Clock crossings
# ============================================================================

# clk and ring_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer, or carries ring stop data that stays stable while a
# synchronized toggle is in flight, so it is bounded to one core period and
# has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
