# ============================================================================
# handoff_sdc_check.tcl
# Hand-off constraints read in a plain timing session
# ============================================================================

proc refuse {message} {
    puts "FAIL hand-off constraints $::env(SDC): $message"
    exit 1
}

# Faults are gathered and told together, so that a file read in spite of a
# foreign command still shows what the session made of it.
set faults {}

foreach name {PLATFORM_DIR VT LEVEL NETLIST SDC CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL hand-off constraints: environment variable $name is not set"
        exit 1
    }
}

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(CORNER)
set sdc      $::env(SDC)

if {![dict exists {slow SS typical TT fast FF} $corner]} {
    refuse "no corner named $corner"
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach file [list $::env(NETLIST) $sdc] {
    if {![file exists $file]} {
        refuse "$file is missing"
    }
}

# ============================================================================
# Standard commands only
# ============================================================================

# Every command of the file must be one of SDC's own, so that a reader
# without Tcl procedures, sourced files or this machine's paths takes it.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
    current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs
    get_nets get_pins get_ports group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
    set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
    set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
    set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}

set channel [open $sdc]
set text [read $channel]
close $channel

set statement ""
set number 0
foreach line [split $text \n] {
    incr number
    append statement [string trimright $line \\] " "
    if {[string index $line end] eq "\\"} continue
    set statement [string trim $statement]
    if {$statement ne "" && [string index $statement 0] ne "#"} {
        set command [lindex [regexp -inline {^[^\s\[;]+} $statement] 0]
        if {$command ni $sdc_commands} {
            lappend faults "line $number: $command is no SDC command"
        } elseif {[regexp {(^|[\s\[\{])/[A-Za-z]} $statement]} {
            lappend faults "line $number: a path of this machine"
        }
    }
    set statement ""
}

# ============================================================================
# Libraries and netlist
# ============================================================================

foreach vt $::env(VT) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
}
foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}] {
    read_liberty $lib_dir/$macro.lib
}
foreach file [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
    if {![file exists $file]} {
        refuse "$file is missing"
    }
    read_liberty $file
}

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# ============================================================================
# Constraints
# ============================================================================

# The session holds nothing but the files above, so a file that the
# constraints source is refused rather than read from this machine.
proc source {args} {
    error "the constraints source [lindex $args end], which an integrator does not have"
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts $messages

if {$failed} {
    lappend faults "read_sdc stopped: $message"
}
foreach line [regexp -all -line -inline {^.*(Warning|Error|WARNING|ERROR).*$} $messages] {
    lappend faults "read_sdc: $line"
}
if {[llength $faults]} {
    refuse "not read as standard SDC:\n[join [lrange $faults 0 29] \n]"
}

# ============================================================================
# Reference registers
# ============================================================================

# A budget counts from its reference register's clock arrival, so a
# register that this session does not clock leaves the budget untimed, as a
# register behind a clock gate held open does with the kit's Liberty.
sta::find_timing_paths -path_delay max -group_path_count 1
set unclocked {}
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
    regexp -- {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    foreach property {arrival_max_rise arrival_min_rise} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            lappend unclocked $name
            break
        }
    }
}
if {[llength $unclocked]} {
    refuse "[llength $unclocked] of [llength $references] reference registers are not clocked in this session, such as [lindex $unclocked 0]"
}

# ============================================================================
# Port paths
# ============================================================================

# A search frees the path ends of the one before it, so each is read at once.
set report [open $::env(REPORT) w]
foreach {direction side} {input max input min output max output min} {
    set ports [expr {$direction eq "input" ? [list -from [all_inputs]] : [list -to [all_outputs]]}]
    set ends [find_timing_paths {*}$ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set referenced 0
    set counted 0
    set worst ""
    foreach end $ends {
        if {$direction eq "output" && ![$end is_output_delay]} continue
        if {$direction eq "input" && ![[get_property $end startpoint] is_top_level_port]} continue
        incr counted
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        }
        if {$direction eq "output" && [$end target_clk_path] ne "NULL"} {
            incr referenced
        }
    }
    if {!$counted} {
        close $report
        refuse "no $direction port path is timed ($side)"
    }
    if {$direction eq "output" && !$referenced} {
        close $report
        refuse "no output port path counts from a reference register ($side)"
    }
    set line [format "%-6s %-3s paths %4d  worst slack %9.1f ps  %s to %s" $direction $side $counted {*}$worst]
    puts $report $line
    puts $line
}
puts $report ""
close $report

foreach side {max min} {
    report_checks -from [all_inputs] -path_delay $side -format full_clock_expanded -digits 1 >> $::env(REPORT)
    report_checks -to [all_outputs] -path_delay $side -format full_clock_expanded -digits 1 >> $::env(REPORT)
}

puts "PASS hand-off constraints $sdc at $corner"
