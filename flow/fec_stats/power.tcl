# ============================================================================
# power.tcl
# fec_stats settings of the base's power recovery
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

# The hist2 increment path keeps the reserve that the second stepping's
# saturation logic spends, and the flags' clock leaf keeps its hold cells.
set recovery_reserve_cones {u_update2.write_data*}
set recovery_reserve_leaf  1

# ============================================================================
# Clock tree
# ============================================================================

# Most of fec_stats' clock power is in the leaves behind the root gate.
# The two smaller LVT buffers cut it by a tenth (run power-03) and keep the
# tree within the partition's split.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# The smaller buffers leave fec_stats' registers about 25 ps earlier than
# the slices', which widened the spread at FF to 58.7 ps against its bound
# of 63.9 ps (run spread-01). A third delay cell at the clock port brings
# them back level.
set clock_port_delay {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ============================================================================
# Routed repair
# ============================================================================

# The second stepping's rerouting took up to 17 ps of setup from paths near
# its region, where the power stage had left about 11 ps (run eco-03). The
# routed repair and the power stage keep 30 ps of setup slack at SS, which
# the metal-only change cannot otherwise recover.
set eco_setup_margin 30
