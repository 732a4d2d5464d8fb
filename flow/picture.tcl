# ============================================================================
# picture.tcl
# Layout picture of a placed or routed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $build_dir/$stage.def

set resolution [expr {max($die_width, $die_height) / 1600.0}]

# The view can be set only once the offscreen window is up. Supply straps
# and tracks are hidden, since they cover the cells at this scale.
set view [join [list \
    {gui::set_display_controls "Nets/Power"        visible false} \
    {gui::set_display_controls "Nets/Ground"       visible false} \
    {gui::set_display_controls "Tracks/*"          visible false} \
    {gui::set_display_controls "Misc/Scale bar"    visible true} \
    {gui::fit} \
    "save_image -resolution $resolution $place_dir/${design}_$stage.png" \
] "\n"]
gui::show $view false
