# ============================================================================
# idle_power.tcl
# Standard-cell power of the idle and workload runs
# ============================================================================

set check_name       "idle power"
set flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

foreach name {WORKLOAD_ACTIVITY IDLE_ACTIVITY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        refuse "the activity file $name is missing"
    }
}

# Idle standard-cell power may be at most this share of full load.
set idle_limit 0.15

# ============================================================================
# Power of one run
# ============================================================================

# design_power gives internal, switching, leakage and total power of the
# groups total, sequential, combinational, clock, macro and pad, in turn.
# The SRAMs are the macro group, and standard cells are the other three.
proc cell_power {activity} {
    set handle [open $activity]
    set listed [regexp -all {\(T0 } [read $handle]]
    close $handle
    tee -quiet -variable messages [list read_saif -scope activity $activity]
    if {![regexp {Annotated (\d+) pin activities} $messages -> pins] || $pins != $listed || $pins == 0} {
        refuse "$activity lists $listed pins, of which the design took [expr {[info exists pins] ? $pins : 0}]:\n$messages"
    }
    set groups [sta::design_power [sta::cmd_scene]]
    set cells  0.0
    foreach group {1 2 3} {
        set cells [expr {$cells + [lindex $groups [expr {4 * $group + 3}]]}]
    }
    list $pins $cells [lindex $groups 19]
}

lassign [cell_power $::env(WORKLOAD_ACTIVITY)] workload_pins workload_power workload_sram

# Per-instance table of the workload run, in the sign-off's instances.tsv
# layout, written while its activity is the one loaded.
set table_file [setting POWER_TABLE ""]
if {$table_file ne ""} {
    set table [open $table_file w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set rows 0
    foreach instance [sta::network_leaf_instances] {
        incr rows
        set name [string map {\\ {}} [get_full_name $instance]]
        set cell [get_property $instance ref_name]
        puts $table [join [list $name $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
    }
    close $table
    puts "workload instances: $rows rows written to $table_file"
}

lassign [cell_power $::env(IDLE_ACTIVITY)] idle_pins idle_power idle_sram

# Both files must name the same pins, so that the second replaces every
# activity that the first set.
if {$workload_pins != $idle_pins} {
    refuse "the workload annotates $workload_pins pins and the idle run $idle_pins"
}

proc milliwatts {watts} {
    format %.3f [expr {$watts * 1e3}]
}

if {$workload_power <= 0.0} {
    refuse "the workload run has no standard-cell power"
}
set ratio [expr {$idle_power / $workload_power}]
set report [open $reports/idle_power.rpt w]
puts $report "standard-cell power at the $corner corner, $stage netlists, $idle_pins pins annotated"
puts $report ""
puts $report [format "%-10s  %14s  %14s" run "cells (mW)" "SRAMs (mW)"]
puts $report [format "%-10s  %14s  %14s" workload [milliwatts $workload_power] [milliwatts $workload_sram]]
puts $report [format "%-10s  %14s  %14s" idle [milliwatts $idle_power] [milliwatts $idle_sram]]
puts $report ""
puts $report "power of the idle run, the last read"
close $report
report_power >> $reports/idle_power.rpt
report_power -highest_power_instances 20 >> $reports/idle_power.rpt

set verdict [expr {$ratio <= $idle_limit ? "PASS" : "FAIL"}]
puts "$verdict idle power ($stage, $corner): idle [milliwatts $idle_power] mW, workload [milliwatts $workload_power] mW\
      of standard cells, ratio [format %.1f [expr {100.0 * $ratio}]]% (limit [format %.0f [expr {100.0 * $idle_limit}]]%)"

# ============================================================================
# Self-test
# ============================================================================

# An idle run whose clock gates all stay open must fail.
set self_test_passed 1
if {[info exists ::env(OPEN_GATES_ACTIVITY)]} {
    lassign [cell_power $::env(OPEN_GATES_ACTIVITY)] open_pins open_power
    set open_ratio [expr {$open_power / $workload_power}]
    set caught [expr {$open_ratio > $idle_limit}]
    set self_test_passed $caught
    puts "[expr {$caught ? "PASS" : "FAIL"}] self-test idle power, every clock gate held open in the idle run:\
          [expr {$caught ? "caught at" : "not caught at"}] [format %.1f [expr {100.0 * $open_ratio}]]%"
}

if {$verdict ne "PASS" || !$self_test_passed} {
    exit 1
}
