# ============================================================================
# eco.tcl
# Last timing and limit repairs on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 9_route
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# A metal-only stepping may add, size or move no cell, so there the stage
# repairs nothing and fails on any miss that repair would have to mend.
set metal_only [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY) eq "1"}]

# ============================================================================
# Violations before
# ============================================================================

# Port budgets count from the mean clock arrival, which the constraints
# find from the parasitics loaded when they are read.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
port_budgets

proc violation_counts {} {
    set setup [sta::total_negative_slack_cmd max]
    set hold  [sta::total_negative_slack_cmd min]
    tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set limit_lines [llength [regexp -all -inline -line {VIOLATED} $limits]]
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui $setup] \
         [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui $hold] $limit_lines
}

# ============================================================================
# Port register balance
# ============================================================================

proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc is_clock_buffer {inst} {
    expr {$inst ne "" && [regexp {^BUF} [[$inst getMaster] getName]]}
}

proc clock_sinks {buffer} {
    set sinks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[is_clock_buffer $inst]} {
            lappend sinks {*}[clock_sinks $inst]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

# Late arrivals at the slow corner carry the constraints' 5% late derate,
# which the partitions' recorded inside delays do not.
set late_derate 1.05

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The largest subtree above a register whose every register is early
proc early_subtree {register early} {
    set top [clock_driver [$register findITerm CLK]]
    while {[is_clock_buffer $top]} {
        set parent [clock_driver [$top findITerm A]]
        if {![is_clock_buffer $parent]} {
            break
        }
        foreach sink [clock_sinks $parent] {
            if {$sink ni $early} {
                return $top
            }
        }
        set top $parent
    }
    return $top
}

# The inside delay of each partition, from the clk pin to the mean of its
# registers, as its views recorded it at the slow corner
proc partition_inside {block} {
    global build_dir block_views
    set record [file dirname $build_dir]/$block/$block_views/clock_slow.tcl
    if {![file exists $record]} {
        error "$record is missing"
    }
    source $record
    return $clock_inside
}

# A buffer goes in ahead of each early subtree in each round, and only
# the buffers move in legalization. The nets whose pins changed lose their wires, and the
# router takes them again. Every register of clk in the top is balanced,
# the port registers among them. A partition's clk pin is delayed by a
# buffer while that brings its registers no later than the top's mean and
# keeps the pin within its split.
if {[info exists port_clock_tolerance] && !$metal_only} {
    set registers {}
    foreach cell [all_registers -clock clk -edge_triggered -cells] {
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || $master in $block_masters} continue
        lappend registers $inst
    }

    set partition_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $block_masters} {
            dict set partition_pins [$inst getName] [partition_inside [$master getName]]
        }
    }

    # The tree builder balances a partition's clk pin like a register, so
    # the pin can arrive later than its split allows. Such a pin moves up
    # its branch to the nearest buffer input whose arrival leaves the split
    # a step of margin, and the rounds below delay it again if its
    # registers then come early.
    set moved {}
    dict for {instance inside} $partition_pins {
        set pin [[[ord::get_db_block] findInst $instance] findITerm clk]
        set arrival [get_property [get_pins $instance/clk] arrival_max_rise]
        if {$arrival / $late_derate <= $partition_clock_limit} continue
        set driver [clock_driver $pin]
        while {[is_clock_buffer $driver]} {
            set input [get_property [get_pins [$driver getName]/A] arrival_max_rise]
            if {$input / $late_derate + $clock_delay_step <= $partition_clock_limit} {
                puts [format "partition %s: clk pin at %.1f ps moves to the input of %s at %.1f ps" \
                          $instance $arrival [$driver getName] $input]
                lappend moved [$pin getNet] [[$driver findITerm A] getNet]
                $pin disconnect
                $pin connect [[$driver findITerm A] getNet]
                break
            }
            set driver [clock_driver [$driver findITerm A]]
        }
        if {![is_clock_buffer $driver]} {
            error "partition $instance: no buffer of its clk branch arrives within the split"
        }
    }
    if {[llength $moved]} {
        global_route -start_incremental
        foreach net [lsort -unique $moved] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $place_dir/balance_drc.rpt -verbose 0
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        read_constraints
        port_budgets
    }

    for {set round 0} {$round < $port_clock_rounds} {incr round} {
        set arrivals {}
        foreach register $registers {
            dict set arrivals $register [clock_arrival $register]
        }
        set mean_arrival [mean [dict values $arrivals]]
        set early [dict keys [dict filter $arrivals script {register arrival} {
            expr {$arrival < $mean_arrival - $port_clock_tolerance}
        }]]
        puts [format "top registers: mean clock arrival %.1f ps, %d earlier than %.1f ps" \
                  $mean_arrival [llength $early] [expr {$mean_arrival - $port_clock_tolerance}]]

        set late_pins {}
        dict for {instance inside} $partition_pins {
            set clk_arrival [get_property [get_pins $instance/clk] arrival_max_rise]
            set registers_arrival [expr {$clk_arrival + $late_derate * $inside}]
            set room [expr {$partition_clock_limit - $clk_arrival / $late_derate}]
            puts [format "partition %s: clk pin %.1f ps, registers %.1f ps, %.1f ps below the pin limit" \
                      $instance $clk_arrival $registers_arrival $room]
            if {$registers_arrival + $clock_delay_step <= $mean_arrival && $room > $clock_delay_step} {
                lappend late_pins $instance
            }
        }
        if {![llength $early] && ![llength $late_pins]} {
            break
        }

        set subtrees {}
        foreach register $early {
            set top [early_subtree $register $early]
            if {[is_clock_buffer $top] && $top ni $subtrees} {
                lappend subtrees $top
            }
        }

        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }

        global_route -start_incremental
        set touched {}
        foreach top $subtrees {
            set sinks [lmap sink [clock_sinks $top] {expr {[dict exists $arrivals $sink] ? $sink : [continue]}}]
            set lag   [expr {$mean_arrival - [mean [lmap sink $sinks {dict get $arrivals $sink}]]}]
            puts [format "top registers: a buffer ahead of %s, %d registers %.1f ps early" \
                      [$top getName] [llength $sinks] $lag]
            lappend touched [[$top findITerm A] getNet]
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$top getName]/A] \
                -buffer_name clock_delay -net_name clock_delay
            lappend touched [[$top findITerm A] getNet]
        }
        foreach instance $late_pins {
            puts "partition $instance: a buffer ahead of its clk pin"
            set pin [[[ord::get_db_block] findInst $instance] findITerm clk]
            lappend touched [$pin getNet]
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $instance/clk] \
                -buffer_name clock_delay -net_name clock_delay
            lappend touched [$pin getNet]
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach net [lsort -unique $touched] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $place_dir/balance_drc.rpt -verbose 0

        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        read_constraints
        port_budgets
    }
}

