# ============================================================================
# shift.sdc
# fec_stats scan shift mode of the compact derivative, ps and fF
# ============================================================================

source constraints/fec_stats/shift.sdc
