# ============================================================================
# eco_patch.tcl
# Saturation and overflow flag logic of the second stepping
# ============================================================================

# The spares step runs build_patch to count the masters that the spare
# region stocks and the signals that need taps, and stats_eco.tcl runs it
# again to wire those spares. Each caller defines patch_source, patch_gate,
# patch_flop, patch_connect, patch_hook and hook_location, and build_patch
# reads the database only through them and the procedures below.

# ============================================================================
# Queries
# ============================================================================

# The patch names regular-Vt gates. A level whose settings give eco_vt
# stocks its hooks, taps and spare gates in that flavour instead, since at a
# shorter period the patch's paths need the faster cells.
proc eco_master {master} {
    if {[info exists ::eco_vt]} {
        regsub {_ASAP7_75t_R$} $master _ASAP7_75t_$::eco_vt master
    }
    return $master
}

# Registers by their RTL name, without the suffix that synthesis appends
proc patch_registers {} {
    global patch_register_names
    set patch_register_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
            dict set patch_register_names $name $inst
        }
    }
}

proc register {name} {
    global patch_register_names
    if {![dict exists $patch_register_names $name]} {
        error "no register $name"
    }
    dict get $patch_register_names $name
}

proc register_bus {name width} {
    set bus {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bus [register "$name\[$bit\]"]
    }
    return $bus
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

# Splits hooks into groups of nearby ones, each driven from the net through
# a buffer of its own.
proc drive_hooks {net hooks size master name} {
    set hooks [lsort -command {apply {{a b} {
        expr {[lindex [hook_location {*}$a] 1] - [lindex [hook_location {*}$b] 1]}
    }}} $hooks]
    set groups [expr {([llength $hooks] + $size - 1) / $size}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $hooks [expr {$group * [llength $hooks] / $groups}] [expr {($group + 1) * [llength $hooks] / $groups - 1}]]
        set locations [lmap hook $members {hook_location {*}$hook}]
        set at [list [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / [llength $members]}] \
                     [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / [llength $members]}]]
        set buffered [patch_gate $master ${name}_$group $at [list A $net]]
        foreach hook $members {
            patch_hook {*}$hook $buffered
        }
    }
}

# ============================================================================
# Patch
# ============================================================================

