# ============================================================================
# stats_eco.tcl
# hist2 saturation and overflow flags in metal on routed fec_stats
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set base_dir [file normalize $::env(BASE_DIR)]

set ::clock_tree_built 1
read_db   $base_dir/final.odb
read_spef $base_dir/final.spef
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]

source $flow_dir/$design/eco_patch.tcl
patch_registers

# ============================================================================
# Procedures
# ============================================================================

# Every net whose pins change loses its wires before the incremental route.
set touched {}

# A dont_touch net or instance refuses new connections, so the mark is
# lifted for the edit and put back after it.
proc join_net {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set marks {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marks $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
    foreach object $marks {
        $object setDoNotTouch 1
    }
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc report_paths {title endpoints file} {
    set channel [open $file a]
    puts $channel "$title\n"
    close $channel
    report_checks -path_delay max -to $endpoints -format end -group_path_count 5 -digits 1 >> $file
    report_checks -path_delay max -to $endpoints -fields {slew cap fanout} -digits 1 >> $file
}

proc worst_slack {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]
}

# ============================================================================
# Provision of the base layout
# ============================================================================

set provision {}
set record [open $base_dir/place/eco_provision.txt]
foreach line [split [read $record] \n] {
    if {[regexp {^(\w+)\s+(\S+)$} $line -> key value]} {
        dict set provision $key $value
    }
}
close $record

set leaf [$block findNet [dict get $provision clock_leaf]]
if {$leaf eq "NULL"} {
    error "the recorded clock leaf is not in the base database"
}

# Spares of the region by master, and the nets that tie their inputs
set spares {}
set region_ties {}
foreach inst [$block getInsts] {
    if {![string match spare_region_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "spare [$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        dict set region_ties [[output_term $inst] getNet] 1
    } else {
        dict lappend spares $master $inst
    }
}
if {![dict size $spares]} {
    error "the base database has no spare region"
}

set hooks {}
foreach inst [$block getInsts] {
    if {[regexp {^eco_hook_(write|read)_(\d+)$} [$inst getName] -> kind bit]} {
        dict set hooks "$kind $bit" $inst
    }
}
if {[dict size $hooks] != 64} {
    error "found [dict size $hooks] hooks, not 64"
}

# ============================================================================
# Timing before
# ============================================================================

# The base's own extraction times the increment path and the read data as
# they stand. The same endpoints are reported after the change.
set sum_registers  [register_bus u_update2.write_data 48]
set read_registers [register_bus u_registers.core_rdata 16]

set sum_endpoints  [get_pins [lmap inst $sum_registers {string map {[ \\[ ] \\]} "[$inst getName]/D"}]]
set read_endpoints [get_pins [lmap inst $read_registers {string map {[ \\[ ] \\]} "[$inst getName]/D"}]]

file delete $place_dir/eco_timing.rpt
report_paths "hist2 write data, base" $sum_endpoints $place_dir/eco_timing.rpt
set before_sum  [worst_slack $sum_endpoints]
set before_read [worst_slack $read_endpoints]
set before_wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "before: hist2 write data %.1f ps, read data %.1f ps, worst %.1f ps" $before_sum $before_read $before_wns]

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================

# Each gate of the patch takes the free spare of its master nearest the
# place it serves. Its inputs leave the region's tie nets for the patch
# nets, and its output drives a new net named after the gate.
set used {}

proc take_spare {master name at} {
    global spares used
    if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
        error "no spare $master is left for $name"
    }
    set best ""
    set best_distance inf
    foreach inst [dict get $spares $master] {
        lassign [center [list $inst]] x y
        set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    dict set used $best $name
    return $best
}

# A signal is read from its tap, which may hang behind buffers or inverter
# pairs that repair put on the signal's net. Repair keeps every load's
# function and the tap is dont_touch, so an odd count of inverters in
# front of it is an error.
proc patch_source {inst pin} {
    set nets [list [list [pin_net $inst $pin] 0]]
    set taps {}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match eco_tap_* [$load getName]]} {
                lappend taps [list $load $inverted]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [list [[output_term $load] getNet] [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    if {[llength $taps] != 1} {
        error "[$inst getName]/$pin reaches [llength $taps] taps, not one"
    }
    lassign [lindex $taps 0] tap inverted
    if {$inverted} {
        error "[$tap getName] takes [$inst getName]/$pin inverted"
    }
    [output_term $tap] getNet
}

proc patch_gate {master name at pins} {
    global block
    set cell [take_spare [eco_master $master] $name $at]
    foreach {pin net} $pins {
        join_net $cell $pin $net
    }
    set net [odb::dbNet_create $block $name]
    join_net $cell [[[output_term $cell] getMTerm] getName] $net
    return $net
}

proc patch_flop {master name at} {
    global block
    set flop [take_spare $master $name $at]
    set net [odb::dbNet_create $block $name]
    join_net $flop QN $net
    list $flop $net
}

proc patch_connect {inst pin net} {
    join_net $inst $pin $net
}

proc patch_hook {kind bit net} {
    global hooks
    set hook [dict get $hooks "$kind $bit"]
    set tied ""
    foreach iterm [$hook getITerms] {
        if {![$iterm isInputSignal]} continue
        set driver [$iterm getNet]
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                set tied $iterm
            }
        }
    }
    if {$tied eq ""} {
        error "hook [$hook getName] has no input tied low"
    }
    join_net $hook [[$tied getMTerm] getName] $net
}

