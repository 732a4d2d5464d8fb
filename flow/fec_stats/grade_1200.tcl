# ============================================================================
# grade_1200.tcl
# fec_stats settings of the 1.2 GHz speed grade
# ============================================================================

# ============================================================================
# Repair
# ============================================================================

# Scan shift is timed beside the functional mode from the clock tree on, so
# that repair and the stage reports cover both.
set repair_modes {func shift}

# ============================================================================
# Second stepping
# ============================================================================

# The patch's paths into hist2's write data must meet the same bound as its
# increment path, 663 ps, which regular-Vt hooks, taps and spare gates
# missed by 93 ps. They are LVT here.
set eco_vt L

# The taps drive the wires to the spare region. BUFx2 taps left the patch's
# path into hist2's write data 17.5 ps short of that bound.
set eco_tap_master BUFx4f_ASAP7_75t_R
