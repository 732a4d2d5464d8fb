# ============================================================================
# final.tcl
# Fill, extraction, final checks and products
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 9_eco

# ============================================================================
# Fill
# ============================================================================

# A metal-only stepping keeps the base's fill as it stands.
if {!([info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY) eq "1")} {
    filler_placement $fill_masters
}
global_connect
check_placement -verbose
check_supply_pins

# ============================================================================
# Extraction and timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

# Port budgets follow the extracted tree.
read_constraints
port_budgets

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $place_dir/final_setup.rpt
foreach name [timed_scenes] {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scenes $name > $place_dir/final_hold_$name.rpt
}
if {"shift" in [timed_modes]} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -scenes shift_slow > $place_dir/final_setup_shift.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/final_electrical.rpt
report_clock_latency > $place_dir/final_latency.rpt
report_clock_skew    > $place_dir/final_skew.rpt

# ============================================================================
# Summary
# ============================================================================

set vt_counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr vt_counts $flavor
        incr cells
    }
}

# Utilization of the rows, with and without the spare cells
set row_area 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area  0.0
set spare_area 0.0
set spares     0
set in_clusters 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
        if {[string match spare_c* [$inst getName]]} {
            incr in_clusters
        }
    }
}

set summary [open $place_dir/final_summary.txt w]
puts $summary "design     $design"
puts $summary "wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells      $cells"
puts $summary "slvt_pct   [format %.1f [expr {100.0 * [dict get $vt_counts SL] / $cells}]]"
puts $summary "lvt_pct    [format %.1f [expr {100.0 * [dict get $vt_counts L] / $cells}]]"
puts $summary "area_um2   [format %.1f [expr {[rsz::design_area] * 1e12}]]"
puts $summary "drc        [detailed_route -check_only -output_drc $place_dir/final_drc.rpt]"
puts $summary "wiring     [check_wiring]"

# Reach of the spares: the distance from each register to the nearest
# cluster's flip-flop
set clusters {}
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[string match spare_c* [$inst getName]]} {
        lappend clusters $centre
    } elseif {![string match spare_* [$inst getName]]} {
        lappend registers $centre
    }
}
set farthest 0.0
set beyond 0
foreach register $registers {
    set nearest inf
    foreach cluster $clusters {
        set nearest [expr {min($nearest, hypot([lindex $register 0] - [lindex $cluster 0], [lindex $register 1] - [lindex $cluster 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > 25.0} {
        incr beyond
    }
}
puts $summary "spare_cells      $spares"
puts $summary "cluster_cells    $in_clusters"
puts $summary [format "util_pct         %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $summary [format "util_spare_pct   %.2f" [expr {100.0 * $spare_area / $row_area}]]
puts $summary "spare_clusters   [llength $clusters]"
puts $summary "spare_reach_um   [format %.1f $farthest]"
puts $summary "spare_beyond_25  $beyond"
close $summary

# ============================================================================
# Products
# ============================================================================

write_stage 10_final
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

escape_def_names $build_dir/final.def
