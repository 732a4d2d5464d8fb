# ============================================================================
# compact.tcl
# dunite_fec settings of the compact derivative
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# 1.2:1 at 79,635.5 um2. The west strip, the bands and the channel beside
# fec_stats keep the base's widths, and the channels between slices take
# 9.318 um, the least over 9.288 um that keeps the slices on the 0.192 um
# grid.
set die_width        309.132
set die_height       257.610

#                     instance    x         y         orientation
set macro_places {
                      u_slice0     13.824   197.376   R0
                      u_slice1     13.824   133.248   R0
                      u_slice2     13.824    69.120   R0
                      u_slice3     13.824     4.992   R0
                      u_stats     272.448     4.992   R0
}

# ============================================================================
# Pins
# ============================================================================

#                     ports                                    region
set pin_sides {
                      {clk}                                    left:127.600-129.600
                      {rst_n cw_*}                             left:*
                      {sum_* trig_*}                           right:*
                      {ring_*}                                 top:*
                      {scan_*}                                 bottom:*
}

# ============================================================================
# Power grid
# ============================================================================

# The straps beside fec_stats keep the base's distance from its west edge.
#                     net     layer   width   x
set grid_edge_straps {
                      VDD     M5      0.120    11.850
                      VSS     M5      0.120   270.388
                      VDD     M5      0.120   270.700
}

# ============================================================================
# Spares
# ============================================================================

# A register of the trial placement beyond reach of the grid's clusters
# gets a cluster of its own, since the channels hold lone registers.
set spare_reach_fill 1

# ============================================================================
# Scan
# ============================================================================

# Repair rebuilt the scan-enable tree without its slew, which the router's
# timer does not see under case analysis, and left 47 enable pins on a BUFx2
# at 0.40 ns. The routed stage repairs the tree's limits with scan_en free.
set repair_scan_enable 1
