# ============================================================================
# flat_timing.tcl
# Whole block timed flat at one corner and mode
# ============================================================================

# A check that cannot read its inputs fails and names them.
if {![info exists check_name]} {
    set check_name "flat timing"
}

proc refuse {message} {
    puts "FAIL $::check_name: $message"
    exit 1
}

foreach name {PLATFORM_DIR VT MODE CORNER REPORTS} {
    if {![info exists ::env($name)]} {
        refuse "environment variable $name is not set"
    }
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set mode       $::env(MODE)
set corner     $::env(CORNER)
set reports    [file normalize $::env(REPORTS)]
set build      [file normalize [setting BUILD_ROOT build]]
set stage      [setting STAGE final]
set parasitics [file normalize [setting PARASITICS $build]]
set root       [file dirname [file dirname [file normalize [info script]]]]

file mkdir $reports

#                 instance   level
set partitions {
                  u_slice0   fec_slice
                  u_slice1   fec_slice
                  u_slice2   fec_slice
                  u_slice3   fec_slice
                  u_stats    fec_stats
}
set levels {fec_slice fec_stats dunite_fec}

# ============================================================================
# Libraries
# ============================================================================

# One corner is loaded a session. With several loaded, the timer has given
# every corner the clock-to-output of the first.
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    refuse "no corner named $corner"
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach vt $::env(VT) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
}

# The SRAMs have a typical view only, which serves every corner.
set sram_masters {fakeram7_128x64 fakeram_256x64}
foreach macro $sram_masters {
    read_lef     $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The partitions enter as their own netlists, not as views, so that the
# top's module hierarchy holds every register of the block.
foreach level $levels {
    set netlist $build/$level/$stage.v
    if {![file exists $netlist]} {
        refuse "$netlist is missing"
    }
    read_verilog $netlist
}
link_design -hier dunite_fec

set spef $parasitics/dunite_fec/$stage.spef
if {![file exists $spef]} {
    refuse "$spef is missing"
}
read_spef $spef
foreach {instance level} $partitions {
    set spef $parasitics/$level/$stage.spef
    if {![file exists $spef]} {
        refuse "$spef is missing"
    }
    read_spef -path $instance $spef
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean clock arrival, which the constraints take
# from the built tree. Placed netlists have no tree and keep ideal clocks.
set clocks_propagated [expr {$stage ne "place"}]
if {$clocks_propagated} {
    set ::clock_tree_built 1
}

set sdc $root/[setting CONSTRAINTS constraints/dunite_fec]/$mode.sdc
if {![file exists $sdc]} {
    refuse "$sdc is missing"
}
tee -quiet -variable messages [list read_sdc $sdc]
puts $messages
set unmatched [regexp -all -line -inline {^.*(not found|no valid objects|does nothing).*$} $messages]
if {[llength $unmatched]} {
    refuse "the constraints name objects that the flat netlist lacks:\n[join $unmatched \n]"
}
if {$clocks_propagated} {
    set_propagated_clock [all_clocks]
}

# The top's own constraints meet no SRAM, so the doubled derate that the
# partitions give their typical-only SRAM views is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Other checks read the block through this file and stop here.
if {[info exists flat_design_only] && $flat_design_only} {
    return
}

# ============================================================================
# Coverage of parasitics and constraints
# ============================================================================

# A driver without parasitics counts only where it drives a load and is not
# a tie cell or a buffer of one.
proc tied {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match TIE* $master]} {
        return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
        return 0
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
            return 1
        }
    }
    return 0
}

tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    if {![tied $pin]} {
        lappend missing $name
    }
}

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

# An endpoint that check_setup lists counts as untimed only if no path
# reaches it with a required time, since a set_max_delay alone bounds the
# reset synchronizers.
tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock}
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

# ============================================================================
# Slack
# ============================================================================

# Setup is judged at the slow corner and hold at every corner, on paths
# between registers and SRAMs. Port paths are reported only: their budgets
# count from a mean clock arrival, which this session takes over every
# register of the block and the top's own sign-off over the top's
# registers alone, and the sign-off command judges them there.
set judge_setup [expr {$corner eq "slow"}]
set registers   [all_registers]
set data_pins   [all_registers -data_pins]

