# ============================================================================
# func.sdc
# dunite_fec functional mode of the compact derivative, ps and fF
# ============================================================================

source constraints/dunite_fec/func.sdc
