# ============================================================================
# stats_eco.tcl
# hist2 saturation and overflow flags on routed fec_stats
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

# ============================================================================
# Procedures
# ============================================================================

# Registers by their RTL name, without the suffix that synthesis appends
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name"
    }
    dict get $registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is unconnected"
    }
    return $net
}

proc center {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Every net whose pins change loses its wires before the incremental route.
set touched {}

proc join_net {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
}

# A cell of the patch goes in at a location near the pins it joins, and
# legalization later moves it to the nearest free site. Its output net is
# named after it, since a netlist reader refuses a net and a cell of the
# same name.
set patch {}

proc add_cell {master name location connections} {
    global db block patch
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot add $name ($master)"
    }
    $cell setLocation {*}[lmap value $location {expr {int($value)}}]
    $cell setPlacementStatus PLACED
    foreach {pin net} $connections {
        join_net $cell $pin $net
    }
    lappend patch $cell
    return $cell
}

proc add_gate {master name location connections} {
    global block
    set cell [add_cell $master $name $location $connections]
    set net [odb::dbNet_create $block ${name}_output]
    join_net $cell Y $net
    return $net
}

# Splits the loads of a net into groups of nearby pins, each behind a
# buffer of its own.
proc buffer_loads {net loads size master name} {
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [center [list [$a getInst]]] 1] - [lindex [center [list [$b getInst]]] 1]}
    }}} $loads]
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set buffered [add_gate $master ${name}_$group [center [lmap iterm $members {$iterm getInst}]] [list A $net]]
        foreach iterm $members {
            join_net [$iterm getInst] [[$iterm getMTerm] getName] $buffered
        }
    }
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
set leaf_buffer [$block findInst [dict get $provision leaf_buffer]]
if {$leaf eq "NULL" || $leaf_buffer eq "NULL"} {
    error "the recorded clock leaf is not in the base database"
}

# ============================================================================
# Timing before
# ============================================================================

# The base's own extraction times the increment path and the read data as
# they stand. The same endpoints are reported after the change.
set sum_registers  [lmap bit [lsort -integer [lmap name [dict keys $registers] {
    expr {[regexp {^u_update2\.write_data\[(\d+)\]$} $name -> bit] ? $bit : [continue]}
}]] {register "u_update2.write_data\[$bit\]"}]
set read_registers [lmap bit [lsort -integer [lmap name [dict keys $registers] {
    expr {[regexp {^u_registers\.core_rdata\[(\d+)\]$} $name -> bit] && $bit < 16 ? $bit : [continue]}
}]] {register "u_registers.core_rdata\[$bit\]"}]
if {[llength $sum_registers] != 48 || [llength $read_registers] != 16} {
    error "found [llength $sum_registers] write data and [llength $read_registers] read data registers, not 48 and 16"
}

set sum_endpoints  [get_pins [lmap inst $sum_registers {string map {[ \\[ ] \\]} "[$inst getName]/D"}]]
set read_endpoints [get_pins [lmap inst $read_registers {string map {[ \\[ ] \\]} "[$inst getName]/D"}]]

file delete $place_dir/eco_timing.rpt
report_paths "hist2 write data, base" $sum_endpoints $place_dir/eco_timing.rpt
set before_sum  [worst_slack $sum_endpoints]
set before_read [worst_slack $read_endpoints]
set before_wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "before: hist2 write data %.1f ps, read data %.1f ps, worst %.1f ps" $before_sum $before_read $before_wns]

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Saturation
# ============================================================================

# The sum's D side is late, because synthesis merged the adder into the
# load multiplexer, so the carry out is formed again from the registers.
# The word read is 48 bits and the increment 9 (u_bit_counts.taken), so the
# sum carries out when bits 47:9 of the word are all 1 and its bits 8:0 plus
# the increment carry out of bit 8. A sum is loaded only in even frame
# positions from 2 to 32, and a ring write (staged_load) only in position
# 31, so while a sum is loaded every D pin carries the sum and can be forced
# to 1 behind it.
set position  [lmap bit {0 1 2 3 4 5} {pin_net [register "u_sweep.frame_position\[$bit\]"] QN}]
set sweep_at  [center [lmap bit {0 1 2 3 4 5} {register "u_sweep.frame_position\[$bit\]"}]]
set word      [lmap bit [lsort -integer [lmap name [dict keys $registers] {
    expr {[regexp {^u_update2\.read_word\[(\d+)\]$} $name -> bit] ? $bit : [continue]}
}]] {pin_net [register "u_update2.read_word\[$bit\]"] QN}]
set increment [lmap bit [lsort -integer [lmap name [dict keys $registers] {
    expr {[regexp {^u_bit_counts\.taken\[(\d+)\]$} $name -> bit] ? $bit : [continue]}
}]] {pin_net [register "u_bit_counts.taken\[$bit\]"] QN}]
if {[llength $word] != 48 || [llength $increment] != 9} {
    error "found a word of [llength $word] and an increment of [llength $increment] bits, not 48 and 9"
}
set adder_at [center [concat [lmap bit {0 4 8} {register "u_update2.read_word\[$bit\]"}] \
                             [lmap bit {0 4 8} {register "u_bit_counts.taken\[$bit\]"}]]]
