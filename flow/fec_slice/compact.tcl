# ============================================================================
# compact.tcl
# fec_slice settings of the compact derivative
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# 203 rows high, and as wide as the top's 1.2:1 die of 257.61 um leaves
# beside the west strip, the channel and fec_stats
set die_width        249.408
set die_height        54.810

# ============================================================================
# Macros
# ============================================================================

# The stacked ring SRAMs keep 6.48 um between them (15.12 um in the base).
# Their pins face east, so the gap carries only the supply and a few rows.
#                     instance           x        y       orientation
set macro_places {
                      u_ring0.u_macro    1.080   30.240  MY
                      u_ring1.u_macro    1.080    2.160  MY
                      u_ring2.u_macro   29.808   30.240  MY
                      u_ring3.u_macro   29.808    2.160  MY
                      u_ring4.u_macro   58.536   17.280  MY
}
set macro_channel_min  6.000

# The gaps between stacked SRAMs carry the first column's wires east, and
# global routing overflowed there with cells in them.
set macro_gap_free     1

# ============================================================================
# Spares
# ============================================================================

# A register of the trial placement beyond reach of the grid's clusters
# gets a cluster of its own.
set spare_reach_fill 1
