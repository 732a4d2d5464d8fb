# ============================================================================
# shift.sdc
# fec_slice scan shift mode of the 1.2 GHz grade, ps and fF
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

# The ring SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

# Every partition port takes 0.6 of the 10 ns shift period outside, which
# covers the top's 4 ns at its pins and its own wires.
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set core_inputs [get_ports {cw_* res_ready frz_valid frz_seq* ctl_release}]
set_input_delay {*}$core_clock -max 6000 $core_inputs
set_input_delay {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$core_clock -max 6000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring_clock -max 6000 $ring_inputs
set_input_delay {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_clock -max 6000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ============================================================================
# Resets
# ============================================================================

# Each reset also feeds the other domain's synchronizer in the ring stop,
# whose crossing keeps its 833 ps bound in shift mode, so both take their
# functional budgets. rst_n comes from the same register as in functional
# mode and keeps its 250 ps.
set_input_delay {*}$core_clock -max 250 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_n]
set_input_delay {*}$ring_clock -max 500 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0   [get_ports ring_rst_n]

# ============================================================================
# Scan chains
# ============================================================================

# Chain 0 holds the ring_clk registers and chains 1 to 15 the clk registers.
set_input_delay  {*}$ring_clock -max 6000 [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$ring_clock -max 6000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[0]}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 6000 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 6000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0    [get_ports $core_scan_outputs]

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
