# ============================================================================
# eco_provision.tcl
# Scan chain and clock leaf kept for the ECO
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]

# The spare region, and the clock leaf nearest it that the flags join
source $flow_dir/eco_leaf.tcl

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
