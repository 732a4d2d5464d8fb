# ============================================================================
# eco_picture.tcl
# Layout picture of the ECO's changed region
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_def $build_dir/final.def
set block [ord::get_db_block]

# ============================================================================
# Region
# ============================================================================

# The picture spans the die's width and the rows from the spare region to
# the farthest hook, with a margin of a few rows above and below.
set used {}
set record [open $place_dir/stats_eco_spares.txt]
foreach line [split [read $record] \n] {
    if {[regexp {^(spare_region_\S+)\s} $line -> name]} {
        lappend used $name
    }
}
close $record
if {![llength $used]} {
    error "$place_dir/stats_eco_spares.txt lists no spare"
}

set low  ""
set high ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_region_|eco_hook_)} [$inst getName]]} continue
    set box [$inst getBBox]
    set low  [expr {$low eq ""  ? [$box yMin] : min($low,  [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
}

set margin 3.0
set area [list 0 [expr {max(0, [microns $low] - $margin)}] $die_width [expr {min($die_height, [microns $high] + $margin)}]]
set resolution [expr {([lindex $area 3] - [lindex $area 1]) / 900.0}]

# ============================================================================
# Picture
# ============================================================================

# The view can be set only once the offscreen window is up. Supply straps,
# tracks and signal wires are hidden. The used spares, the hooks and the
# taps are highlighted in turn over the placement.
set view [list \
    {gui::set_display_controls "Nets/Power"        visible false} \
    {gui::set_display_controls "Nets/Ground"       visible false} \
    {gui::set_display_controls "Nets/Signal"       visible false} \
    {gui::set_display_controls "Nets/Clock"        visible false} \
    {gui::set_display_controls "Tracks/*"          visible false} \
    {gui::set_display_controls "Misc/Scale bar"    visible true} \
]
foreach name $used {
    lappend view "select -type Inst -name $name -highlight 0"
}
lappend view \
    {select -type Inst -name eco_hook_* -highlight 1} \
    {select -type Inst -name eco_tap_* -highlight 2} \
    "save_image -area {$area} -resolution $resolution $place_dir/${design}_eco.png"
gui::show [join $view "\n"] false
