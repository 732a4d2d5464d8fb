# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, scan_en buffer tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_global

set block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that clocks it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Orders flip-flops {name x y} into one chain that runs out from the scan
# pins' edge and back in an even number of lanes, so that both ends stay at
# that edge. Lanes of a set width keep a band that spreads over the die
# from zigzagging across it.
proc out_and_back {flops along direction} {
    global scan_lane_width
    set across [expr {3 - $along}]
    set values [lmap flop $flops {lindex $flop $across}]
    set low    [tcl::mathfunc::min {*}$values]
    set spread [expr {[tcl::mathfunc::max {*}$values] - $low}]
    set lanes  [expr {2 * max(1, round($spread / (2.0 * $scan_lane_width)))}]
    set width  [expr {max($spread / $lanes, 1e-6)}]
    set chain  {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members {}
        foreach flop $flops {
            if {min($lanes - 1, int(([lindex $flop $across] - $low) / $width)) == $lane} {
                lappend members $flop
            }
        }
        set order [expr {($lane % 2 == 0) == ($direction > 0) ? "-increasing" : "-decreasing"}]
        set chain [concat $chain [lsort -real $order -index $along $members]]
    }
    return $chain
}

# Splits loads {iterm x y} by the median of their wider spread until each
# group fits under one buffer.
proc bisect {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$spread_x >= $spread_y ? 1 : 2}]
    set loads  [lsort -real -index $axis $loads]
    set middle [expr {[llength $loads] / 2}]
    concat [bisect [lrange $loads 0 $middle-1] $size] [bisect [lrange $loads $middle end] $size]
}

# Lists the buffers and the tie cell that hold a net constant, from the net
# back to the tie.
proc tie_path {net} {
    set path {}
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        lappend path $driver
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return $path
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "net [$net getName] is driven by [$driver getName] ($master), not held by a tie"
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc pin_edge {box die} {
    set distances [list \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

proc is_first_stage {name} {
    regexp {(^|\.)stage1($|\$|\[)} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ============================================================================
# Flip-flops by clock
# ============================================================================

set ring_flops {}
set core_flops {}
# Spare flip-flops are unclocked and join no chain.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    set flop  [concat [list [$inst getName]] [center $inst]]
    switch -- $clock {
        ring_clk { lappend ring_flops $flop }
        clk      { lappend core_flops $flop }
        default  { error "flip-flop [$inst getName] is clocked from '$clock', neither clk nor ring_clk" }
    }
}

# ============================================================================
# Chains
# ============================================================================

# Chain 0 holds the ring_clk flip-flops. The clk flip-flops are cut into
# bands across the scan pins' edge, one chain each, of equal length.
set along     [expr {$scan_edge in {left right} ? 1 : 2}]
set direction [expr {$scan_edge in {left bottom} ? 1 : -1}]
set across    [expr {3 - $along}]

set chains [list [out_and_back $ring_flops $along $direction]]
set core_flops [lsort -real -index $across $core_flops]
set bands [expr {$scan_chains - 1}]
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $core_flops] / $bands}]
    set last  [expr {($band + 1) * [llength $core_flops] / $bands - 1}]
    lappend chains [out_and_back [lrange $core_flops $first $last] $along $direction]
}

