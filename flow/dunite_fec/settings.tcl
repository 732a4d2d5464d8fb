# ============================================================================
# settings.tcl
# dunite_fec layout settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set die_width        341.440
set die_height       284.520
set core_margin        1.080
set routing_layers   {M2 M7}

# ============================================================================
# Partitions
# ============================================================================

set sram_masters     {}
set block_masters    {fec_slice fec_stats}

# Slices in one column behind the west strip, slice 0 at the north, and
# fec_stats east of them between the north and south bands. Origins sit on
# multiples of 0.576 um in x and 0.192 um in y, where the partitions' pins
# meet the top's tracks.
#                     instance    x         y         orientation
set macro_places {
                      u_slice0     13.824   217.536   R0
                      u_slice1     13.824   146.688   R0
                      u_slice2     13.824    75.840   R0
                      u_slice3     13.824     4.992   R0
                      u_stats     305.280     4.992   R0
}
set macro_grid         {0.576 0.192}
set macro_orientations {R0}
set macro_channel_min   9.000

# Rows stop this far from every partition, which leaves the channels most
# of their width for the top's own cells. On the pin edges, west and east,
# they stop further out, where the M6 straps end short of the pins.
set macro_halo         0.540
set macro_halo_x       1.620

# ============================================================================
# Pins
# ============================================================================

set pin_layers       {M6 M7}

# The clock pin sits at the channel between slices 1 and 2, so that the
# trunk runs straight along it to fec_stats' clock pin, the farthest one.
#                     ports                                    region
set pin_sides {
                      {clk}                                    left:141.000-143.000
                      {rst_n cw_*}                             left:*
                      {sum_* trig_*}                           right:*
                      {ring_*}                                 top:*
                      {scan_*}                                 bottom:*
}

# ============================================================================
# Power grid
# ============================================================================

set grid_pin_layer   M7

# The abstract closes these layers over the whole block.
set abstract_layers  {M1 M2 M3 M4 M5 M6 M7}

#                     layer   width   spacing  pitch   offset
set grid_straps {
                      M5      0.120   0.072    5.400   0.300
                      M6      0.288   0.096    5.400   0.513
                      M7      0.544   0.256   10.800   2.000
}

# The partition halo cuts away the M5 straps within 1.5 um of a partition.
# On the west edges of the slices and of fec_stats that left the row ends
# 5.2 um of rail from the nearest VDD strap, and beside fec_stats from the
# nearest VSS strap too, so a strap of each missing net stands just inside
# them, x at its centre. pdngen dropped the VDD strap beside the slices at
# 0.12 um from the regular VSS strap, so it keeps 0.21 um.
#                     net     layer   width   x
set grid_edge_straps {
                      VDD     M5      0.120    11.850
                      VSS     M5      0.120   303.220
                      VDD     M5      0.120   303.532
}

# pdngen spaces V6 cuts closer than the rule deck allows unless the cut
# pitch is given.
#                     lower   upper   cut pitch
set grid_connects {
                      M1      M2      -
                      M2      M5      -
                      M5      M6      -
                      M6      M7      0.078
}
set block_cut_pitch  0.078
set block_grid_halo  {1.500 0.500}

# ============================================================================
# Scan
# ============================================================================

# The top's own chains are scan_in and scan_out bits 76 to 83. Each runs
# north from the scan pins and back, so both ends stay near the south
# edge, where functional mode still times the scan ports.
set scan_chains      8
set scan_port_offset 76
set scan_chain_limit 400
set max_fanout       24
set scan_edge        bottom
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_lane_width  10.0

# ============================================================================
# Revision field
# ============================================================================

# The tie cells of the revision cells, which the second stepping reconnects
# in metal
set revision_ties    {u_registers.g_revision*.u_cell.u_tie_*}
set revision_bits    8

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60

# The west strip carries the beat to four slices past the channel mouths,
# where global routing overflowed on a placement by timing alone.
set place_options    {-routability_driven}

# Port registers stand at their pins.
set port_registers   {cw_* sum_* trig_*}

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

set setup_margin      10
set hold_margin       10

# ============================================================================
# Routing
# ============================================================================

set clock_layers       {M4 M7}
set routing_adjustment 0.15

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

# Routed, the trunk reaches the port registers beside fec_stats about 75 ps
# before those at the west edge, which the placement estimate does not
# show. Port registers earlier than the tolerance before the mean get a
# delay buffer a round, ahead of the subtree that clocks them.
set port_clock_tolerance 15
set port_clock_rounds     6
set clock_delay_buffer    BUFx4_ASAP7_75t_L

# A partition's clk pin may take 240 ps at SS (specification, section 6.6).
# A delay buffer adds 31 to 33 ps routed ahead of a slice's clk pin, with
# the late derate.
set partition_clock_limit 240.0
set clock_delay_step      33.0
