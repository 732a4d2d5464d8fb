# ============================================================================
# shift.sdc
# dunite_fec scan shift mode of the compact derivative, ps and fF
# ============================================================================

source [file join [file dirname [info script]] .. .. dunite_fec shift.sdc]
