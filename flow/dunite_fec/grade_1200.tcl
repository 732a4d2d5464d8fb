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

# ============================================================================
# Clock tree
# ============================================================================

# With the base's list the tree builder took BUFx4 and BUFx8 into the trunk
# and put the top's registers 70 ps later than the base's, beyond what the
# partitions' clk pins may follow within their split. The two largest
# buffers keep the top's registers level with the partitions'.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ============================================================================
# Spares
# ============================================================================

# The grade's placement pulls the distributor's registers and two lone
# registers beside fec_stats out of the base grid's reach (46 registers,
# up to 75 um, in signoff-07), so a register beyond reach of the grid's
# clusters gets a cluster of its own, as in the compact derivative.
set spare_reach_fill 1
