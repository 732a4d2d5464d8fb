# ============================================================================
# port_reference.tcl
# Output budgets counted from sign-off's reference arrival
# ============================================================================

# The router's timer counts an output budget from the reference pin's arrival
# on the capture side, early for setup and late for hold, with credit for
# reconvergence. Sign-off counts it from the arrival on the data's own side,
# late for setup and early for hold, with no credit. Each output delay that
# has a reference pin is therefore set again, on the same pin, shifted by the
# difference at the corner where its check binds: setup at the first corner
# loaded and hold at the last. Input delays are counted alike by both.
#
# The other corner takes the same shift, which is larger than its own, so
# there setup of these ports reads optimistic and hold pessimistic by the
# difference (about 20 ps on the base top, run budget-01). Run it again
# after every read_constraints, which sets the budgets back.
if {![info exists port_reference] || $port_reference ne "signoff"} {
    return
}

proc scene_words {option scene} {
    global corners
    expr {[llength $corners] > 1 ? [list $option $scene] : {}}
}

# Early and late arrival of the clock's rising edge at a pin, in ps
proc reference_arrival {clock pin scene} {
    tee -quiet -variable text [list report_arrival {*}[scene_words -scene $scene] -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]:\n$text"
    }
    list $early $late
}

foreach {side scene} [list max [lindex $corners 0] min [lindex $corners end]] {
    set shifts {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side {*}[scene_words -scenes $scene] \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set reference [$end target_clk_path]
        if {![$end is_output_delay] || $reference eq "NULL"} continue

        set pin   [$reference pin]
        set clock [get_name [$end target_clk]]
        lassign [reference_arrival $clock $pin $scene] early late
        set counted [sta::time_sta_ui [expr {[$end target_clk_delay] + [$end crpr]}]]
        set margin  [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
            set shift [expr {$late - $counted}]
            set delay [expr {$margin - $shift}]
        } else {
            set shift [expr {$counted - $early}]
            set delay [expr {$shift - $margin}]
        }
        set_output_delay -clock $clock -$side $delay -reference_pin $pin [get_ports [get_full_name [$end pin]]]
        lappend shifts $shift
    }
    if {[llength $shifts]} {
        puts [format "port reference: %d output budgets, %s at %s, moved by %.1f to %.1f ps" [llength $shifts] \
                  $side $scene [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
    }
}
