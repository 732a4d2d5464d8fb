# ============================================================================
# eco_leaf.tcl
# Spare region and the clock leaf of the ECO's flags
# ============================================================================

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

# A gate that synthesis inserted opens on its bank's enable alone, which
# need not cover the flags, so the leaf must hang from a gate of the RTL.
if {[string match {clockgate$*} [$gate getName]]} {
    error "the clock of [$anchor getName] passes [$gate getName], a gate inserted for its bank"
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