set upper_at [center [lmap bit {9 28 47} {register "u_update2.read_word\[$bit\]"}]]

# Bits 47:9 of the word all 1
set groups {}
for {set first 9} {$first < 48} {incr first 4} {
    set inputs [lrange $word $first [expr {min($first + 3, 47)}]]
    set master [dict get {4 OR4x1_ASAP7_75t_R 3 OR3x1_ASAP7_75t_R} [llength $inputs]]
    set pins   [lrange {A B C D} 0 [llength $inputs]-1]
    lappend groups [add_gate $master eco_word_zero_$first $upper_at [concat {*}[lmap pin $pins net $inputs {list $pin $net}]]]
}
set wide {}
foreach {first last} {0 3 4 7 8 9} {
    set inputs [lrange $groups $first $last]
    set master [dict get {4 OR4x1_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R} [llength $inputs]]
    set pins   [lrange {A B C D} 0 [llength $inputs]-1]
    lappend wide [add_gate $master eco_word_zero_group_$first $upper_at [concat {*}[lmap pin $pins net $inputs {list $pin $net}]]]
}
set upper_full [add_gate NOR3x1_ASAP7_75t_R eco_word_upper_full $upper_at \
    [list A [lindex $wide 0] B [lindex $wide 1] C [lindex $wide 2]]]

# Carry out of bits 8:0, by generate and propagate in a prefix tree
set generate  {}
set propagate {}
for {set bit 0} {$bit < 9} {incr bit} {
    set inputs [list A [lindex $word $bit] B [lindex $increment $bit]]
    lappend generate  [add_gate NOR2x1_ASAP7_75t_R eco_carry_generate_$bit $adder_at $inputs]
    lappend propagate [expr {$bit ? [add_gate NAND2x1_ASAP7_75t_R eco_carry_propagate_$bit $adder_at $inputs] : ""}]
}
proc carry_pair {name high_generate high_propagate low_generate low_propagate} {
    global adder_at
    set joined_generate [add_gate AO21x1_ASAP7_75t_R ${name}_generate $adder_at \
        [list A1 $high_propagate A2 $low_generate B $high_generate]]
    if {$low_propagate eq ""} {
        return [list $joined_generate ""]
    }
    set joined_propagate [add_gate AND2x2_ASAP7_75t_R ${name}_propagate $adder_at \
        [list A $high_propagate B $low_propagate]]
    list $joined_generate $joined_propagate
}
set pairs {}
foreach {high low} {8 7 6 5 4 3 2 1} {
    lappend pairs [carry_pair eco_carry_${high}_$low [lindex $generate $high] [lindex $propagate $high] \
                                                     [lindex $generate $low] [lindex $propagate $low]]
}
set upper_half [carry_pair eco_carry_8_5 {*}[lindex $pairs 0] {*}[lindex $pairs 1]]
set lower_half [carry_pair eco_carry_4_1 {*}[lindex $pairs 2] {*}[lindex $pairs 3]]
set lower_all  [carry_pair eco_carry_4_0 {*}$lower_half [lindex $generate 0] ""]
set low_carry  [lindex [carry_pair eco_carry_8_0 {*}$upper_half [lindex $lower_all 0] ""] 0]

# sum_load: position even, and 2 to 30 or exactly 32
set middle_zero [add_gate AND4x1_ASAP7_75t_R eco_position_middle_zero $sweep_at \
    [list A [lindex $position 1] B [lindex $position 2] C [lindex $position 3] D [lindex $position 4]]]
set middle_any  [add_gate INVx1_ASAP7_75t_R eco_position_middle_any $sweep_at [list A $middle_zero]]
set top_bit     [add_gate INVx1_ASAP7_75t_R eco_position_top $sweep_at [list A [lindex $position 5]]]
set in_range    [add_gate AO22x1_ASAP7_75t_R eco_sum_range $sweep_at \
    [list A1 $top_bit A2 $middle_zero B1 [lindex $position 5] B2 $middle_any]]

