# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en drives no net"
}

# ============================================================================
# Clock gates
# ============================================================================

# The RTL ties every clock gate's test enable to scan_en, so that shift
# clocks every register. Synthesis ties the test enable of the gates it
# inserts low, and they are joined to scan_en here.
set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {![string match {clockgate$*} [$inst getName]]} {
        error "clock gate [$inst getName] has its test enable off scan_en"
    }
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { lappend ties [$driver getInst] }
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr joined
}

# Tie cells left without a load
set removed 0
foreach tie [lsort -unique $ties] {
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "the test enable of an inserted clock gate is driven by [$tie getName], not a tie cell"
    }
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
}
puts "scan swap: $joined inserted clock gates joined to scan_en, $removed tie cells removed"

# ============================================================================
# Swap
# ============================================================================

# SDFH has only QN, like the DFFHQN that synthesis uses, so the data path
# keeps its polarity. No scan flop of the kit has an asynchronous reset, and
# dbInst swapMaster refuses masters with more pins, so each flop is made
# anew under its own name.
set swapped 0
set area_before [rsz::design_area]
foreach register [all_registers -edge_triggered -cells] {
    set name   [get_full_name $register]
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDF* $master]} continue
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> drive flavor]} {
        error "register $name is a $master, which has no scan twin"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan swap: $swapped flip-flops, cell area [format %.1f [expr {[rsz::design_area] * 1e12}]] um2\
      (before [format %.1f [expr {$area_before * 1e12}]] um2)"

write_stage 3_scan_swap
write_db $build_dir/floorplan.odb
