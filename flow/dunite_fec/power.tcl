# ============================================================================
# power.tcl
# dunite_fec settings of the base's power recovery
# ============================================================================

# ============================================================================
# Repair
# ============================================================================

# Scan shift is timed beside the functional mode from the clock tree on, so
# that repair, the post-route power stage and the reports cover both.
set repair_modes {func shift}

# ============================================================================
# Spares
# ============================================================================

# The base grid's clusters leave 21 of the top's registers beyond 25 um
# (signoff-08), two of them lone registers beside fec_stats. Such a register
# gets a cluster of its own, as in the derivative and the grade.
set spare_reach_fill 1

# ============================================================================
# Power recovery
# ============================================================================

# After the routed repair, surplus hold cells go in up to two passes and
# cells with setup slack are made smaller.
set power_recovery       1
set recovery_hold_passes 2

# ============================================================================
# Port budgets
# ============================================================================

# The router counts an output budget from its reference register's early
# arrival for setup and late one for hold, sign-off the other way round,
# which put surplus hold cells on sum_data (run budget-01). The top's output
# budgets are counted here as sign-off counts them.
set port_reference signoff

# ============================================================================
# Routed repair
# ============================================================================

# With the power stage's area recovery the top kept only its 5 ps of setup
# margin, and sign-off's extraction read a scan input port path 3.1 ps short
# (run power-04). The top keeps 20 ps, as its revision is metal only too.
set eco_setup_margin 20
