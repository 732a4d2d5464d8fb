# ============================================================================
# shift.sdc
# dunite_fec scan shift mode of the compact derivative, ps and fF
# ============================================================================

source constraints/dunite_fec/shift.sdc
