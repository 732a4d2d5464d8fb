# ============================================================================
# power.tcl
# fec_slice settings of the base's power recovery
# ============================================================================

# ============================================================================
# Repair
# ============================================================================

# Scan shift is timed beside the functional mode from the clock tree on, so
# that repair, the post-route power stage and the reports cover both.
set repair_modes {func shift}

# ============================================================================
# Power recovery
# ============================================================================

# After the routed repair, surplus hold cells go in up to two passes and
# cells with setup slack are made smaller.
set power_recovery       1
set recovery_hold_passes 2
