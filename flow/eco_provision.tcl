# ============================================================================
# eco_provision.tcl
# Scan chain and clock leaf kept for the ECO
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]

# ============================================================================
# Spare region
# ============================================================================

# The second stepping's flags are the spare region's flip-flops, so the
# clock leaf and the scan chain that they join are the ones nearest them.
# The database is only read here.
set region_pattern {^spare_region_flop_[0-9]+$}

set region_flops {}
foreach inst [$block getInsts] {
    if {[regexp $region_pattern [$inst getName]]} {
        lappend region_flops $inst
    }
}
if {![llength $region_flops]} {
    error "no spare flip-flop matches $region_pattern"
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

proc distance {inst location} {
    lassign [center [list $inst]] x y
    expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}
}

set region_at [center $region_flops]

# The cell that drives a net, or nothing for a net driven from a port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock gate above a leaf, through buffers only
proc leaf_gate {leaf} {
    set gate [driver $leaf]
    while {$gate ne "" && ![string match ICG* [[$gate getMaster] getName]]} {
        if {![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
            return ""
        }
        set gate [driver [[$gate findITerm A] getNet]]
    }
    return $gate
}

# ============================================================================
# Clock leaf and clock gate
# ============================================================================

# The flags are set while hist2's sweep runs, so they take the gated core
# clock of hist2's write data registers, from the leaf of that gate whose
# buffer lies nearest the region.
set anchor_pattern {^u_update2\.write_data\[[0-9]+\]\$}
set anchor ""
foreach inst [$block getInsts] {
    if {[regexp $anchor_pattern [$inst getName]]} {
        set anchor $inst
        break
    }
}
if {$anchor eq ""} {
    error "no register matches $anchor_pattern"
}
set gate [leaf_gate [[$anchor findITerm CLK] getNet]]
if {$gate eq ""} {
    error "the clock of [$anchor getName] passes a cell that is no buffer or clock gate"
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    if {[leaf_gate $net] eq $gate} {
        dict set leaves [$net getName] [driver $net]
    }
}

set leaf_name ""
dict for {name buffer} $leaves {
    if {$leaf_name eq "" || [distance $buffer $region_at] < [distance $leaf_buffer $region_at]} {
        set leaf_name   $name
        set leaf_buffer $buffer
    }
}
set leaf [$block findNet $leaf_name]

set sinks 0
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
        incr sinks
    }
}

# ============================================================================
# Scan chain and insertion point
# ============================================================================

set chain_of    {}
set position_of {}
set chain_size  {}
set chain_file [open $place_dir/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain position name clock]} {
        dict set chain_of $name $chain
        dict set position_of $name $position
        dict incr chain_size $chain
    }
}
close $chain_file

# The flags go in after the register of the leaf nearest the region whose
# chain stays within its limit with them, so that the links to and from
# them stay short.
set flag_count [llength $region_flops]
set after ""
dict for {name chain} $chain_of {
    if {[dict get $chain_size $chain] + $flag_count > $scan_chain_limit} continue
    set inst [$block findInst $name]
    if {[[$inst findITerm CLK] getNet] ne $leaf} continue
    if {$after eq "" || [distance $inst $region_at] < [distance $after $region_at]} {
        set after $inst
    }
}
if {$after eq ""} {
    error "no register on $leaf_name lies in a chain with room for $flag_count more flip-flops"
}
set chain [dict get $chain_of [$after getName]]

# ============================================================================
# Record
# ============================================================================

set record [open $place_dir/eco_provision.txt w]
puts $record "# ECO provision of $design, written by eco_provision.tcl from final.odb"
puts $record "# item        value"
puts $record "chain         $chain"
puts $record "after         [$after getName]"
puts $record "position      [dict get $position_of [$after getName]]"
puts $record "clock_leaf    $leaf_name"
puts $record "leaf_buffer   [$leaf_buffer getName]"
puts $record "leaf_sinks    $sinks"
puts $record "clock_gate    [$gate getName]"
close $record

puts [format "ECO provision: chain %d after %s (%.1f um from the region), leaf %s (%d sinks, buffer %.1f um from the region) under %s" \
    $chain [$after getName] [microns [distance $after $region_at]] $leaf_name $sinks \
    [microns [distance $leaf_buffer $region_at]] [$gate getName]]
