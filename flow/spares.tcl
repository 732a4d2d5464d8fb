# ============================================================================
# spares.tcl
# Spare cell clusters placed on a grid
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_scan_swap

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Cluster contents
# ============================================================================

# Every input of a spare is tied, the flip-flop's clock, data, scan input
# and scan enable included, so it holds still and joins no chain. Inputs of
# NAND-like cells go high and the rest low, which keeps every output quiet.
#                    name    master                 tie
set cluster_cells {
                     tielo   TIELOx1_ASAP7_75t_R    -
                     inv     INVx2_ASAP7_75t_R      low
                     buf     BUFx2_ASAP7_75t_R      low
                     nand2   NAND2x1_ASAP7_75t_R    high
                     nor2    NOR2x1_ASAP7_75t_R     low
                     aoi21   AOI21x1_ASAP7_75t_R    low
                     oai21   OAI21x1_ASAP7_75t_R    high
                     ao22    AO22x1_ASAP7_75t_R     low
                     xor2    XOR2x1_ASAP7_75t_R     low
                     flop    SDFHx1_ASAP7_75t_R     low
                     tiehi   TIEHIx1_ASAP7_75t_R    -
}
set cluster_size [expr {[llength $cluster_cells] / 3}]

foreach {name master tie} $cluster_cells {
    if {[$db findMaster $master] eq "NULL"} {
        error "no master $master"
    }
}

# ============================================================================
# Count and grid
# ============================================================================

# The spares come to about 1.5% of the level's cells, and no register may
# lie more than about 25 um from a cluster.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    incr logic_cells
}
set spare_share 0.015
set reach       25.0
set wanted [expr {int(ceil($spare_share * $logic_cells / $cluster_size))}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]

# A trial placement, undone at once, shows where the registers will lie.
# A top's logic fills only part of its rows, so a grid over every row
# would hold ten times the spares that its cells call for.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        dict set fixed [$inst getName] 1
    }
}
global_placement {*}$place_options -density $place_density
place_port_registers
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $fixed [$inst getName]]} {
        $inst setPlacementStatus NONE
    }
}

# The grid's cells that hold a register each get a cluster at their centre,
# within the core.
proc grid_points {pitch_x pitch_y} {
    global registers core
    set step_x [database_units $pitch_x]
    set step_y [database_units $pitch_y]
    set cells {}
    foreach register $registers {
        lassign $register x y
        dict set cells [expr {($x - [$core xMin]) / $step_x}],[expr {($y - [$core yMin]) / $step_y}] 1
    }
    set points {}
    foreach cell [lsort -dictionary [dict keys $cells]] {
        lassign [split $cell ,] column row
        set x0 [expr {[$core xMin] + $column * $step_x}]
        set y0 [expr {[$core yMin] + $row * $step_y}]
        lappend points [list [expr {($x0 + min($x0 + $step_x, [$core xMax])) / 2}] \
                             [expr {($y0 + min($y0 + $step_y, [$core yMax])) / 2}]]
    }
    return $points
}

# The square pitch shrinks from the one that reach allows until there are
# enough clusters. The pitch across then widens as far as the count and
# the reach allow, since the square steps are coarse on a long outline.
set pitch [expr {$reach * sqrt(2.0)}]
while {[llength [grid_points $pitch $pitch]] < $wanted} {
    set pitch [expr {$pitch * 0.98}]
}
set pitch_x $pitch
set widest  [expr {2.0 * sqrt($reach ** 2 - ($pitch / 2) ** 2)}]
while {$pitch_x * 1.02 <= $widest && [llength [grid_points [expr {$pitch_x * 1.02}] $pitch]] >= $wanted} {
    set pitch_x [expr {$pitch_x * 1.02}]
}
set points [grid_points $pitch_x $pitch]

# Where a level asks for it, a register beyond reach of every cluster gets
# a cluster at its own place. A second trial placement, by timing as the
# real one is, finds the lone registers that timing pulls into channels.
if {[info exists spare_reach_fill] && $spare_reach_fill} {
    set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
    global_placement -timing_driven {*}$place_options -density $place_density
    place_port_registers
    set timed_registers {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend timed_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $fixed [$inst getName]]} {
            $inst setPlacementStatus NONE
        }
    }

    set limit [database_units $reach]
    foreach register [concat $registers $timed_registers] {
        lassign $register x y
        set nearest Inf
        foreach point $points {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
        if {$nearest > $limit} {
            lappend points $register
        }
    }
}
puts [format "spares: %d cells, %d registers, %d clusters wanted, pitch %.1f by %.1f um, %d clusters" \
    $logic_cells [llength $registers] $wanted $pitch_x $pitch [llength $points]]

