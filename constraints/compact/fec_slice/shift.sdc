# ============================================================================
# shift.sdc
# fec_slice scan shift mode of the compact derivative, ps and fF
# ============================================================================

source constraints/fec_slice/shift.sdc
