# ============================================================================
# cts.tcl
# Clock trees, port budgets on the tree, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_detail

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# ============================================================================
# Clock trees
# ============================================================================

# The platform prices clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, which have about 19.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf         $clock_root_buffer \
    -buf_list         $clock_buffers \
    -max_sink_slew    $clock_sink_slew \
    -max_slew         $clock_max_slew \
    -max_skew         $clock_skew \
    -apply_ndr        root_only

# A partition whose tree is much shorter than a slice's takes delay cells
# at its clock port, since its registers would otherwise come far earlier
# than the rest of the chip's and widen the spread across levels.
if {[info exists clock_port_delay]} {
    set index 0
    foreach cell $clock_port_delay {
        set net [[[ord::get_db_block] findBTerm clk] getNet]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -buffer_name clock_port_delay_$index -net_name clock_port_delay_$index
        incr index
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clock_port_delay_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
}

# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree stands.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
port_budgets

# ============================================================================
# Repair
# ============================================================================

# A port listed here keeps its net free of repair cells, so that hold cells
# for some of its loads go on their own branch. Its path into the other
# clock's synchronizer is bounded by a maximum delay in shift mode, which
# the flow does not time. The flag stays for every later stage.
if {[info exists hold_free_ports]} {
    set_dont_touch [get_nets -of_objects [get_ports $hold_free_ports]]
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin 0

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set reports $place_dir
report_clock_skew                                                > $reports/cts_skew.rpt
report_clock_latency                                             > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -digits 1     > $reports/cts_setup.rpt
foreach name [timed_scenes] {
    report_checks -path_delay min -group_path_count 10 -digits 1 -scenes $name > $reports/cts_hold_$name.rpt
}
if {"shift" in [timed_modes]} {
    report_checks -path_delay max -group_path_count 20 -digits 1 -scenes shift_slow > $reports/cts_setup_shift.rpt
}

report_clock_skew
report_design_area
report_wns
report_tns
report_worst_slack -min
foreach name [timed_scenes] {
    report_checks -path_delay min -scenes $name -format end -group_path_count 1
}

write_stage 7_cts
write_db $build_dir/cts.odb
