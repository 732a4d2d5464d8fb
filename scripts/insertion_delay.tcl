# ============================================================================
# insertion_delay.tcl
# Core clock insertion delay of every register, flat
# ============================================================================

set check_name       "insertion delay"
set flat_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ============================================================================
# Limits of the specification
# ============================================================================

# The insertion limits hold at the slow corner. The spread between the
# earliest and the latest register is bounded at both corners.
if {$mode ne "func" || $corner ni {slow fast}} {
    refuse "insertion delay is judged in func mode at the slow and fast corners, not $mode at $corner"
}
if {$corner eq "slow"} {
    set total_limit      595.0
    set top_limit        240.0
    set partition_limit  320.0
} else {
    set total_limit      Inf
    set top_limit        Inf
    set partition_limit  Inf
}
# ============================================================================
# Spread bound
# ============================================================================

# A spread between trees harms only the paths that cross between them,
# which pass a partition port. Timed with ideal clocks, these paths keep a
# margin at this corner: hold, and setup at the slow corner. Only paths of
# clk count, since ring_clk has trees of its own. A path whose
# ends lie S apart, with the 5% derates late on one end and early on the
# other, loses at most S plus a tenth of the largest arrival, so the spread
# is held to the margin less that tenth.
set ocv_derate 0.05

proc worst_slack {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return ""
    }
    get_property [lindex $ends 0] slack
}

unset_propagated_clock [all_clocks]
set crossing_margin Inf
set crossing_sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach {instance level} $partitions {
    set ports [get_pins $instance/* -filter "direction != internal"]
    foreach side $crossing_sides {
        set slack [worst_slack $side -through $ports -from [all_registers -clock clk] -to [all_registers -clock clk -data_pins]]
        if {$slack eq ""} {
            refuse "no register path passes the ports of $instance"
        }
        dict set crossing_slacks $instance $side $slack
        set crossing_margin [expr {min($crossing_margin, $slack)}]
    }
}
set_propagated_clock [all_clocks]

# ============================================================================
# Arrivals
# ============================================================================

# The insertion delay of a pin is taken midway between its early and late
# rising arrivals, which takes the 5% derates back out.
proc insertion {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc summary {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}]
}

# Registers of clk, without SRAMs and clock gates
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend registers $pin
}

# ============================================================================
# Limits and report
# ============================================================================

proc evaluate {} {
    global registers partitions total_limit top_limit partition_limit crossing_margin ocv_derate
    set found {}
    foreach pin $registers {
        set instance [lindex [split [get_full_name $pin] /] 0]
        dict lappend found [expr {[dict exists $partitions $instance] ? $instance : "top"}] [insertion $pin]
    }

    # A partition's clk port is a hierarchical pin with no arrival of its
    # own, so it is timed at the earliest cell input on the net behind it.
    set ports {}
    foreach {instance level} $partitions {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            lappend loads [insertion $pin]
        }
        if {![llength $loads]} {
            refuse "nothing is clocked behind $instance/clk"
        }
        dict set ports $instance [tcl::mathfunc::min {*}$loads]
    }

    set problems {}
    set lines {}
    set everything {}
    foreach level [concat top [dict keys $ports]] {
        if {![dict exists $found $level]} {
            refuse "no register of clk found in $level"
        }
        set values [dict get $found $level]
        lassign [summary $values] high low mean
        set everything [concat $everything $values]
        set line [format "%-9s  %6d  %8.1f  %8.1f  %8.1f" $level [llength $values] $high $low $mean]
        if {$high > $total_limit} {
            lappend problems "$level [format %.1f $high] ps over $total_limit"
        }
        if {$level ne "top"} {
            set port   [dict get $ports $level]
            set inside [lmap value $values {expr {$value - $port}}]
            lassign [summary $inside] inside_high inside_low inside_mean
            append line [format "  %8.1f  %8.1f  %8.1f  %8.1f" $port $inside_high $inside_low $inside_mean]
            if {$port > $top_limit} {
                lappend problems "$level clk port [format %.1f $port] ps over $top_limit"
            }
            if {$inside_high > $partition_limit} {
                lappend problems "inside $level [format %.1f $inside_high] ps over $partition_limit"
            }
        }
        lappend lines $line
    }
    lassign [summary $everything] high low
    set spread_limit [expr {$crossing_margin - 2.0 * $ocv_derate * $high}]
    if {$high - $low > $spread_limit} {
        lappend problems "spread [format %.1f [expr {$high - $low}]] ps over [format %.1f $spread_limit]"
    }
    dict create lines $lines problems $problems all [summary $everything] count [llength $everything] \
        ports [lsort -real [dict values $ports]] spread_limit $spread_limit
}

set result [evaluate]
lassign [dict get $result all] high low mean
set ports [dict get $result ports]
set spread_limit [format %.1f [dict get $result spread_limit]]

set report [open $reports/insertion_delay_$corner.rpt w]
puts $report "insertion delay of clk at the $corner corner, $stage netlists, in ps"
puts $report ""
puts $report [format "%-9s  %6s  %8s  %8s  %8s  %8s  %8s  %8s  %8s" \
                  level registers max min mean port "in max" "in min" "in mean"]
puts $report [join [dict get $result lines] \n]
puts $report ""
puts $report [format "all        %6d  %8.1f  %8.1f  %8.1f" [dict get $result count] $high $low $mean]
puts $report "spread between the earliest and latest register: [format %.1f [expr {$high - $low}]] ps (limit $spread_limit)"
puts $report ""
puts $report "least slack through partition ports with ideal clocks, in ps"
dict for {instance slacks} $crossing_slacks {
    puts $report [format "%-9s  %s" $instance [join [lmap {side slack} $slacks {format "%s %.1f" [dict get {max setup min hold} $side] $slack}] {  }]]
}
puts $report [format "spread limit: %.1f - 2 x %.2f x %.1f = %s ps" $crossing_margin $ocv_derate $high $spread_limit]
close $report

set total_text [expr {$corner eq "slow" ? "limit $total_limit" : "not judged at $corner"}]
set figure "max [format %.1f $high] ps ($total_text), min [format %.1f $low], mean [format %.1f $mean],\
            spread [format %.1f [expr {$high - $low}]] ps (limit $spread_limit),\
            clk ports [format %.1f [lindex $ports 0]] to [format %.1f [lindex $ports end]] ps"
set problems [dict get $result problems]
if {!$clocks_propagated} {
    lappend problems "the $stage netlists have no clock tree"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set detail  [expr {[llength $problems] ? " ([join $problems {, }])" : ""}]
puts "$verdict insertion delay $corner ($stage): $figure$detail"

# ============================================================================
# Self-test
# ============================================================================

# The root clock gate of fec_stats given a delay of 400 ps must make the
# check fail on the spread, and at the slow corner inside fec_stats too.
set self_test_passed 1
if {[setting SELF_TEST 0]} {
    set gate u_stats/u_root_gate.u_cell
    set_assigned_delay -cell -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] 400
    set found    [dict get [evaluate] problems]
    set spread   [lsearch -all -inline $found "spread *"]
    set inside   [lsearch -all -inline $found "inside u_stats *"]
    set problems [concat $spread $inside]
    set caught   [expr {[llength $spread] > 0 && ($corner ne "slow" || [llength $inside] > 0)}]
    set self_test_passed $caught
    puts "[expr {$caught ? "PASS" : "FAIL"}] self-test insertion delay, $gate given 400 ps:\
          [expr {$caught ? "caught ([join $problems {, }])" : "not caught"}]"
}

if {$verdict ne "PASS" || !$self_test_passed} {
    exit 1
}
