# ============================================================================
# route.tcl
# Global and detailed routing with repair on each
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 7_cts
set_extraction_rules_file $platform/rcx_patterns.rules

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment

global_route \
    -congestion_report_file $place_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
port_budgets
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_stage 8_global_route

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc $place_dir/route_drc.rpt \
    -verbose 1

repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  [expr {$hold_margin / 2.0}] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

set faults [check_wiring]
puts "wiring faults: $faults"
set markers [detailed_route -check_only -output_drc $place_dir/route_drc.rpt]

write_stage 9_route
write_db $build_dir/route.odb
