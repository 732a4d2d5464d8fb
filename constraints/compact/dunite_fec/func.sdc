# ============================================================================
# func.sdc
# dunite_fec functional mode of the compact derivative, ps and fF
# ============================================================================

source [file join [file dirname [info script]] .. .. dunite_fec func.sdc]