# A synchronizer's first stage may go metastable, so it never drives a scan
# output: it changes places with the nearest flip-flop before it.
set ordered {}
foreach chain $chains {
    set names [lmap flop $chain {lindex $flop 0}]
    set end [expr {[llength $names] - 1}]
    for {set position $end} {$position >= 0 && [is_first_stage [lindex $names $position]]} {incr position -1} {}
    if {$position < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set last [lindex $names $end]
    set names [lreplace $names $end $end [lindex $names $position]]
    set names [lreplace $names $position $position $last]
    lappend ordered $names
}

# ============================================================================
# Stitch
# ============================================================================

# SDFH has only QN, so every link inverts the shifted data.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_port_offset + $chain}]
    set previous [port_net "scan_in\[$port_index\]"]
    foreach name [lindex $ordered $chain] {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The RTL ties each scan output low, directly or through a port buffer.
    # The port moves to the last QN, and the cells that held it low go once
    # they drive nothing else.
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set held [tie_path [$port getNet]]
    $port connect $previous
    foreach inst $held {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Placement buffers scan_en for its own guess of where the loads go. Those
# buffers are taken out, and the tree is built again over groups of nearby
# loads as they now stand.
set scan_enable [port_net scan_en]
set loads {}
set old_buffers {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets [list $output [expr {$inversions + [string match *INV* $master]}]]
            lappend old_buffers $inst
        } elseif {$inversions % 2} {
            error "[$inst getName] takes scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
foreach iterm $loads {
    $iterm connect $scan_enable
}

set level 0
while {[llength [$scan_enable getITerms]] > $max_fanout} {
    set loads [lmap iterm [$scan_enable getITerms] {concat [list $iterm] [center [$iterm getInst]]}]
    set group_number 0
    foreach group [bisect $loads $max_fanout] {
        set pins  [lmap load $group {lindex $load 0}]
        set names [lmap pin $pins {string map {[ \\[ ] \\]} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer \
            -buffer_cell $scan_buffer \
            -load_pins   [get_pins $names] \
            -location    [list $x $y] \
            -buffer_name scan_en_tree_${level}_$group_number \
            -net_name    scan_en_tree_${level}_$group_number
        incr group_number
    }
    incr level
}
puts "scan_en tree: $level levels, [llength $old_buffers] placement buffers replaced"

# ============================================================================
# Scan pins
# ============================================================================

# place_pin takes a spot that another pin holds without a warning, which
# global routing then refuses. Each try steps one track further along the
# edge, alternately each way, until the spot is free or the whole edge has
# been tried.
proc place_free_pin {port layer location edge} {
    global block
    set pitch [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
    set along [expr {$edge in {left right} ? 1 : 0}]
    set die   [$block getDieArea]
    set tries [expr {2 * int([microns [expr {$along ? [$die dy] : [$die dx]}]] / $pitch) + 2}]
    for {set try 0} {$try < $tries} {incr try} {
        set step  [expr {($try + 1) / 2 * ($try % 2 ? 1 : -1) * $pitch}]
        set where [lreplace $location $along $along [expr {[lindex $location $along] + $step}]]
        place_pin -pin_name $port -layer $layer -location $where -force_to_die_boundary
        set mine [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        set gap   [database_units $pitch]
        set clash 0
        foreach other [$block getBTerms] {
            if {[$other getName] eq $port} continue
            foreach bpin [$other getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq [$mine getTechLayer] &&
                        [$box xMin] < [$mine xMax] + $gap && [$mine xMin] - $gap < [$box xMax] &&
                        [$box yMin] < [$mine yMax] + $gap && [$mine yMin] - $gap < [$box yMax]} {
                        set clash 1
                    }
                }
            }
        }
        if {!$clash} {
            return
        }
    }
    error "no free spot for $port near $location"
}

# The pin placer put the scan pins before any chain existed. Each now moves
# along its edge to the end of its chain, since functional mode times the
# scan ports against the port budget.
set die [$block getDieArea]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_port_offset + $chain}]
    foreach {port flop} [list "scan_in\[$port_index\]" [lindex $ordered $chain 0] \
                              "scan_out\[$port_index\]" [lindex $ordered $chain end]] {
        set pin   [lindex [[$block findBTerm $port] getBPins] 0]
        set box   [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [center [$block findInst $flop]] x y
        switch -- [pin_edge $box $die] {
            left   { set location [list 0 $y] }
            right  { set location [list [microns [$die xMax]] $y] }
            bottom { set location [list $x 0] }
            top    { set location [list $x [microns [$die yMax]]] }
        }
        place_free_pin $port $layer $location [pin_edge $box $die]
    }
}

# ============================================================================
# Chain list
# ============================================================================

set chain_file [open $place_dir/scan_chains.txt w]
puts $chain_file "# scan chains of $design, written by scan_stitch.tcl"
puts $chain_file "# chain position flip-flop clock; chain k runs from scan_in\[$scan_port_offset+k\] to scan_out\[$scan_port_offset+k\]"
puts $chain_file "# each link runs from QN to SI and inverts"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain == 0 ? "ring_clk" : "clk"}]
    set position 0
    foreach name [lindex $ordered $chain] {
        puts $chain_file "$chain $position $name $clock"
        incr position
    }
}
close $chain_file

# A chain over the limit fails the floorplan check, not this step, so that
# placement can still go on to the reports.
set lengths [lmap chain $ordered {llength $chain}]
puts "scan chains: lengths $lengths, limit $scan_chain_limit"
if {[tcl::mathfunc::max {*}$lengths] > $scan_chain_limit} {
    puts "WARNING: a scan chain exceeds $scan_chain_limit flip-flops"
}

write_stage 5_stitch
