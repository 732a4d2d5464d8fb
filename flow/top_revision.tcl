# ============================================================================
# top_revision.tcl
# Stepping field of the routed top, changed in metal
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set base_dir [file normalize $::env(BASE_DIR)]

set ::clock_tree_built 1
read_db $base_dir/final.odb
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# The base reads stepping 0x01 and the second stepping 0x02.
set base_stepping 0x01
set stepping      0x02

# ============================================================================
# Procedures
# ============================================================================

proc revision_tie {bit level} {
    global block
    set tie [$block findInst "u_registers.g_revision\[$bit\].u_cell.u_tie_$level"]
    if {$tie eq "NULL"} {
        error "no tie-$level cell for revision bit $bit"
    }
    return $tie
}

proc revision_net {bit kind} {
    global block
    set net [$block findNet "u_registers.revision_$kind\[$bit\]"]
    if {$net eq "NULL"} {
        error "no $kind net for revision bit $bit"
    }
    return $net
}

proc tie_output {tie} {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$tie getName] has no output"
}

# A bit reads 1 when the tie-high cell drives its value net and the tie-low
# cell its complement, and 0 the other way round. Any other wiring is an
# error, because the read logic would then see neither value.
proc read_bit {bit} {
    set high  [[tie_output [revision_tie $bit high]] getNet]
    set low   [[tie_output [revision_tie $bit low]] getNet]
    set value [revision_net $bit value]
    set complement [revision_net $bit complement]
    if {$high eq $value && $low eq $complement} {
        return 1
    }
    if {$high eq $complement && $low eq $value} {
        return 0
    }
    error "revision bit $bit is wired to neither value"
}

proc read_stepping {} {
    global revision_bits
    set field 0
    for {set bit 0} {$bit < $revision_bits} {incr bit} {
        set field [expr {$field | ([read_bit $bit] << $bit)}]
    }
    return $field
}

# Both ties and both nets carry dont_touch from the floorplan, which the
# database enforces on every connection, so it is lifted only for the swap.
proc swap_bit {bit} {
    set ties  [list [revision_tie $bit high] [revision_tie $bit low]]
    set nets  [list [[tie_output [lindex $ties 0]] getNet] [[tie_output [lindex $ties 1]] getNet]]
    foreach object [concat $ties $nets] {
        $object setDoNotTouch 0
    }
    foreach tie $ties {
        [tie_output $tie] disconnect
    }
    [tie_output [lindex $ties 0]] connect [lindex $nets 1]
    [tie_output [lindex $ties 1]] connect [lindex $nets 0]
    foreach object [concat $ties $nets] {
        $object setDoNotTouch 1
    }
    return $nets
}

proc cell_record {} {
    global block
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# ============================================================================
# Change
# ============================================================================

set before_field [read_stepping]
if {$before_field != $base_stepping} {
    error [format "the base top reads stepping 0x%02X, not 0x%02X" $before_field $base_stepping]
}

# A tie or net without dont_touch was open to repair in the base flow.
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    foreach level {high low} {
        set tie [revision_tie $bit $level]
        foreach object [list $tie [[tie_output $tie] getNet]] {
            if {![$object isDoNotTouch]} {
                error "[$object getName] of revision bit $bit lacks dont_touch in the base"
            }
        }
    }
}
set before_cells [cell_record]

global_route -start_incremental

set touched {}
set moved_bits {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    if {(($base_stepping ^ $stepping) >> $bit) & 1} {
        lappend touched {*}[swap_bit $bit]
        lappend moved_bits $bit
    }
}

set after_field [read_stepping]
if {$after_field != $stepping} {
    error [format "the changed top reads stepping 0x%02X, not 0x%02X" $after_field $stepping]
}
puts [format "stepping 0x%02X to 0x%02X, bits %s moved" $before_field $after_field [join $moved_bits ", "]]

# No cell may be added, removed, resized, moved or turned.
set after_cells [cell_record]
if {[dict size $after_cells] != [dict size $before_cells]} {
    error "the change left [dict size $after_cells] cells, not [dict size $before_cells]"
}
dict for {name place} $before_cells {
    if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $place} {
        error "cell $name changed"
    }
}

# ============================================================================
# Routing
# ============================================================================

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route \
    -output_drc $place_dir/top_revision_drc.rpt \
    -verbose 1

set unrouted [lmap net $touched {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "nets left without wires: $unrouted"
}

drt::check_drc -output_file $place_dir/top_revision_drc.rpt
set report  [open $place_dir/top_revision_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "rule violations: $markers"

# ============================================================================
# Extraction and timing
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
read_constraints

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $place_dir/final_setup.rpt
foreach name $corners {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scenes $name > $place_dir/final_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/final_electrical.rpt

set summary [open $place_dir/top_revision_summary.txt w]
puts $summary [format "stepping_before    0x%02X" $before_field]
puts $summary [format "stepping_after     0x%02X" $after_field]
puts $summary "bits_moved         [join $moved_bits ,]"
puts $summary "cells_added        0"
puts $summary "cells_moved        0"
puts $summary "nets_rerouted      [llength $touched]"
puts $summary "wns_ps             [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "hold_ps            [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "drc_violations     $markers"
close $summary

# ============================================================================
# Products
# ============================================================================

write_stage 10_final
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
escape_def_names $build_dir/final.def