# ============================================================================
# Free sites
# ============================================================================

# Taps, end caps, macros and every blockage stay clear. The occupied spans
# of each row are kept as a list of intervals.
set taken {}
proc take {row x0 x1} {
    global taken
    dict lappend taken $row [list $x0 $x1]
}

set rows_at {}
foreach entry $rows {
    dict lappend rows_at [lindex $entry 2] $entry
}
proc block_span {box} {
    global rows_at
    dict for {y entries} $rows_at {
        foreach entry $entries {
            lassign $entry row rx0 ry0 rx1 ry1
            if {[$box yMin] < $ry1 && [$box yMax] > $ry0 && [$box xMin] < $rx1 && [$box xMax] > $rx0} {
                take $row [$box xMin] [$box xMax]
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    block_span [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    block_span [$blockage getBBox]
}

proc free {row x0 x1} {
    global taken
    if {![dict exists $taken $row]} {
        return 1
    }
    foreach span [dict get $taken $row] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# The nearest free span of the cluster's width, in the rows near the point,
# on the site grid of its row.
proc find_site {x y width {reach_factor 1}} {
    global rows pitch_x pitch
    set range [database_units [expr {$reach_factor * max($pitch_x, $pitch) / 2}]]
    set best ""
    set best_cost inf
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1
        set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$dy > $range} continue
        set site [[$row getSite] getWidth]
        foreach direction {1 -1} {
            for {set shift 0} {$shift <= $range + $width} {incr shift $site} {
                set start [expr {$rx0 + (($x - $width / 2 - $rx0) / $site + $direction * $shift / $site) * $site}]
                if {$start < $rx0 || $start + $width > $rx1} continue
                set cost [expr {$dy + abs($start + $width / 2 - $x)}]
                if {$cost >= $best_cost} break
                if {[free $row $start [expr {$start + $width}]]} {
                    set best [list $row $start]
                    set best_cost $cost
                    break
                }
            }
        }
    }
    return $best
}

# ============================================================================
# Clusters
# ============================================================================

# Each cell takes the free site nearest the point, so that a cluster packs
# around it, across several rows where a band is too narrow for all of it.
set clusters {}
set index 0
foreach point $points {
    lassign $point x y
    set prefix [format spare_c%03d $index]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach {name master tie} $cluster_cells {
        set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        set width [[$cell getMaster] getWidth]
        foreach factor {1 2 3 4} {
            set place [find_site $x $y $width $factor]
            if {$place ne ""} break
        }
        if {$place eq ""} {
            error [format "no room for %s near %.1f %.1f um" [$cell getName] [microns $x] [microns $y]]
        }
        lassign $place row start
        $cell setOrient [$row getOrient]
        $cell setLocation $start [[$row getBBox] yMin]
        $cell setPlacementStatus FIRM
        take $row $start [expr {$start + $width}]
        foreach iterm [$cell getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$tie eq "high" ? $high : $low}]
            } elseif {$name eq "tielo"} {
                $iterm connect $low
            } elseif {$name eq "tiehi"} {
                $iterm connect $high
            }
        }
        if {$name eq "flop"} {
            set box [$cell getBBox]
            set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }

    # Repair would give every tied pin a tie cell of its own, so the tie
    # nets are kept as they are.
    $low  setDoNotTouch 1
    $high setDoNotTouch 1
    lappend clusters [list $prefix {*}$centre]
    incr index
}

# ============================================================================
# Level's own spares
# ============================================================================

# fec_stats also carries the hooks and the spare region of the second
# stepping's change.
set extra $flow_dir/$design/eco_spares.tcl
if {[file exists $extra]} {
    source $extra
}

global_connect
check_supply_pins

set record [open $place_dir/spares.txt w]
puts $record "# spare clusters of $design: name, and centre of its flip-flop in um"
foreach cluster $clusters {
    puts $record [format "%s %.3f %.3f" {*}$cluster]
}
close $record

set cluster_cells 0
set region_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        incr cluster_cells
    } elseif {[string match spare_* [$inst getName]]} {
        incr region_cells
    }
}
puts [format "spares: %d clusters, %d cluster cells, %.2f%% of %d cells, and %d other spare cells" \
    [llength $clusters] $cluster_cells [expr {100.0 * $cluster_cells / $logic_cells}] $logic_cells $region_cells]

write_stage 3_spares