proc hook_location {kind bit} {
    global hooks
    center [list [dict get $hooks "$kind $bit"]]
}

set flags [build_patch]

# ============================================================================
# Clock
# ============================================================================

foreach flag $flags {
    join_net $flag CLK $leaf
}

# ============================================================================
# Scan
# ============================================================================

# The flags join the recorded chain after its recorded register, in bin
# order.
set after    [$block findInst [dict get $provision after]]
set link     [pin_net $after QN]
set next_in  {}
foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next_in $iterm
    }
}
if {[llength $next_in] > 1} {
    error "[$after getName] drives [llength $next_in] scan inputs"
}

set previous $link
foreach flag $flags {
    join_net $flag SI $previous
    set previous [pin_net $flag QN]
}
if {[llength $next_in]} {
    join_net [[lindex $next_in 0] getInst] SI $previous
} else {
    foreach bterm [$link getBTerms] {
        $bterm disconnect
        $bterm connect $previous
        lappend touched $link $previous
    }
}

# ============================================================================
# Scan enable
# ============================================================================

# Each flag takes scan_en from the net with the fewest loads among those of
# the registers on its leaf whose estimated slew stays within the budget
# with the flag on it. Where none does, it takes the net of the nearest
# register beyond the leaf that does. A net's slew is estimated from the
# base's worst slew at its loads, scaled with the driver's load, to which
# each flag adds its pin and the wire from the nearest pin of the net. The
# budget keeps 15% of the limit for the error of that estimate.
#
# The router's timer gives a net held constant by case analysis no
# transition at all, so scan_en's case analysis is lifted while the enable
# nets are measured. The constraints read after extraction set it again.
unset_case_analysis [get_ports scan_en]
set slew_budget [expr {0.85 * [sta::max_slew_check_limit]}]
set scan_corner [sta::find_corner $corner]

set flag_pin [get_pins [[lindex $flags 0] getName]/SE]
set flag_capacitance [tcl::mathfunc::max {*}[lmap edge {rise fall} {[$flag_pin liberty_port] capacitance $edge max}]]

# Enable nets of the base's registers, spares aside
set enable_nets {}
set registers {}
set wire_capacitance 0.0
set wire_length 0.0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [pin_net $inst SE]
    lappend registers [list $inst [center [list $inst]]]
    if {[dict exists $enable_nets [$net getName]]} continue

    set slew 0.0
    set points {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        lappend points [center [list $load]]
        if {[$iterm isOutputSignal]} continue
        set pin  [get_pins [string map {[ \\[ ] \\]} "[$load getName]/[[$iterm getMTerm] getName]"]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set sta_net [sta::find_net [$net getName]]
    dict set enable_nets [$net getName] [dict create \
        slew        $slew \
        capacitance [$sta_net capacitance $scan_corner max] \
        added       0.0 \
        loads       [llength [$net getITerms]] \
        points      $points]

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_capacitance [expr {$wire_capacitance + [$sta_net wire_capacitance $scan_corner max]}]
        set wire_length      [expr {$wire_length + [microns [$wire getLength]]}]
    }
}
set capacitance_per_micron [expr {$wire_capacitance / $wire_length}]

proc flag_load {name at} {
    global enable_nets flag_capacitance capacitance_per_micron
    set nearest inf
    foreach point [dict get $enable_nets $name points] {
        set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $at 0]) + abs([lindex $point 1] - [lindex $at 1]))}]
    }
    expr {$flag_capacitance + $capacitance_per_micron * [microns $nearest]}
}

proc estimated_slew {name at} {
    global enable_nets
    set net [dict get $enable_nets $name]
    set load [expr {[dict get $net capacitance] + [dict get $net added] + [flag_load $name $at]}]
    expr {[dict get $net slew] * $load / [dict get $net capacitance]}
}

set leaf_nets {}
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set name [[pin_net $inst SE] getName]
        dict set leaf_nets $name [dict get $enable_nets $name loads]
    }
}
if {![dict size $leaf_nets]} {
    error "no register on [$leaf getName] gives a scan enable net"
}

