# ============================================================================
# func.sdc
# fec_stats functional mode of the compact derivative, ps and fF
# ============================================================================

source constraints/fec_stats/func.sdc

# ============================================================================
# Hold allowance (clk)
# ============================================================================

# Paths between the partitions' trees cross these ports. Each side keeps a
# hold margin with ideal clocks that covers the spread between the trees and
# its derates (specification, section 6.6), so repair adds the allowance
# inside fec_stats rather than leaving the margin to chance.
set hold_allowance 55

set_input_delay  {*}$core_clock -min -$hold_allowance [get_ports {res_last* res_data* ctl_armed res_valid* ctl_release rst_n}]
set_output_delay {*}$core_clock -min -$hold_allowance [get_ports {res_ready* frz_valid frz_seq* sum_* trig_*}]
