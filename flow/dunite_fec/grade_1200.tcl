# ============================================================================
# grade_1200.tcl
# dunite_fec settings of the 1.2 GHz speed grade
# ============================================================================

# ============================================================================
# Repair
# ============================================================================

# Scan shift is timed beside the functional mode from the clock tree on, so
# that repair and the stage reports cover both.
set repair_modes {func shift}
