# ============================================================================
# shift.sdc
# fec_stats scan shift mode of the compact derivative, ps and fF
# ============================================================================

source [file join [file dirname [info script]] .. .. fec_stats shift.sdc]
