# ============================================================================
# func.sdc
# fec_stats functional mode of the compact derivative, ps and fF
# ============================================================================

source constraints/fec_stats/func.sdc

# ============================================================================
# Hold allowance (clk)
# ============================================================================

# The summary and trigger outputs feed the top's port registers across the
# 5.5 um east band, the shortest paths between the trees. Each keeps a hold
# margin with ideal clocks that covers the spread between the trees and its
# derates (specification, section 6.6), so repair adds the allowance inside
# fec_stats rather than leaving the margin to chance.
set hold_allowance 55

set_output_delay {*}$core_clock -min -$hold_allowance [get_ports {sum_* trig_*}]
