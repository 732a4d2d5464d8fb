# ============================================================================
# eco_provision.tcl
# Scan chain and clock leaf kept for the ECO
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]

# ============================================================================
# Registers of hist2's write data
# ============================================================================

# The second stepping's flags are set from the sum of u_update2, so they
# join the clock leaf and the scan chain that hold most of its write data
# register. The database is only read here.
set anchor_pattern {^u_update2\.write_data\[[0-9]+\]\$}

set anchors {}
foreach inst [$block getInsts] {
    if {[regexp $anchor_pattern [$inst getName]]} {
        lappend anchors $inst
    }
}
if {![llength $anchors]} {
    error "no register matches $anchor_pattern"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc most_common {values} {
    set counts {}
    foreach value $values {
        dict incr counts $value
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0
}

# ============================================================================
# Clock leaf and clock gate
# ============================================================================

set leaf_name   [most_common [lmap inst $anchors {[[$inst findITerm CLK] getNet] getName}]]
set leaf        [$block findNet $leaf_name]
set leaf_buffer [driver $leaf]

set gate $leaf_buffer
while {![string match ICG* [[$gate getMaster] getName]]} {
    if {![regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
        error "the clock of $leaf_name passes [$gate getName] ([[$gate getMaster] getName]), no buffer or clock gate"
    }
    set gate [driver [[$gate findITerm A] getNet]]
}

set sinks 0
foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
        incr sinks
    }
}

# ============================================================================
# Scan chain and insertion point
# ============================================================================

set chain_of {}
set position_of {}
set chain_file [open $place_dir/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain position name clock]} {
        dict set chain_of $name $chain
        dict set position_of $name $position
    }
}
close $chain_file

set chain [most_common [lmap inst $anchors {dict get $chain_of [$inst getName]}]]

# The flags go in after the chain's register nearest the leaf buffer, so
# that the links to and from them stay short.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set after ""
foreach name [dict keys $chain_of] {
    if {[dict get $chain_of $name] != $chain} continue
    set inst [$block findInst $name]
    if {[[$inst findITerm CLK] getNet] ne $leaf} continue
    if {$after eq "" || [distance $inst $leaf_buffer] < [distance $after $leaf_buffer]} {
        set after $inst
    }
}
if {$after eq ""} {
    error "chain $chain holds no register on $leaf_name"
}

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

puts "ECO provision: chain $chain after [$after getName], leaf $leaf_name ($sinks sinks) under [$gate getName]"