proc build_patch {} {
    patch_registers

    set sum_registers  [register_bus u_update2.write_data 48]
    set read_registers [register_bus u_registers.core_rdata 16]

    # ========================================================================
    # Saturation
    # ========================================================================

    # The sum's D side is late, because synthesis merged the adder into the
    # load multiplexer, so the carry out is formed again from the registers.
    # The word read is 48 bits and the increment 9 (u_bit_counts.taken), so
    # the sum carries out when bits 47:9 of the word are all 1 and its bits
    # 8:0 plus the increment carry out of bit 8. A sum is loaded only in even
    # frame positions from 2 to 32, and a ring write (staged_load) only in
    # position 31, so while a sum is loaded every D pin carries the sum and
    # can be forced to 1 behind it.
    set position  [lmap inst [register_bus u_sweep.frame_position 6] {patch_source $inst QN}]
    set word      [lmap inst [register_bus u_update2.read_word 48] {patch_source $inst QN}]
    set increment [lmap inst [register_bus u_bit_counts.taken 9] {patch_source $inst QN}]

    set sweep_at [center [register_bus u_sweep.frame_position 6]]
    set adder_at [center [concat [lmap bit {0 4 8} {register "u_update2.read_word\[$bit\]"}] \
                                 [lmap bit {0 4 8} {register "u_bit_counts.taken\[$bit\]"}]]]
    set upper_at [center [lmap bit {9 28 47} {register "u_update2.read_word\[$bit\]"}]]
    set flag_at  [center $sum_registers]

    # Bits 47:9 of the word all 1
    set groups {}
    for {set first 9} {$first < 48} {incr first 4} {
        set inputs [lrange $word $first [expr {min($first + 3, 47)}]]
        set master [dict get {4 OR4x1_ASAP7_75t_R 3 OR3x1_ASAP7_75t_R} [llength $inputs]]
        set pins   [lrange {A B C D} 0 [llength $inputs]-1]
        lappend groups [patch_gate $master eco_word_zero_$first $upper_at [concat {*}[lmap pin $pins net $inputs {list $pin $net}]]]
    }
    set wide {}
    foreach {first last} {0 3 4 7 8 9} {
        set inputs [lrange $groups $first $last]
        set master [dict get {4 OR4x1_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R} [llength $inputs]]
        set pins   [lrange {A B C D} 0 [llength $inputs]-1]
        lappend wide [patch_gate $master eco_word_zero_group_$first $upper_at [concat {*}[lmap pin $pins net $inputs {list $pin $net}]]]
    }
    set upper_full [patch_gate NOR3x1_ASAP7_75t_R eco_word_upper_full $upper_at \
        [list A [lindex $wide 0] B [lindex $wide 1] C [lindex $wide 2]]]

    # Carry out of bits 8:0, by generate and propagate in a prefix tree
    set generate  {}
    set propagate {}
    for {set bit 0} {$bit < 9} {incr bit} {
        set inputs [list A [lindex $word $bit] B [lindex $increment $bit]]
        lappend generate  [patch_gate NOR2x1_ASAP7_75t_R eco_carry_generate_$bit $adder_at $inputs]
        lappend propagate [expr {$bit ? [patch_gate NAND2x1_ASAP7_75t_R eco_carry_propagate_$bit $adder_at $inputs] : ""}]
    }
    set carry_pair {{name at high_generate high_propagate low_generate low_propagate} {
        set joined_generate [patch_gate AO21x1_ASAP7_75t_R ${name}_generate $at \
            [list A1 $high_propagate A2 $low_generate B $high_generate]]
        if {$low_propagate eq ""} {
            return [list $joined_generate ""]
        }
        set joined_propagate [patch_gate AND2x2_ASAP7_75t_R ${name}_propagate $at \
            [list A $high_propagate B $low_propagate]]
        list $joined_generate $joined_propagate
    }}
    set pairs {}
    foreach {high low} {8 7 6 5 4 3 2 1} {
        lappend pairs [apply $carry_pair eco_carry_${high}_$low $adder_at \
            [lindex $generate $high] [lindex $propagate $high] [lindex $generate $low] [lindex $propagate $low]]
    }
    set upper_half [apply $carry_pair eco_carry_8_5 $adder_at {*}[lindex $pairs 0] {*}[lindex $pairs 1]]
    set lower_half [apply $carry_pair eco_carry_4_1 $adder_at {*}[lindex $pairs 2] {*}[lindex $pairs 3]]
    set lower_all  [apply $carry_pair eco_carry_4_0 $adder_at {*}$lower_half [lindex $generate 0] ""]
    set low_carry  [lindex [apply $carry_pair eco_carry_8_0 $adder_at {*}$upper_half [lindex $lower_all 0] ""] 0]

    # sum_load: position even, and 2 to 30 or exactly 32
    set middle_zero [patch_gate AND4x1_ASAP7_75t_R eco_position_middle_zero $sweep_at \
        [list A [lindex $position 1] B [lindex $position 2] C [lindex $position 3] D [lindex $position 4]]]
    set middle_any  [patch_gate INVx1_ASAP7_75t_R eco_position_middle_any $sweep_at [list A $middle_zero]]
    set top_bit     [patch_gate INVx1_ASAP7_75t_R eco_position_top $sweep_at [list A [lindex $position 5]]]
    set in_range    [patch_gate AO22x1_ASAP7_75t_R eco_sum_range $sweep_at \
        [list A1 $top_bit A2 $middle_zero B1 [lindex $position 5] B2 $middle_any]]
    set sum_load    [patch_gate AND2x2_ASAP7_75t_R eco_sum_load $sweep_at [list A [lindex $position 0] B $in_range]]

    set saturate    [patch_gate AND3x2_ASAP7_75t_R eco_saturate $flag_at \
        [list A $sum_load B $upper_full C $low_carry]]

    drive_hooks $saturate [lmap inst $sum_registers {
        regexp {\[(\d+)\]} [$inst getName] -> bit
        list write $bit
    }] 12 BUFx4f_ASAP7_75t_R eco_saturate_buffer

    # ========================================================================
    # Overflow flags
    # ========================================================================

    # Flag n is set when bin n's sum saturates, which is loaded one bin
    # behind the frame position, in position 2n + 2. A core reset clears it
    # and nothing else does. Each flag holds its state on QN. The reset
    # register's QN is the inverted reset.
    set reset [patch_gate INVx2_ASAP7_75t_R eco_flag_reset $flag_at [list A [patch_source [register reset] QN]]]

    set position_true {}
    foreach bit {1 2 3 4} {
        lappend position_true [patch_gate INVx1_ASAP7_75t_R eco_position_$bit $sweep_at [list A [lindex $position $bit]]]
    }

    # Bits 2:1 and 4:3 of the position, each pair decoded to one of four
    set low  {}
    set high {}
    foreach value {0 1 2 3} {
        set first  [expr {$value & 1 ? [lindex $position_true 0] : [lindex $position 1]}]
        set second [expr {$value & 2 ? [lindex $position_true 1] : [lindex $position 2]}]
        lappend low [patch_gate AND2x2_ASAP7_75t_R eco_position_low_$value $sweep_at [list A $first B $second]]
        set first  [expr {$value & 1 ? [lindex $position_true 2] : [lindex $position 3]}]
        set second [expr {$value & 2 ? [lindex $position_true 3] : [lindex $position 4]}]
        set decoded [patch_gate AND2x2_ASAP7_75t_R eco_position_high_$value $sweep_at [list A $first B $second]]
        lappend high [patch_gate AND2x2_ASAP7_75t_R eco_flag_set_$value $flag_at [list A $decoded B $saturate]]
    }

    set flags     {}
    set flag_bits {}
    for {set bin 0} {$bin < 16} {incr bin} {
        set value [expr {($bin + 1) % 16}]
        lassign [patch_flop SDFHx1_ASAP7_75t_R eco_overflow_flag_$bin $flag_at] flag state
        set set_low [patch_gate NAND2x1_ASAP7_75t_R eco_flag_set_low_$bin $flag_at \
            [list A [lindex $high [expr {$value >> 2}]] B [lindex $low [expr {$value & 3}]]]]
        set next    [patch_gate AOI21x1_ASAP7_75t_R eco_flag_next_$bin $flag_at [list A1 $state A2 $set_low B $reset]]
        patch_connect $flag D $next
        lappend flags $flag
        lappend flag_bits $state
    }

    # ========================================================================
    # Read data at 0x000F
    # ========================================================================

    # core_rdata loads register_value when a register access starts, no
    # slot read completes and the address is 0x000F. The base reads 0
    # there, so the flags go into bits 15:0 under exactly that condition.
    set address    [lmap inst [register_bus u_ring_stop.core_address 16] {patch_source $inst QN}]
    set address_at [center [lmap bit {0 1 2 3} {register "u_ring_stop.core_address\[$bit\]"}]]
    set access_at  [center [list [register u_registers.answered] [register u_registers.core_ack]]]

    set upper_zero {}
    foreach first {4 8 12} {
        lappend upper_zero [patch_gate AND4x1_ASAP7_75t_R eco_address_zero_$first $address_at \
            [list A [lindex $address $first] B [lindex $address $first+1] C [lindex $address $first+2] D [lindex $address $first+3]]]
    }
    set not_fifteen [patch_gate OR4x1_ASAP7_75t_R eco_address_not_low $address_at \
        [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]

    set pending   [patch_gate INVx1_ASAP7_75t_R eco_slot_pending $sweep_at \
        [list A [patch_source [register u_sweep.slot_read_pending] QN]]]
    set read_done [patch_gate AND4x1_ASAP7_75t_R eco_slot_read_done $sweep_at \
        [list A $pending B [lindex $position 0] C [lindex $position 5] D $middle_zero]]

    set quiet     [patch_gate AND4x1_ASAP7_75t_R eco_register_quiet $access_at \
        [list A [patch_source [register u_registers.answered] QN] B [patch_source [register u_registers.core_ack] QN] \
              C [patch_source [register u_ring_stop.core_write] QN] D [lindex $upper_zero 0]]]
    set upper     [patch_gate AND3x1_ASAP7_75t_R eco_address_upper $address_at \
        [list A [lindex $upper_zero 1] B [lindex $upper_zero 2] C $quiet]]
    set requested [patch_gate NOR3x1_ASAP7_75t_R eco_overflow_requested $access_at \
        [list A $not_fifteen B $read_done C [patch_source [register u_registers.core_request] QN]]]

    # The read gates stand together in the spare region, so one NAND2x2
    # drives all 16 of them.
    set not_selected [patch_gate NAND2x2_ASAP7_75t_R eco_overflow_not_selected $access_at [list A $upper B $requested]]

    # Each read gate drives the wire out to its hook, up to about 20 um, on
    # which a NOR2x1 rises too slowly for the slew limit.
    foreach inst $read_registers flag $flag_bits {
        regexp {\[(\d+)\]} [$inst getName] -> bit
        set value [patch_gate NOR2x2_ASAP7_75t_R eco_overflow_read_$bit [hook_location read $bit] \
            [list A $not_selected B $flag]]
        patch_hook read $bit $value
    }

    return $flags
}
