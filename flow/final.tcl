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

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $place_dir/final_setup.rpt
foreach name $corners {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scenes $name > $place_dir/final_hold_$name.rpt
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

set summary [open $place_dir/final_summary.txt w]
puts $summary "design     $design"
puts $summary "wns_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps     [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells      $cells"
puts $summary "slvt_pct   [format %.1f [expr {100.0 * [dict get $vt_counts SL] / $cells}]]"
puts $summary "area_um2   [format %.1f [expr {[rsz::design_area] * 1e12}]]"
puts $summary "drc        [detailed_route -check_only -output_drc $place_dir/final_drc.rpt]"
puts $summary "wiring     [check_wiring]"
close $summary

# ============================================================================
# Products
# ============================================================================

write_stage 10_final
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# The DEF takes brackets as bus bits, so a register named reg[3]$_DFF_P_
# must carry them escaped, or a SPEF written from the DEF no longer finds
# its instances. Port names keep theirs.
proc escape_def_names {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set ports {}
    foreach {- name} [regexp -all -inline -line {^\s*- (\S+) \+ NET } $text] {
        dict set ports $name 1
    }

    set lines {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^(COMPONENTS|NETS|PINS|SPECIALNETS) } $line -> section]} {
        } elseif {[regexp {^END } $line]} {
            set section ""
        } elseif {$section in {COMPONENTS NETS}} {
            set words {}
            set previous ""
            foreach word [split $line " "] {
                if {[string first {[} $word] >= 0 && ![dict exists $ports $word] && $previous in {- (}} {
                    set word [string map {[ \\[ ] \\]} $word]
                }
                lappend words $word
                set previous $word
            }
            set line [join $words " "]
        }
        lappend lines $line
    }

    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

escape_def_names $build_dir/final.def
