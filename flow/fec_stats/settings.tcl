# ============================================================================
# settings.tcl
# fec_stats layout settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set die_width         31.158
set die_height       274.050
set core_margin        1.080
set routing_layers   {M2 M6}

# ============================================================================
# Macros
# ============================================================================

set sram_masters     {fakeram_256x64}
set block_masters    {}

# Histogram SRAMs in one column along the east side, pin edges west toward
# the update logic. The gaps between them carry the summary wires east.
#                     instance           x        y        orientation
set macro_places {
                      u_hist0.u_macro   13.338   12.960   R0
                      u_hist1.u_macro   13.338   79.920   R0
                      u_hist2.u_macro   13.338  146.880   R0
                      u_hist3.u_macro   13.338  213.840   R0
}
set macro_grid         {0.054 0.048}
set macro_orientations {R0 MY}
set macro_channel_min  10.000

# The strip in front of hist2's pins also holds the room that the
# saturation change of the ECO needs, about 100 cells.
set macro_halo         2.000
set macro_halo_x       $macro_halo
set pin_strip_width    4.000
set pin_strip_density 50

# ============================================================================
# Pins
# ============================================================================

set pin_layers       {M6 M5}

#                     ports                                              region
# The clock pin faces the channel between slices 1 and 2, where the top's
# trunk arrives straight from the west edge.
set pin_sides {
                      {clk}                                              left:136.000-138.000
                      {rst_n frz_* ctl_*}                                left:*
                      {sum_* trig_*}                                     right:*
                      {ring_clk ring_rst_n ring_out_*}                   top:*
                      {ring_in_* scan_*}                                 bottom:*
}

# Each slice's result port faces that slice across the channel, slice 0 at
# the north.
#                     slice   bottom   top
foreach {slice bottom top} {
                      0       213.000  273.000
                      1       142.000  203.000
                      2        71.000  132.000
                      3         1.500   61.000
} {
    set ports [list "res_valid\[$slice\]" "res_last\[$slice\]" "res_ready\[$slice\]"]
    for {set bit [expr {32 * $slice}]} {$bit < 32 * $slice + 32} {incr bit} {
        lappend ports "res_data\[$bit\]"
    }
    lappend pin_sides $ports left:$bottom-$top
}

# ============================================================================
# Power grid
# ============================================================================

set grid_pin_layer   M6

# The abstract closes these layers over the whole partition.
set abstract_layers  {M1 M2 M3 M4 M5 M6}

#                     layer   width   spacing  pitch   offset
set grid_straps {
                      M5      0.120   0.072    5.400   0.300
                      M6      0.288   0.096    5.400   0.513
}

#                     lower   upper   cut pitch
set grid_connects {
                      M1      M2      -
                      M2      M5      -
                      M5      M6      -
}

# ============================================================================
# Scan
# ============================================================================

set scan_chains      12
set scan_port_offset 0
set scan_chain_limit 400
set max_fanout       24
set scan_edge        bottom
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_lane_width  10.0

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60
set place_options    {}
set port_registers   {}

# ============================================================================
# Clock tree
# ============================================================================

# LVT clock buffers, since the RVT trees gave a flat insertion delay of
# 610 ps at SS against 595.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_slew   60

# Leaves aim at a slew of 70 ps at SS, about 50 ps at the typical corner,
# where sign-off allows 60. That took a level out of the slice's tree.
set clock_max_slew    70
set clock_skew        25

# The tree inside fec_stats takes about 195 ps at SS against 250 ps in a
# slice, so two delay cells at its clock port bring its registers level
# with the slices' (specification, section 6.6).
set clock_port_delay  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set setup_margin      10
set hold_margin       10

# ============================================================================
# Routing
# ============================================================================

set clock_layers       {M4 M6}
set routing_adjustment 0.25

# ============================================================================
# Fill
# ============================================================================

# Each flavour fills beside its own cells.
set fill_masters {
                      DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                      DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

# ============================================================================
# Routed repair
# ============================================================================

# Margins that the last repairs keep at either corner, for what sign-off's
# own extraction reads differently.
set eco_setup_margin   5
set eco_hold_margin    5
