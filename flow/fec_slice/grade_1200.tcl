# ============================================================================
# grade_1200.tcl
# fec_slice settings of the 1.2 GHz speed grade
# ============================================================================

# ============================================================================
# Repair
# ============================================================================

# Scan shift is timed beside the functional mode from the clock tree on, so
# that repair and the stage reports cover both.
set repair_modes {func shift}

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement buffered ring_rst_n and ring_in_frame, and repair
# then removed the buffer at ring_rst_n, which sign-off wants at every port.
set keep_port_rebuffers 1
