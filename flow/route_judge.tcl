# ============================================================================
# route_judge.tcl
# Global-route figures of a level for judging a floorplan
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 8_global_route

# ============================================================================
# Wire length from the route guides
# ============================================================================

# A guide spans whole gcells along its layer, so its length less its width
# is the wire that it carries. Vias and pin gcells count nothing.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set long  [expr {max([$box dx], [$box dy])}]
        set short [expr {min([$box dx], [$box dy])}]
        incr length [expr {$long - $short}]
    }
    return $length
}

set block [ord::get_db_block]
set total 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr total [guide_length $net]
}

# ============================================================================
# Syndrome fan-out
# ============================================================================

# The cone of every data input of the syndrome registers, back to the
# registers and macros that drive it, holds the XOR field.
# Only a slice has a syndrome unit.
set registers [get_cells -quiet u_decoder.u_syndrome.*]
if {$design eq "fec_slice" && ![llength $registers]} {
    error "no syndrome register found"
}
set cone {}
if {[llength $registers]} {
    set data_pins [get_pins -of_objects $registers -filter "name == D"]
    set cone [get_fanin -to $data_pins -flat -only_cells]
}
set nets {}
foreach cell $cone {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set nets [get_full_name $net] 1
        }
    }
}
set cone_length 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr cone_length [guide_length $net]
    }
}

# ============================================================================
# Congestion and timing at global route
# ============================================================================

# The route step's log holds the global router's overflow, first and after
# the repairs, and the slack that the repairs left at global route.
source [file join [file dirname $flow_dir] tools route_log.tcl]
set figures [global_route_log $build_dir/logs/route.log]

set report [open $place_dir/route_judge.txt w]
puts $report "design            $design"
puts $report "outline           $outline"
puts $report [format "die_um            %.3f x %.3f" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $report "over_first        [dict get $figures over_first] gcell edges over the adjusted capacity"
puts $report "over_repaired     [dict get $figures over_repaired] gcell edges over the adjusted capacity"
puts $report "short_last        [dict get $figures short_last] gcell edges short of tracks"
puts $report "tightest          [dict get $figures tightest]"
puts $report [format "wire_um           %.0f" [microns $total]]
puts $report "syndrome_cells    [llength $cone]"
puts $report "syndrome_nets     [dict size $nets]"
puts $report [format "syndrome_wire_um  %.0f" [microns $cone_length]]
puts $report [format "setup_ps          %.1f" [dict get $figures setup]]
puts $report [format "hold_ps           %.1f" [dict get $figures hold]]
close $report