# ============================================================================
# Scan enable
# ============================================================================

# The router's timer gives scan_en, held by case analysis, no transition, so
# repair never sees the slew of its tree. Where a level asks for it, the
# tree's limits are repaired here with the case lifted, and the constraints
# are read again after it.
if {[info exists repair_scan_enable] && $repair_scan_enable && !$metal_only} {
    unset_case_analysis [get_ports scan_en]
    set free [violation_counts]
    puts "scan_en free: limit violations [lindex $free 4]"
    if {[lindex $free 4] > 0} {
        repair_routed_timing \
            -setup_margin $eco_setup_margin \
            -hold_margin  $eco_hold_margin \
            -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        set free [violation_counts]
        puts "scan_en free after repair: limit violations [lindex $free 4]"
    }
    read_constraints
    port_budgets
}

set before [violation_counts]
puts "before: setup [lindex $before 0] ps (total [lindex $before 1]), hold [lindex $before 2] ps (total [lindex $before 3]), limit violations [lindex $before 4]"

# ============================================================================
# Repair
# ============================================================================

# Each round sizes or adds cells where a path or a limit still misses at
# either corner, routes the touched nets again and extracts them. A round
# that loses is taken back.
if {$metal_only} {
    puts "no repair: metal-only stepping"
    if {[lindex $before 0] < 0 || [lindex $before 2] < 0 || [lindex $before 4] > 0} {
        error "the metal-only stepping misses setup, hold or a limit, which only new or resized cells could mend"
    }
} elseif {[lindex $before 0] < $eco_setup_margin || [lindex $before 2] < $eco_hold_margin || [lindex $before 4] > 0} {
    repair_routed_timing \
        -setup_margin $eco_setup_margin \
        -hold_margin  $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints
    port_budgets
} else {
    puts "no repair: every path and limit holds its margin"
}

set after [violation_counts]
puts "after: setup [lindex $after 0] ps (total [lindex $after 1]), hold [lindex $after 2] ps (total [lindex $after 3]), limit violations [lindex $after 4]"

# ============================================================================
# Power recovery
# ============================================================================

