# ============================================================================
# func.sdc
# fec_slice functional mode of the compact derivative, ps and fF
# ============================================================================

source constraints/fec_slice/func.sdc
