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

# The picture spans the die's width and the rows that hold the patch, with
# a margin of a few rows above and below.
set patch_pattern {^(eco_|overflow_flags)}
set low  ""
set high ""
foreach inst [$block getInsts] {
    if {![regexp $patch_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set low  [expr {$low eq ""  ? [$box yMin] : min($low,  [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
}
if {$low eq ""} {
    error "no cell of the patch in $build_dir/final.def"
}

set margin 3.0
set area [list 0 [expr {max(0, [microns $low] - $margin)}] $die_width [expr {min($die_height, [microns $high] + $margin)}]]
set resolution [expr {([lindex $area 3] - [lindex $area 1]) / 600.0}]

# ============================================================================
# Picture
# ============================================================================

# The view can be set only once the offscreen window is up. Supply straps,
# tracks and signal wires are hidden, and the patch's cells are highlighted
# over the placement.
set view [join [list \
    {gui::set_display_controls "Nets/Power"        visible false} \
    {gui::set_display_controls "Nets/Ground"       visible false} \
    {gui::set_display_controls "Nets/Signal"       visible false} \
    {gui::set_display_controls "Nets/Clock"        visible false} \
    {gui::set_display_controls "Tracks/*"          visible false} \
    {gui::set_display_controls "Misc/Scale bar"    visible true} \
    {select -type Inst -name eco_* -highlight 0} \
    {select -type Inst -name overflow_flags* -highlight 0} \
    "save_image -area {$area} -resolution $resolution $place_dir/${design}_eco.png" \
] "\n"]
gui::show $view false
