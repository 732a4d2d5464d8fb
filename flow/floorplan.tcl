# ============================================================================
# floorplan.tcl
# Die, macros, keep-outs, taps and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design $design
read_constraints

# ============================================================================
# Revision cells
# ============================================================================

# Repair must not buffer, resize or remove a revision tie or its net, since
# the second stepping swaps these nets in metal. The flag stays in the
# database for every later stage.
if {[info exists revision_ties]} {
    set ties [get_cells -quiet $revision_ties]
    if {[llength $ties] != 2 * $revision_bits} {
        error "found [llength $ties] revision ties, not [expr {2 * $revision_bits}]"
    }
    set_dont_touch $ties
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties]]
}

# ============================================================================
# Die and rows
# ============================================================================

set core_right [expr {$die_width  - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] \
    -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]

# Every macro of the netlist must have exactly one place in the settings.
set macro_masters [concat $sram_masters $block_masters]
set netlist_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend netlist_macros [$inst getName]
    }
}
set planned_macros [lmap {name x y orientation} $macro_places {set name}]
if {[lsort $netlist_macros] ne [lsort $planned_macros]} {
    error "macros in the netlist ([lsort $netlist_macros]) differ from the planned ones ([lsort $planned_macros])"
}

foreach {name x y orientation} $macro_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ============================================================================
# Macro checks
# ============================================================================

# A macro must lie inside the core, on its placement grid, in an allowed
# orientation, and apart from every other macro by a routable channel.
set core [$block getCoreArea]
set grid_x [database_units [lindex $macro_grid 0]]
set grid_y [database_units [lindex $macro_grid 1]]
set channel [database_units $macro_channel_min]
set macros [lmap name $planned_macros {$block findInst $name}]

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} {
        error "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) is off its grid of $macro_grid um"
    }
    if {[$macro getOrient] ni $macro_orientations} {
        error "macro $name has orientation [$macro getOrient], not one of $macro_orientations"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $channel} {
            error "macros $name and [$other getName] are [microns $gap] um apart, under the channel of $macro_channel_min um"
        }
    }
    $macro setPlacementStatus FIRM
}

# ============================================================================
# Keep-outs
# ============================================================================

# The strip in front of each SRAM's pin edge takes cells only up to the
# density set, so that hold buffers still find room at the pins. It starts
# behind the end cap of the cut rows, which would otherwise lie under it.
set tap_master TAPCELL_ASAP7_75t_R
set end_cap    [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set site       [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach macro $macros {
    if {[[$macro getMaster] getName] ni $sram_masters} continue
    set box [$macro getBBox]
    set bottom [microns [$box yMin]]
    set top    [microns [$box yMax]]
    if {[$macro getOrient] eq "R0"} {
        set row_end [expr {floor(([microns [$box xMin]] - $macro_halo) / $site) * $site}]
        set edge    [expr {$row_end - $end_cap}]
        set outer   [expr {max($edge - $pin_strip_width, $core_margin)}]
        set strip   [list $outer $bottom $edge $top]
    } else {
        set row_end [expr {ceil(([microns [$box xMax]] + $macro_halo) / $site) * $site}]
        set edge    [expr {$row_end + $end_cap}]
        set outer   [expr {min($edge + $pin_strip_width, $core_right)}]
        set strip   [list $edge $bottom $outer $top]
    }
    create_blockage -region $strip -max_density $pin_strip_density -inst [$macro getName]
}

# Where a level asks for it, the rows between two stacked macros of one
# column take no cells in global placement, so that the gap stays free for
# the wires that cross the column.
if {[info exists macro_gap_free] && $macro_gap_free} {
    foreach macro $macros {
        set below [$macro getBBox]
        set nearest ""
        foreach other $macros {
            set above [$other getBBox]
            if {[$above xMin] != [$below xMin] || [$above yMin] < [$below yMax]} continue
            if {$nearest eq "" || [$above yMin] < [[$nearest getBBox] yMin]} {
                set nearest $other
            }
        }
        if {$nearest eq ""} continue
        create_blockage -soft -region [list [microns [$below xMin]] [microns [$below yMax]] \
                                            [microns [$below xMax]] [microns [[$nearest getBBox] yMin]]]
    }
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -distance       25 \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================

foreach {ports region} $pin_sides {
    set_io_pin_constraint -pin_names [get_ports $ports] -region $region
}

# Every port must have an edge, or the pin placer would pick one.
set sided {}
foreach {ports region} $pin_sides {
    foreach port [get_ports $ports] {
        dict set sided [get_name $port] $region
    }
}
foreach port [get_ports *] {
    if {![dict exists $sided [get_name $port]]} {
        error "port [get_name $port] has no edge in the settings"
    }
}

place_pins \
    -hor_layers       [lindex $pin_layers 0] \
    -ver_layers       [lindex $pin_layers 1] \
    -corner_avoidance $core_margin

write_stage 1_floorplan
