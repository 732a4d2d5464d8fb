# ============================================================================
# func.sdc
# fec_stats functional mode, ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 1000  [get_ports clk]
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

# The histogram SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
# Core interfaces (clk)
# ============================================================================

# Inputs land in a register within two gates and outputs leave a register.
# The outside of a port path takes 0.6 of the period on either side, so each
# partition keeps 0.4 of it inside.
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {res_last* res_data* ctl_armed}]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0   $core_inputs

# These inputs open the root clock gate, whose clock runs about 250 ps ahead
# of the mean arrival. Their drivers are flip-flops across the 9 um channel
# or beside the partition, so the outside takes 300 ps.
set gate_inputs [get_ports {res_valid* ctl_release}]
set_input_delay {*}$core_clock -max 300 $gate_inputs
set_input_delay {*}$core_clock -min 0   $gate_inputs

set core_outputs [get_ports {res_ready* frz_valid frz_seq* sum_* trig_*}]
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ============================================================================
# Register ring (ring_clk)
# ============================================================================

set ring_clock [at_mean_arrival ring_clk]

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
# whose crossing is bounded to 1000 ps, so both take the core budget. Their
# distribution registers in the top stand beside the partition. rst_n also
# opens the root clock gate and takes the budget of the gate inputs.
set_input_delay {*}$core_clock -max 300 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0   [get_ports rst_n]
set_input_delay {*}$ring_clock -max 600 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0   [get_ports ring_rst_n]

# ============================================================================
# Scan chains
# ============================================================================

# Chain 0 holds the ring_clk registers and chains 1 to 11 the clk registers,
# and each takes the budget of its clock's ports.
set_input_delay  {*}$ring_clock -max 6000 [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$ring_clock -max 6000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[0]}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 1} {$chain < 12} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 600 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_clock -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 600 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0   [get_ports $core_scan_outputs]

# ============================================================================
# Clock crossings
# ============================================================================

# clk and ring_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer, or carries ring stop data that stays stable while a
# synchronized toggle is in flight, so it is bounded to one core period and
# has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ============================================================================
# Histogram increment reserve
# ============================================================================

# The functional ECO puts saturation logic between the hist2 adder and its
# write-data register, so that path is held to 830 ps now. This keeps the
# 150 ps of setup slack that the ECO needs and never relaxes the path.
set_max_delay 830 -to [get_cells {u_update2.write_data*}]

# ============================================================================
# Hold allowance (clk)
# ============================================================================

# The summary and trigger outputs feed the top's port registers across the
# east band, the shortest paths between the trees and the ones that set the
# least hold margin with ideal clocks. That margin must cover the spread
# between the trees, its derates and the spread's movement between layouts
# (specification, section 6.6), so these outputs change no earlier than
# 60 ps after the mean clock arrival. The compact derivative sets its own.
set hold_allowance 60

set_output_delay {*}$core_clock -min -$hold_allowance [get_ports {sum_* trig_*}]