proc worst_slack {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

proc failing_endpoints {side} {
    global registers data_pins
    llength [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1 \
                 -from $registers -to $data_pins]
}

proc slack_text {value} {
    expr {$value eq "" ? "none" : [format %+.1f $value]}
}

proc evaluate {} {
    global judge_setup partitions registers data_pins
    set internal [list -from $registers -to $data_pins]
    set result [dict create setup [worst_slack max {*}$internal] hold [worst_slack min {*}$internal]]

    # Paths through the ports of each partition, which its own sign-off
    # times only against the models of its neighbours
    set edges {}
    foreach {instance level} $partitions {
        set ports [get_pins $instance/* -filter "direction != internal"]
        dict set edges $instance [list [worst_slack max -through $ports {*}$internal] \
                                      [worst_slack min -through $ports {*}$internal]]
    }
    dict set result edges $edges

    set misses {}
    if {$judge_setup && [dict get $result setup] ne "" && [dict get $result setup] < 0} {
        lappend misses setup
    }
    if {[dict get $result hold] ne "" && [dict get $result hold] < 0} {
        lappend misses hold
    }
    dict set result misses $misses
    return $result
}

set result [evaluate]
set failing [list [failing_endpoints max] [failing_endpoints min]]
set port_slacks [list [worst_slack max -from [all_inputs]] [worst_slack min -from [all_inputs]] \
                     [worst_slack max -to [all_outputs]] [worst_slack min -to [all_outputs]]]

# ============================================================================
# Reports
# ============================================================================

set report_file $reports/flat_${mode}_${corner}.rpt
set report [open $report_file w]
puts $report "flat timing, mode $mode, corner $corner, $stage netlists"
puts $report ""
puts $report "paths between registers and SRAMs, in ps"
puts $report [format "%-10s  %12s  %12s" "" setup hold]
puts $report [format "%-10s  %12s  %12s" "all" [slack_text [dict get $result setup]] [slack_text [dict get $result hold]]]
dict for {instance slacks} [dict get $result edges] {
    puts $report [format "%-10s  %12s  %12s" $instance {*}[lmap value $slacks {slack_text $value}]]
}
puts $report "failing endpoints: setup [lindex $failing 0], hold [lindex $failing 1]"
puts $report ""
puts $report "port paths, reported and not judged, in ps"
puts $report [format "%-10s  %12s  %12s" inputs {*}[lmap value [lrange $port_slacks 0 1] {slack_text $value}]]
puts $report [format "%-10s  %12s  %12s" outputs {*}[lmap value [lrange $port_slacks 2 3] {slack_text $value}]]
puts $report ""
puts $report "unannotated drivers with loads: [llength $missing] [lrange $missing 0 9]"
puts $report "untimed endpoints: [llength $untimed] [lrange $untimed 0 9]"
puts $report "spare flip-flop clock pins tied low: $spare_clocks"
close $report

report_checks -path_delay max -from $registers -to $data_pins -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -from $registers -to $data_pins -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -digits 1 >> $report_file

set edge_setup [lmap {instance slacks} [dict get $result edges] {lindex $slacks 0}]
set edge_hold  [lmap {instance slacks} [dict get $result edges] {lindex $slacks 1}]
set edge_setup [lsort -real [lsearch -all -inline -not $edge_setup ""]]
set edge_hold  [lsort -real [lsearch -all -inline -not $edge_hold ""]]

set figures "setup [slack_text [dict get $result setup]] ps ([lindex $failing 0] failing)"
if {!$judge_setup} {
    set figures "setup not judged at $corner"
}
append figures ", hold [slack_text [dict get $result hold]] ps ([lindex $failing 1] failing)"
append figures ", through partition ports setup [slack_text [lindex $edge_setup 0]] and hold [slack_text [lindex $edge_hold 0]] ps"
set port_hold [lsort -real [lsearch -all -inline -not [list [lindex $port_slacks 1] [lindex $port_slacks 3]] ""]]
append figures "; port paths, not judged, hold [slack_text [lindex $port_hold 0]] ps"

set problems [dict get $result misses]
if {[llength $missing]} {
    lappend problems "[llength $missing] drivers without parasitics"
}
if {[llength $untimed]} {
    lappend problems "[llength $untimed] untimed endpoints"
}
if {[dict get $result setup] eq "" || [dict get $result hold] eq ""} {
    lappend problems "no timed path"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set detail  [expr {[llength $problems] ? " ([join $problems {, }])" : ""}]
puts "$verdict flat timing $mode $corner ($stage): $figures$detail"

# ============================================================================
# Self-test
# ============================================================================

# A late data net into the worst setup endpoint, and a late capture clock
# at the worst hold endpoint, must each make the check fail.
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    lindex [get_pins -of_objects $net -filter "direction == output"] 0
}

set self_test_passed 1
if {[setting SELF_TEST 0]} {
    set cases {}
    if {$judge_setup} {
        set end  [lindex [find_timing_paths -path_delay max -sort_by_slack -from $registers -to $data_pins] 0]
        set pin  [get_property $end endpoint]
        set late [expr {max([dict get $result setup], 0.0) + 100.0}]
        lappend cases setup "net into [get_full_name $pin] delayed by [format %.0f $late] ps" \
            [list set_assigned_delay -net -max -from [driver_of $pin] -to $pin $late]
    }
    set end   [lindex [find_timing_paths -path_delay min -sort_by_slack -from $registers -to $data_pins] 0]
    set data  [get_property $end endpoint]
    set clock [get_pins -of_objects [get_cells -of_objects $data] -filter "is_register_clock"]
    set late  [expr {max([dict get $result hold], 0.0) + 100.0}]
    if {$clocks_propagated} {
        set change [list set_assigned_delay -net -from [driver_of $clock] -to $clock $late]
    } else {
        set change [list set_clock_latency $late $clock]
    }
    lappend cases hold "clock of [get_full_name $data] delayed by [format %.0f $late] ps" $change

    # The slack must also fall by most of the delay added, so that a miss
    # that was there before does not count.
    foreach {expected title change} $cases {
        {*}$change
        set changed [evaluate]
        set caught [expr {$expected in [dict get $changed misses] &&
                          [dict get $changed $expected] < [dict get $result $expected] - 50.0}]
        set self_test_passed [expr {$self_test_passed && $caught}]
        puts "[expr {$caught ? "PASS" : "FAIL"}] self-test flat timing $mode $corner, $title:\
              [expr {$caught ? "caught" : "not caught"}], $expected [slack_text [dict get $changed $expected]] ps"
    }
}

if {$verdict ne "PASS" || !$self_test_passed} {
    exit 1
}
