# ============================================================================
# eco.tcl
# Last timing and limit repairs on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 9_route
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ============================================================================
# Violations before
# ============================================================================

# Port budgets count from the mean clock arrival, which the constraints
# find from the parasitics loaded when they are read.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

proc violation_counts {} {
    set setup [sta::total_negative_slack_cmd max]
    set hold  [sta::total_negative_slack_cmd min]
    tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set limit_lines [llength [regexp -all -inline -line {VIOLATED} $limits]]
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui $setup] \
         [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui $hold] $limit_lines
}

set before [violation_counts]
puts "before: setup [lindex $before 0] ps (total [lindex $before 1]), hold [lindex $before 2] ps (total [lindex $before 3]), limit violations [lindex $before 4]"

# ============================================================================
# Repair
# ============================================================================

# Each round sizes or adds cells where a path or a limit still misses at
# either corner, routes the touched nets again and extracts them. A round
# that loses is taken back.
if {[lindex $before 0] < $eco_setup_margin || [lindex $before 2] < $eco_hold_margin || [lindex $before 4] > 0} {
    repair_routed_timing \
        -setup_margin $eco_setup_margin \
        -hold_margin  $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints
} else {
    puts "no repair: every path and limit holds its margin"
}

set after [violation_counts]
puts "after: setup [lindex $after 0] ps (total [lindex $after 1]), hold [lindex $after 2] ps (total [lindex $after 3]), limit violations [lindex $after 4]"

set faults [check_wiring]
puts "wiring faults: $faults"
detailed_route -check_only -output_drc $place_dir/eco_drc.rpt

write_stage 9_eco
