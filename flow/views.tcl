# ============================================================================
# views.tcl
# Abstract and timing model of a partition at one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Until the partition is routed, the parent is placed against views of the
# placed database, which are kept apart from those of the final one.
set source    $::env(VIEWS_FROM)
set views_dir $build_dir/[dict get {place place_views final views} $source]
file mkdir $views_dir

puts "views of $design at the $corner corner from $source.odb"
read_db $build_dir/$source.odb
source $platform/setRC.tcl

# The routed partition is timed on its own extraction, read before the
# constraints, whose port budgets count from the propagated clock arrivals.
if {$source eq "final"} {
    set ::clock_tree_built 1
    read_spef $build_dir/final.spef
}

# ============================================================================
# Constraints
# ============================================================================

# A driving cell on the clock port would enter every arc of the model, and
# the parent adds its own drivers, so the model is timed without them.
set constraints [open $sdc]
set lines [split [read $constraints] \n]
close $constraints
set model_sdc [open $views_dir/model_$corner.sdc w]
puts $model_sdc "# [file tail $sdc] of $design without set_driving_cell, written by views.tcl"
puts $model_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $model_sdc
read_constraints $views_dir/model_$corner.sdc

if {$source eq "place"} {
    estimate_parasitics -placement
}

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# The parent balances its tree against the mean insertion delay of the
# partition's registers behind the clk pin, taken midway between early and
# late arrival.
if {$source eq "final"} {
    set port_arrival [get_property [get_ports clk] arrival_max_rise]
    set inside {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        lappend inside [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set clock_inside [expr {[tcl::mathop::+ {*}$inside] / double([llength $inside])}]
    set record [open $views_dir/clock_$corner.tcl w]
    puts $record "# mean clk insertion of the registers of $design at the $corner corner, written by views.tcl"
    puts $record [format "set clock_inside %.1f" $clock_inside]
    close $record
}

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the partition routes on is closed over its whole area,
# placed or routed, so that the parent crosses it only above them.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
foreach layer $abstract_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
