# ============================================================================
# compact.tcl
# fec_stats settings of the compact derivative
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# 915 rows, level with the slices' column but for the last part row
set die_width         31.158
set die_height       247.050

# ============================================================================
# Macros
# ============================================================================

# Histogram SRAMs 56.16 um apart (66.96 um in the base), centred on the
# core
#                     instance           x        y        orientation
set macro_places {
                      u_hist0.u_macro   13.338   17.280   R0
                      u_hist1.u_macro   13.338   73.440   R0
                      u_hist2.u_macro   13.338  129.600   R0
                      u_hist3.u_macro   13.338  185.760   R0
}

# ============================================================================
# Pins
# ============================================================================

# The clock pin faces the channel between slices 1 and 2, and each slice's
# result ports face that slice.
#                     ports                                              region
set pin_sides {
                      {clk}                                              left:122.600-124.600
                      {rst_n frz_* ctl_*}                                left:*
                      {sum_* trig_*}                                     right:*
                      {ring_clk ring_rst_n ring_out_*}                   top:*
                      {ring_in_* scan_*}                                 bottom:*
}

#                     slice   bottom   top
foreach {slice bottom top} {
                      0       193.000  246.000
                      1       129.000  182.500
                      2        64.500  118.500
                      3         1.500   54.000
} {
    set ports [list "res_valid\[$slice\]" "res_last\[$slice\]" "res_ready\[$slice\]"]
    for {set bit [expr {32 * $slice}]} {$bit < 32 * $slice + 32} {incr bit} {
        lappend ports "res_data\[$bit\]"
    }
    lappend pin_sides $ports left:$bottom-$top
}

# ============================================================================
# Spares
# ============================================================================

# A register of the trial placement beyond reach of the grid's clusters
# gets a cluster of its own.
set spare_reach_fill 1

# ============================================================================
# Repair
# ============================================================================

# Hold cells for the ring stop's clk registers went on rst_n ahead of its
# port buffer, and the reset's shift-mode path into the ring_clk
# synchronizer missed its 1 ns bound by 8 ps.
set hold_free_ports {rst_n}
