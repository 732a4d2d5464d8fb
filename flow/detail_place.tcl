# ============================================================================
# detail_place.tcl
# Repair, legal placement, placement checks and reports
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_stitch

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# ============================================================================
# Repair and legalization
# ============================================================================

# Sign-off wants a buffer at every port that switches. Timing repair
# would take some of them out again, so they are kept as placed.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend port_buffers [$inst getName]
    }
}

# Timing-driven placement may already have put a buffer at an input, which
# buffer_ports then takes for the port's own and passes by. Where a level
# asks for it, such a buffer is kept too, since repair later took one out
# and left the port on logic.
if {[info exists keep_port_rebuffers] && $keep_port_rebuffers} {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
        set loads [[$port getNet] getITerms]
        if {[llength $loads] != 1} continue
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [$inst getName] ni $port_buffers} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "[llength $port_buffers] port buffers kept"

estimate_parasitics -placement
repair_design
repair_timing -setup
place_port_registers

detailed_placement
check_placement -verbose

# Where a level asks for it, a register that placement left more than the
# spares' reach of 25 um from every cluster gets a cluster beside it, made
# like the first cluster of the grid.
if {[info exists spare_reach_fill] && $spare_reach_fill} {
    set block [ord::get_db_block]
    set reach [database_units 25.0]
    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set clusters {}
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_c(\d+)_flop$} $name -> index]} {
            lappend clusters [centre $inst]
            set last [scan $index %d]
        } elseif {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
            lappend registers [list $inst {*}[centre $inst]]
        }
    }
    set template [lsort [lmap inst [$block getInsts] {
        expr {[string match spare_c000_* [$inst getName]] ? $inst : [continue]}
    }]]

    set added {}
    foreach entry $registers {
        lassign $entry register x y
        set nearest Inf
        foreach cluster $clusters {
            set nearest [expr {min($nearest, hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y))}]
        }
        if {$nearest <= $reach} continue
        incr last
        set prefix [format spare_c%03d $last]
        set nets [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]
        foreach cell $template {
            set copy [odb::dbInst_create $block [$cell getMaster] [string map [list spare_c000 $prefix] [$cell getName]]]
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {![regexp {_(low|high)$} [$net getName] -> level]} {
                    error "spare [$cell getName] has a pin on [$net getName], not on a tie net"
                }
                [$copy findITerm [[$iterm getMTerm] getName]] connect [dict get $nets $level]
            }
            $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
            $copy setPlacementStatus PLACED
            lappend added $copy
        }
        dict for {level net} $nets {
            $net setDoNotTouch 1
        }
        lappend clusters [list $x $y]
        puts [format "spares: cluster %s beside %s, %.1f um from the nearest" $prefix [$register getName] [microns $nearest]]
    }
    if {[llength $added]} {
        detailed_placement
        check_placement -verbose
        foreach cell $added {
            $cell setPlacementStatus FIRM
        }
    }
}

global_connect
estimate_parasitics -placement

# ============================================================================
# Checks
# ============================================================================

# Spare flip-flops have their clock pin tied low and stay unclocked, so
# check_setup lists those pins, which are counted apart.
proc spare_clock {name pin} {
    if {![regexp {(^|/)spare_[^/]*/CLK$} $name]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
            return 1
        }
    }
    return 0
}

# Every endpoint timed and every register clocked. check_setup also lists
# endpoints that only a set_max_delay bounds, such as the reset pins'
# synchronizers, so an endpoint counts as untimed only if no path reaches it
# with a required time.
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock}
puts $setup_report
set untimed {}
set spare_clocks 0
foreach line [split $setup_report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set escaped [string map {[ \\[ ] \\]} $name]
    set object  [expr {[string first / $name] >= 0 ? [get_pins $escaped] : [get_ports $escaped]}]
    if {[spare_clock $name $object]} {
        incr spare_clocks
        continue
    }
    tee -quiet -variable path [list report_checks -to $object -format end]
    if {![regexp {slack|MET|VIOLATED} $path]} {
        lappend untimed $name
    }
}
puts "$spare_clocks spare flip-flop clock pins tied low"
if {[llength $untimed]} {
    error "[llength $untimed] endpoints or clock pins are untimed, such as [lrange $untimed 0 4]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $place_dir/grid_$net.rpt
}

check_supply_pins

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $place_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $place_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt

set vt_counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr vt_counts $flavor
        incr cells
    }
}

set summary [open $place_dir/summary.txt w]
puts $summary "design     $design"
puts $summary "wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells      $cells"
puts $summary "slvt_pct   [format %.1f [expr {100.0 * [dict get $vt_counts SL] / $cells}]]"
puts $summary "area_um2   [format %.1f [expr {[rsz::design_area] * 1e12}]]"
close $summary

report_design_area
report_wns
report_tns

write_stage 6_detail
write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog $build_dir/place.v