set sum_load    [add_gate AND2x2_ASAP7_75t_R eco_sum_load $sweep_at [list A [lindex $position 0] B $in_range]]

set saturate    [add_gate AND3x2_ASAP7_75t_R eco_saturate [center [list [register "u_update2.write_data\[47\]"]]] \
    [list A $sum_load B $upper_full C $low_carry]]

set forced {}
foreach inst $sum_registers {
    regexp {\[(\d+)\]} [$inst getName] -> bit
    set sum [pin_net $inst D]
    set data [add_gate OR2x2_ASAP7_75t_R eco_saturated_$bit [center [list $inst]] [list A $sum B $saturate]]
    join_net $inst D $data
    lappend forced [[lindex $patch end] findITerm B]
}
buffer_loads $saturate $forced 12 BUFx4f_ASAP7_75t_R eco_saturate_buffer

# ============================================================================
# Overflow flags
# ============================================================================

# Flag n is set when bin n's sum saturates, which is loaded one bin behind
# the frame position, in position 2n + 2. A core reset clears it and nothing
# else does. The flags are clocked from the recorded leaf and spread over
# its registers, each flag with its own set logic beside it.
set sinks {}
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
    }
}
set sinks [lsort -command {apply {{a b} {
    expr {[lindex [center [list $a]] 1] - [lindex [center [list $b]] 1]}
}}} $sinks]
set flag_at    [center [list $leaf_buffer]]
# The core reset is taken from the net of its buffer tree nearest the flags,
# so that no new wire crosses the partition to the reset register.
set taps [list [list [pin_net [register reset] QN] 1]]
set nets $taps
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set entry [list [pin_net $inst Y] [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
            lappend nets $entry
            lappend taps $entry
        }
    }
}
proc driver_distance {net location} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [center [list [$iterm getInst]]] x y
            return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
        }
    }
}
set tap [lindex [lsort -command {apply {{a b} {
    expr {[driver_distance [lindex $a 0] $::flag_at] - [driver_distance [lindex $b 0] $::flag_at]}
}}} $taps] 0]
lassign $tap reset_net inverted
set reset [expr {$inverted ? [add_gate INVx2_ASAP7_75t_R eco_flag_reset $flag_at [list A $reset_net]]
                           : [add_gate BUFx2_ASAP7_75t_R eco_flag_reset $flag_at [list A $reset_net]]}]
puts "flag reset from [$reset_net getName], [expr {$inverted ? "inverted" : "true"}]"


set position_true {}
foreach bit {1 2 3 4} {
    lappend position_true [add_gate INVx1_ASAP7_75t_R eco_position_$bit $sweep_at [list A [lindex $position $bit]]]
}

# Bits 2:1 and 4:3 of the position, each pair decoded to one of four
set low  {}
set high {}
foreach value {0 1 2 3} {
    set first  [expr {$value & 1 ? [lindex $position_true 0] : [lindex $position 1]}]
    set second [expr {$value & 2 ? [lindex $position_true 1] : [lindex $position 2]}]
    lappend low [add_gate AND2x2_ASAP7_75t_R eco_position_low_$value $sweep_at [list A $first B $second]]
    set first  [expr {$value & 1 ? [lindex $position_true 2] : [lindex $position 3]}]
    set second [expr {$value & 2 ? [lindex $position_true 3] : [lindex $position 4]}]
    set decoded [add_gate AND2x2_ASAP7_75t_R eco_position_high_$value $sweep_at [list A $first B $second]]
    lappend high [add_gate AND2x2_ASAP7_75t_R eco_flag_set_$value $flag_at [list A $decoded B $saturate]]
}

set flags     {}
set flag_bits {}
for {set bin 0} {$bin < 16} {incr bin} {
    set value [expr {($bin + 1) % 16}]
    set beside [center [list [lindex $sinks [expr {$bin * [llength $sinks] / 16}]]]]
    set flag [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "overflow_flags\[$bin\]\$_SDFFE_PP0P_"]
    $flag setLocation {*}$beside
    $flag setPlacementStatus PLACED
    lappend patch $flag
    set state [odb::dbNet_create $block eco_overflow_flag_$bin]
    join_net $flag QN $state
    join_net $flag CLK $leaf

    set set_low [add_gate NAND2x1_ASAP7_75t_R eco_flag_set_low_$bin $beside \
        [list A [lindex $high [expr {$value >> 2}]] B [lindex $low [expr {$value & 3}]]]]
    set next    [add_gate AOI21x1_ASAP7_75t_R eco_flag_next_$bin $beside [list A1 $state A2 $set_low B $reset]]
    join_net $flag D $next
    lappend flags $flag
    lappend flag_bits $state
}

