# ============================================================================
# func.sdc
# fec_slice functional mode of the compact derivative, ps and fF
# ============================================================================

source [file join [file dirname [info script]] .. .. fec_slice func.sdc]