# Cells whose margin the second stepping spends in metal alone: the fan-in
# of the registers that recovery_reserve_cones names, up to registers and
# ports, the ECO's hooks and taps, and the fan-in of the registers on the
# clock leaf that the flags join
proc recovery_reserves {} {
    global recovery_reserve_cones recovery_reserve_leaf flow_dir
    set block [ord::get_db_block]
    set ends {}
    if {[info exists recovery_reserve_cones]} {
        foreach inst [$block getInsts] {
            foreach pattern $recovery_reserve_cones {
                if {[string match $pattern [$inst getName]]} { lappend ends $inst }
            }
        }
    }
    if {[info exists recovery_reserve_leaf] && $recovery_reserve_leaf} {
        uplevel #0 [list source $flow_dir/eco_leaf.tcl]
        foreach iterm [$::leaf getITerms] {
            if {[$iterm isInputSignal]} { lappend ends [$iterm getInst] }
        }
    }
    set reserved {}
    foreach inst [$block getInsts] {
        if {![string match eco_* [$inst getName]]} continue
        dict set reserved $inst 1
        if {[string match eco_tap_* [$inst getName]]} {
            set tap_driver [clock_driver [$inst findITerm A]]
            if {$tap_driver ne ""} { dict set reserved $tap_driver 1 }
        }
    }
    set nets {}
    foreach inst $ends {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $reserved $inst] || [$master isBlock] || [$master getType] ne "CORE"} continue
            if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
            dict set reserved $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    return [dict keys $reserved]
}

# The base's power recovery takes out hold cells that the routed timing
# shows surplus and gives the setup slack that is left to smaller cells,
# timed in every mode at both corners. The hold allowance on the partition
# ports stands in the constraints, so plain slack keeps it. Cells that
# recovery_reserves names (the second stepping's cone, taps and leaf) are
# left alone, since their margin is spent later in metal only.
if {[info exists power_recovery] && $power_recovery && !$metal_only} {
    set block [ord::get_db_block]
    set reserved [recovery_reserves]
    foreach inst $reserved {
        $inst setDoNotTouch 1
    }
    puts "power recovery: [llength $reserved] cells reserved"

    # Surplus hold cells. A hold buffer goes where the hold slack through
    # it, less its own delay twice over, keeps the margin, and never beside
    # another that goes in the same pass, since both may lie on one path.
    set removed 0
    for {set pass 0} {$pass < $recovery_hold_passes} {incr pass} {
        set chosen {}
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
            set output [get_pins [$inst getName]/Y]
            set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins [$inst getName]/A] arrival_min_rise]}]
            set slack [get_property $output slack_min]
            if {$slack - 2 * $delay >= $eco_hold_margin} {
                lappend candidates [list $slack $inst]
            }
        }
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            set inst [lindex $candidate 1]
            set neighbours [list [clock_driver [$inst findITerm A]]]
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal]} { lappend neighbours [$iterm getInst] }
            }
            set beside 0
            foreach other $neighbours {
                if {$other ne "" && [dict exists $chosen $other]} { set beside 1 }
            }
            if {!$beside} {
                dict set chosen $inst 1
            }
        }
        if {![dict size $chosen]} break

        global_route -start_incremental
        set touched {}
        foreach inst [dict keys $chosen] {
            lappend touched [[$inst findITerm A] getNet]
        }
        remove_buffers [lmap inst [dict keys $chosen] {$inst getName}]
        foreach net $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $place_dir/recovery_drc.rpt -verbose 0
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
        read_constraints
        port_budgets
        incr removed [dict size $chosen]
        puts "power recovery: pass $pass took out [dict size $chosen] hold cells"
    }

    # Smaller cells where setup slack is left, then the last repair on the
    # margins that remain
    repair_routed_timing -recover \
        -setup_margin $eco_setup_margin \
        -hold_margin  $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_constraints
    port_budgets

    foreach inst $reserved {
        $inst setDoNotTouch 0
    }
    set recovered [violation_counts]
    puts "power recovery: $removed hold cells out; setup [lindex $recovered 0] ps (total [lindex $recovered 1]),\
          hold [lindex $recovered 2] ps (total [lindex $recovered 3]), limit violations [lindex $recovered 4]"
    if {[lindex $recovered 1] < 0 || [lindex $recovered 3] < 0 || [lindex $recovered 4] > 0} {
        error "power recovery leaves setup, hold or limit violations"
    }
}

set faults [check_wiring]
puts "wiring faults: $faults"
detailed_route -check_only -output_drc $place_dir/eco_drc.rpt

write_stage 9_eco