# ============================================================================
# Read data at 0x000F
# ============================================================================

# core_rdata loads register_value when a register access starts, no slot
# read completes and the address is 0x000F. The base reads 0 there, so the
# flags are ORed into bits 15:0 under exactly that condition.
set address  [lmap bit [lsort -integer [lmap name [dict keys $registers] {
    expr {[regexp {^u_ring_stop\.core_address\[(\d+)\]$} $name -> bit] ? $bit : [continue]}
}]] {pin_net [register "u_ring_stop.core_address\[$bit\]"] QN}]
set address_at [center [lmap bit {0 1 2 3} {register "u_ring_stop.core_address\[$bit\]"}]]
set access_at  [center [list [register u_registers.answered] [register u_registers.core_ack]]]

set upper_zero {}
foreach first {4 8 12} {
    lappend upper_zero [add_gate AND4x1_ASAP7_75t_R eco_address_zero_$first $address_at \
        [list A [lindex $address $first] B [lindex $address $first+1] C [lindex $address $first+2] D [lindex $address $first+3]]]
}
set not_fifteen [add_gate OR4x1_ASAP7_75t_R eco_address_not_low $address_at \
    [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]

set pending     [add_gate INVx1_ASAP7_75t_R eco_slot_pending $sweep_at \
    [list A [pin_net [register u_sweep.slot_read_pending] QN]]]
set read_done   [add_gate AND4x1_ASAP7_75t_R eco_slot_read_done $sweep_at \
    [list A $pending B [lindex $position 0] C [lindex $position 5] D $middle_zero]]

set quiet       [add_gate AND4x1_ASAP7_75t_R eco_register_quiet $access_at \
    [list A [pin_net [register u_registers.answered] QN] B [pin_net [register u_registers.core_ack] QN] \
          C [pin_net [register u_ring_stop.core_write] QN] D [lindex $upper_zero 0]]]
set upper       [add_gate AND3x1_ASAP7_75t_R eco_address_upper $address_at \
    [list A [lindex $upper_zero 1] B [lindex $upper_zero 2] C $quiet]]
set requested   [add_gate NOR3x1_ASAP7_75t_R eco_overflow_requested $access_at \
    [list A $not_fifteen B $read_done C [pin_net [register u_registers.core_request] QN]]]
set not_selected [add_gate NAND2x2_ASAP7_75t_R eco_overflow_not_selected $access_at [list A $upper B $requested]]

set selected {}
foreach inst $read_registers flag $flag_bits {
    regexp {\[(\d+)\]} [$inst getName] -> bit
    set data  [pin_net $inst D]
    set value [add_gate NOR2x1_ASAP7_75t_R eco_overflow_read_$bit [center [list $inst]] [list A $not_selected B $flag]]
    lappend selected [[lindex $patch end] findITerm A]
    set read  [add_gate OR2x2_ASAP7_75t_R eco_read_data_$bit [center [list $inst]] [list A $data B $value]]
    join_net $inst D $read
}
buffer_loads $not_selected $selected 8 BUFx4f_ASAP7_75t_R eco_overflow_select_buffer

# ============================================================================
# Scan
# ============================================================================

# The flags join the recorded chain after its recorded register, in bin
# order. Each takes scan_en from the tree net of a nearby register on its
# leaf that has the fewest loads.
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

set enable_nets {}
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $flags} {
        set net [pin_net $inst SE]
        dict set enable_nets [$net getName] [llength [$net getITerms]]
    }
}
foreach flag $flags {
    set name [lindex [lsort -stride 2 -index 1 -integer $enable_nets] 0]
    join_net $flag SE [$block findNet $name]
    dict incr enable_nets $name
}
puts "scan_en loads on the flags' nets: $enable_nets"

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
# Legalization
# ============================================================================

# Only the patch moves: every other cell is locked while the new cells are
# legalized, then placed again.
global_connect

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $patch} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supply_pins


set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
        incr moved
    }
}
puts "patch: [llength $patch] cells added, $moved base cells moved"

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
puts $summary "cells_added        [llength $patch]"
puts $summary "cells_moved        $moved"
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