set chosen {}
foreach flag $flags {
    set at [center [list $flag]]
    set name ""
    foreach {candidate loads} [lsort -stride 2 -index 1 -integer $leaf_nets] {
        if {[estimated_slew $candidate $at] <= $slew_budget} {
            set name $candidate
            break
        }
    }

    if {$name eq ""} {
        set nearby [lsort -real -index 1 [lmap register $registers {
            lassign $register inst point
            list $inst [expr {abs([lindex $point 0] - [lindex $at 0]) + abs([lindex $point 1] - [lindex $at 1])}]
        }]]
        foreach register $nearby {
            set candidate [[pin_net [lindex $register 0] SE] getName]
            if {[estimated_slew $candidate $at] <= $slew_budget} {
                set name $candidate
                break
            }
        }
    }
    if {$name eq ""} {
        error "no scan enable net keeps [format %.0f $slew_budget] ps of slew with [$flag getName]"
    }

    set slew [estimated_slew $name $at]
    dict set enable_nets $name added [expr {[dict get $enable_nets $name added] + [flag_load $name $at]}]
    dict set enable_nets $name points [concat [dict get $enable_nets $name points] [list $at]]
    dict set enable_nets $name loads [expr {[dict get $enable_nets $name loads] + 1}]
    if {[dict exists $leaf_nets $name]} {
        dict set leaf_nets $name [dict get $enable_nets $name loads]
    }
    join_net $flag SE [$block findNet $name]
    dict set chosen $name [format "%d loads, %.0f to %.0f ps" [dict get $enable_nets $name loads] [dict get $enable_nets $name slew] $slew]
}
dict for {name figures} $chosen {
    puts "scan_en net $name: $figures estimated"
}

# Chain list of the second stepping
set chains {}
set chain_file [open $base_dir/place/scan_chains.txt]
set header {}
foreach line [split [read $chain_file] \n] {
    if {[string match #* $line]} {
        lappend header $line
    } elseif {[regexp {^(\d+)\s+\d+\s+(\S+)\s+(\S+)$} $line -> chain name clock]} {
        dict lappend chains $chain [list $name $clock]
        if {$name eq [$after getName]} {
            foreach flag $flags {
                dict lappend chains $chain [list [$flag getName] $clock]
            }
        }
    }
}
close $chain_file

set chain_file [open $place_dir/scan_chains.txt w]
puts $chain_file [string map {scan_stitch.tcl "scan_stitch.tcl and stats_eco.tcl"} [join $header \n]]
dict for {chain members} $chains {
    set index 0
    foreach member $members {
        puts $chain_file "$chain $index [lindex $member 0] [lindex $member 1]"
        incr index
    }
}
close $chain_file

# ============================================================================
# Cells
# ============================================================================

# Every input of a used spare has left the region's tie nets.
dict for {inst name} $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $region_ties [$iterm getNet]]} {
            error "spare [$inst getName] ($name) keeps [[$iterm getMTerm] getName] tied"
        }
    }
}

# The change is metal only: every cell of the base stands where it stood,
# as the same master, and none is added.
set added 0
set moved 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne $status} {
        incr changed
    }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
puts "patch: [dict size $used] spares used, $added cells added, $moved moved, $changed resized or changed, $removed removed"
if {$added || $moved || $changed || $removed} {
    error "the change is not metal only"
}

check_supply_pins

# Spares used by master, and the gate each one became
set record [open $place_dir/stats_eco_spares.txt w]
puts $record "# spares used by the second stepping, written by stats_eco.tcl"
puts $record "# spare                      master                 patch gate"
dict for {inst name} $used {
    puts $record [format "%-28s %-22s %s" [$inst getName] [[$inst getMaster] getName] $name]
}
close $record

set spare_counts {}
dict for {inst name} $used {
    dict incr spare_counts [[$inst getMaster] getName]
}

# ============================================================================
# Routing
# ============================================================================

set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "patch: [llength $touched] nets routed again"
global_route -end_incremental

detailed_route \
    -output_drc $place_dir/stats_eco_drc.rpt \
    -verbose 1

set faults [check_wiring]
puts "wiring faults: $faults"

# ============================================================================
# Timing after
# ============================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints

report_paths "hist2 write data, second stepping" $sum_endpoints $place_dir/eco_timing.rpt
set after_sum  [worst_slack $sum_endpoints]
set after_read [worst_slack $read_endpoints]
set after_wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "after: hist2 write data %.1f ps, read data %.1f ps, worst %.1f ps" $after_sum $after_read $after_wns]

set summary [open $place_dir/stats_eco_summary.txt w]
puts $summary "cells_added        $added"
puts $summary "cells_moved        $moved"
puts $summary "spares_used        [dict size $used]"
dict for {master count} $spare_counts {
    puts $summary [format "spares_%-11s %d" [lindex [split $master _] 0] $count]
}
puts $summary "hooks_used         [dict size $hooks]"
puts $summary "nets_rerouted      [llength $touched]"
puts $summary [format "hist2_before_ps    %.1f" $before_sum]
puts $summary [format "hist2_after_ps     %.1f" $after_sum]
puts $summary [format "read_before_ps     %.1f" $before_read]
puts $summary [format "read_after_ps      %.1f" $after_read]
puts $summary [format "wns_before_ps      %.1f" $before_wns]
puts $summary [format "wns_after_ps       %.1f" $after_wns]
puts $summary "wiring_faults      $faults"
close $summary

write_stage 9_route
write_db $build_dir/route.odb
