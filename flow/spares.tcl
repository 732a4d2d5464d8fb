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

set cluster_width 0
foreach {name master tie} $cluster_cells {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    incr cluster_width [$cell getWidth]
}

# ============================================================================
# Count and grid
# ============================================================================

# The spares come to about 1.5% of the level's cells, and no register may
# lie more than about 25 um from a cluster. The pitch starts at the square
# grid that reach allows and shrinks until there are enough clusters.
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

# A grid point counts where a row runs within half a pitch of it. Points
# over a macro then move to the rows beside it.
proc grid_points {pitch} {
    global rows core
    set step [database_units $pitch]
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            foreach entry $rows {
                lassign $entry row x0 y0 x1 y1
                if {max($x0 - $x, $x - $x1, 0) <= $step / 2 && abs(($y0 + $y1) / 2 - $y) <= $step / 2} {
                    lappend points [list $x $y]
                    break
                }
            }
        }
    }
    return $points
}

set pitch [expr {$reach * sqrt(2.0)}]
while {[llength [set points [grid_points $pitch]]] < $wanted} {
    set pitch [expr {$pitch * 0.95}]
}
puts [format "spares: %d cells, %d clusters wanted, pitch %.1f um, %d clusters" \
    $logic_cells $wanted $pitch [llength $points]]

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
proc find_site {x y width} {
    global rows pitch
    set range [database_units [expr {$pitch / 2}]]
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

set clusters {}
set index 0
foreach point $points {
    lassign $point x y
    set place [find_site $x $y $cluster_width]
    if {$place eq ""} {
        puts [format "spares: no room near %.1f %.1f um" [microns $x] [microns $y]]
        continue
    }
    lassign $place row start
    set prefix [format spare_c%03d $index]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set left $start
    foreach {name master tie} $cluster_cells {
        set cell [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        $cell setOrient [$row getOrient]
        $cell setLocation $left [[$row getBBox] yMin]
        $cell setPlacementStatus FIRM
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
        incr left [[$cell getMaster] getWidth]
    }
    take $row $start $left
    lappend clusters [list $prefix [microns [expr {($start + $left) / 2}]] [microns [[$row getBBox] yMin]]]
    incr index
}

if {[llength $clusters] < $wanted} {
    error "only [llength $clusters] of $wanted spare clusters found room"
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
puts $record "# spare clusters of $design: name, centre x and row y in um"
foreach cluster $clusters {
    puts $record [format "%s %.3f %.3f" {*}$cluster]
}
close $record

set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
    }
}
puts [format "spares: %d clusters, %d spare cells, %.2f%% of %d cells" \
    [llength $clusters] $spare_cells [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells]

write_stage 3_spares
