# ============================================================================
# eco_spares.tcl
# Hooks and spare region of the second stepping's change
# ============================================================================

source $flow_dir/$design/eco_patch.tcl

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# ============================================================================
# Hooks
# ============================================================================

# Each register that the change forces gets an OR2 in front of its D pin,
# its second input tied low, so that the second stepping only moves that
# input onto a patch net. Repair would size, swap or remove such a gate, so
# the hooks, their tie cells and tie nets are dont_touch. Global placement
# puts them beside their registers.
set hook_master [$db findMaster [eco_master OR2x2_ASAP7_75t_R]]
set hook_tie    [$db findMaster TIELOx1_ASAP7_75t_R]

patch_registers

#                 kind    registers                 bits
foreach {kind name width} {
                  write   u_update2.write_data      48
                  read    u_registers.core_rdata    16
} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set data [[register "$name\[$bit\]"] findITerm D]
        set sum  [$data getNet]
        if {$sum eq "NULL"} {
            error "$name\[$bit\] has no D net"
        }

        set hook [odb::dbInst_create $block $hook_master eco_hook_${kind}_$bit]
        set tie  [odb::dbInst_create $block $hook_tie eco_hook_tie_${kind}_$bit]
        set low  [odb::dbNet_create $block eco_hook_tie_${kind}_${bit}_low]
        set out  [odb::dbNet_create $block eco_hook_${kind}_${bit}_data]

        $data disconnect
        [$hook findITerm A] connect $sum
        [$hook findITerm B] connect $low
        [output_term $tie] connect $low
        [$hook findITerm Y] connect $out
        $data connect $out

        $hook setDoNotTouch 1
        $tie  setDoNotTouch 1
        $low  setDoNotTouch 1
    }
}

# ============================================================================
# Stock
# ============================================================================

# The patch is built once in a counting mode, in which every gate and
# flip-flop only adds to the count of its master, and every signal that it
# reads is listed.
set patch_masters {}
set patch_sources {}

proc patch_source {inst pin} {
    global patch_sources
    if {[list $inst $pin] ni $patch_sources} {
        lappend patch_sources [list $inst $pin]
    }
    return "[$inst getName]/$pin"
}

proc patch_gate {master name at pins} {
    global patch_masters
    dict incr patch_masters [eco_master $master]
    return $name
}

proc patch_flop {master name at} {
    global patch_masters
    dict incr patch_masters $master
    list $name $name
}

proc patch_connect {inst pin net} {}

proc patch_hook {kind bit net} {}

proc hook_location {kind bit} {
    center [list [[ord::get_db_block] findInst eco_hook_${kind}_$bit]]
}

build_patch

# The region holds every master of the patch but the hooks, in its count
# and a quarter more, and the flip-flops in their own count.
set stock {}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $patch_masters]] {
    dict set stock $master [expr {[string match SDF* $master] ? $count : ($count * 5 + 3) / 4}]
}

# ============================================================================
# Taps
# ============================================================================

# Every signal that the patch reads gets a buffer of its own, which global
# placement puts beside its net, with its output open. The second stepping
# takes the signal from that buffer and so loads no net of the base. Wires
# from the registers straight to the region broke the slew limit and slowed
# the base's own increment path. The taps are dont_touch, as the hooks are.
# A level whose settings give eco_tap_master stocks taps of that master.
set tap_name   [expr {[info exists ::eco_tap_master] ? $::eco_tap_master : "BUFx2_ASAP7_75t_R"}]
set tap_master [$db findMaster [eco_master $tap_name]]
set tap_index 0
set record [open $place_dir/eco_taps.txt w]
puts $record "# taps of the second stepping's patch, written by eco_spares.tcl"
puts $record "# tap         signal"
foreach source $patch_sources {
    lassign $source inst pin
    set tap [odb::dbInst_create $block $tap_master eco_tap_$tap_index]
    set out [odb::dbNet_create $block eco_tap_${tap_index}_out]
    [$tap findITerm A] connect [pin_net $inst $pin]
    [output_term $tap] connect $out
    $tap setDoNotTouch 1
    $out setDoNotTouch 1
    puts $record [format "%-13s %s/%s" [$tap getName] [$inst getName] $pin]
    incr tap_index
}
close $record

# ============================================================================
# Region
# ============================================================================

# The region lies at the west end of the rows level with the write data
# pins of hist2, where u_update2 is placed, and fills each row up to the
# width below. Row by row the masters take turns, so that every master has
# spares across the whole region.
set region_memory u_hist2.u_macro
set region_width  5.400

