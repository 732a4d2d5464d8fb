# ============================================================================
# shift.sdc
# dunite_fec scan shift mode of the 1.2 GHz grade, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# scan_en is held high in shift mode, so the scan flops take SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Functional ports
# ============================================================================

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$core_clock -max 4000 [get_ports cw_*]
set_input_delay  {*}$core_clock -min 0    [get_ports cw_*]
set_output_delay {*}$core_clock -max 4000 [get_ports {sum_* trig_*}]
set_output_delay {*}$core_clock -min 0    [get_ports {sum_* trig_*}]

set_input_delay  {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out_*]

# ============================================================================
# Scan chains
# ============================================================================

# Bits 16s to 16s+15 belong to slice s, 64 to 75 to fec_stats and 76 to 83 to
# the top. The first chain of each level holds its ring_clk registers.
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

set_input_delay  {*}$core_clock -max 4000 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0    [get_ports $core_scan_outputs]

# ============================================================================
# Reset pins
# ============================================================================

# rst_n and ring_rst_n stay asynchronous in shift mode and reach only the
# two-flop reset synchronizers, so they keep the bound of one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Clock crossings
# ============================================================================

# clk and ring_clk stay asynchronous in shift mode. Paths between them end in
# a two-flop synchronizer or carry ring stop data held by a synchronized
# toggle, so they keep the bound of one core period and have no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
