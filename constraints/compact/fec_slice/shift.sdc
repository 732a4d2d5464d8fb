# ============================================================================
# shift.sdc
# fec_slice scan shift mode of the compact derivative, ps and fF
# ============================================================================

source [file join [file dirname [info script]] .. .. fec_slice shift.sdc]