set memory [$block findInst $region_memory]
set pin_ys {}
for {set bit 0} {$bit < 48} {incr bit} {
    set box [[$memory findITerm "wd_in\[$bit\]"] getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set region_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]

set queue {}
set left $stock
while {[dict size $left]} {
    dict for {master count} $left {
        lappend queue $master
        if {$count > 1} {
            dict set left $master [expr {$count - 1}]
        } else {
            dict unset left $master
        }
    }
}

# NAND and OAI inputs go high and the rest low, as in the clusters.
proc tie_level {master} {
    expr {[regexp {^(NAND|OAI)} $master] ? "high" : "low"}
}

proc short_name {master} {
    expr {[string match SDF* $master] ? "flop" : [string tolower [lindex [split $master _] 0]]}
}

proc next_site {row x width end} {
    set site [[$row getSite] getWidth]
    while {$x + $width <= $end} {
        if {[free $row $x [expr {$x + $width}]]} {
            return $x
        }
        incr x $site
    }
    return ""
}

proc place_spare {row x master name} {
    global db block
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    take $row $x [expr {$x + [[$cell getMaster] getWidth]}]
    return $cell
}

set by_distance [lsort -command {apply {{a b} {
    expr {abs(([lindex $a 2] + [lindex $a 4]) / 2 - $::region_y) - abs(([lindex $b 2] + [lindex $b 4]) / 2 - $::region_y)}
}}} $rows]

set tie_width [expr {[[$db findMaster TIELOx1_ASAP7_75t_R] getWidth] + [[$db findMaster TIEHIx1_ASAP7_75t_R] getWidth]}]
set numbers {}
set region_rows 0
set region_box {}

foreach entry $by_distance {
    if {![llength $queue]} break
    lassign $entry row rx0 ry0 rx1 ry1
    set end [expr {min($rx1, $rx0 + [database_units $region_width])}]

    # Both tie cells are kept room for at the row's west end, and the high
    # one is placed only if a cell of the row needs it.
    set tie_x [next_site $row $rx0 $tie_width $end]
    if {$tie_x eq ""} continue
    take $row $tie_x [expr {$tie_x + $tie_width}]

    set placed {}
    set x [expr {$tie_x + $tie_width}]
    while {[llength $queue]} {
        set master [lindex $queue 0]
        set width  [[$db findMaster $master] getWidth]
        set site [next_site $row $x $width $end]
        if {$site eq ""} break
        set x $site
        set queue [lrange $queue 1 end]
        set short [short_name $master]
        dict incr numbers $short 0
        lappend placed [place_spare $row $x $master spare_region_${short}_[dict get $numbers $short]]
        dict incr numbers $short
        incr x $width
    }
    if {![llength $placed]} continue

    set nets {}
    foreach level {low high} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} offset {0 1} {
        if {![llength [lmap cell $placed {expr {[tie_level [[$cell getMaster] getName]] eq $level ? $cell : [continue]}}]]} continue
        set location [expr {$tie_x + $offset * [[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]}]
        set tie [odb::dbInst_create $block [$db findMaster $master] spare_region_tie${level}_$region_rows]
        $tie setOrient [$row getOrient]
        $tie setLocation $location [[$row getBBox] yMin]
        $tie setPlacementStatus FIRM
        dict set nets $level [odb::dbNet_create $block spare_region_${level}_$region_rows]
        [output_term $tie] connect [dict get $nets $level]
    }
    foreach cell $placed {
        set net [dict get $nets [tie_level [[$cell getMaster] getName]]]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }

    # Repair gives every load of a long or busy tie net a movable tie cell
    # of its own, which here would put some 400 of them around the region.
    # The region's tie nets stay whole.
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }

    set box [list [microns $tie_x] [microns $ry0] [microns $x] [microns $ry1]]
    set region_box [expr {[llength $region_box] ? [list [expr {min([lindex $region_box 0], [lindex $box 0])}] \
                                                          [expr {min([lindex $region_box 1], [lindex $box 1])}] \
                                                          [expr {max([lindex $region_box 2], [lindex $box 2])}] \
                                                          [expr {max([lindex $region_box 3], [lindex $box 3])}]] : $box}]
    incr region_rows
}

if {[llength $queue]} {
    error "the spare region found no room for [llength $queue] cells"
}

# ============================================================================
# Record
# ============================================================================

set record [open $place_dir/spare_region.txt w]
puts $record "# spare region of $design, written by eco_spares.tcl from the patch of eco_patch.tcl"
puts $record [format "# area %.3f %.3f %.3f %.3f um, %d rows" {*}$region_box $region_rows]
puts $record "# master                 patch  stock"
dict for {master count} $stock {
    puts $record [format "%-24s %5d  %5d" $master [dict get $patch_masters $master] $count]
}
close $record

puts [format "spare region: %d cells for %d of the patch in %d rows, %.1f to %.1f um by %.1f to %.1f um, 64 hooks, %d taps" \
    [tcl::mathop::+ {*}[dict values $stock]] [tcl::mathop::+ {*}[dict values $patch_masters]] $region_rows {*}$region_box $tap_index]
