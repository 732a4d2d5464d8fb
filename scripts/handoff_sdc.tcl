# ============================================================================
# handoff_sdc.tcl
# Hand-off constraints of one mode and corner
# ============================================================================

proc refuse {message} {
    puts "FAIL hand-off constraints: $message"
    exit 1
}

foreach name {PLATFORM_DIR VT LEVEL DEF SIGNOFF_RUN SDC MODE CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        refuse "environment variable $name is not set"
    }
}

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set level    $::env(LEVEL)
set corner   $::env(CORNER)
set root     [file dirname [file dirname [file normalize [info script]]]]
set out      [file normalize $::env(OUT)]

if {![dict exists {slow SS typical TT fast FF} $corner]} {
    refuse "no corner named $corner"
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# Sign-off extracts the layout afresh, and on its parasitics a register
# other than the flow's can lie nearest the mean (3.3 ps apart at the base
# top's slow corner in handoff-01). The register is therefore taken on the
# parasitics of sign-off's run, which must have read this very layout.
set run  [file normalize $::env(SIGNOFF_RUN)]
set spef $run/parasitics/$corner_tag.spef
foreach file [list $::env(DEF) $::env(SDC) $run/report.json $spef] {
    if {![file exists $file]} {
        refuse "$file is missing: run sign-off of $level on this layout first"
    }
}

package require json
set channel [open $run/report.json]
set inputs [dict get [json::json2dict [read $channel]] inputs]
close $channel
set def_name [string map [list $root/ {}] $::env(DEF)]
set sdc_name [string map [list $root/ {}] $::env(SDC)]
if {![dict exists $inputs $def_name]} {
    refuse "sign-off's run in $run did not read $def_name"
}
set def_hash [lindex [exec sha256sum $::env(DEF)] 0]
if {[dict get $inputs $def_name] ne $def_hash} {
    refuse "sign-off's run in $run read another $def_name than this one: run sign-off of $level again"
}

# ============================================================================
# Libraries
# ============================================================================

# Sign-off reads its own copy of a few cell libraries, in which a clock gate
# whose test enable is held at 1 still passes the clock. With the kit's
# files the registers behind the gates drop out of the mean in shift mode.
proc read_cells {file} {
    global run
    set copy $run/liberty[file normalize $file]
    read_liberty [expr {[file exists $copy] ? $copy : $file}]
}

# One corner a session, as sign-off reads it: with several loaded, the
# reference register is the one nearest the mean at every corner together,
# which sign-off never resolves.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach vt $::env(VT) {
    read_cells $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    read_cells $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    read_cells $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_cells $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
    read_cells $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
}

# The SRAMs have a typical view only, which serves every corner.
foreach macro [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}] {
    read_lef   $platform/lef/$macro.lef
    read_cells $lib_dir/$macro.lib
}

# A partition enters the top as the abstract and timing view of its final
# layout, as in sign-off of the top.
foreach views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}] {
    set block [file tail [file dirname $views]]
    foreach file [list $views/$block.lef $views/${block}_$corner.lib] {
        if {![file exists $file]} {
            refuse "$file is missing"
        }
    }
    read_lef     $views/$block.lef
    read_liberty $views/${block}_$corner.lib
}

# ============================================================================
# Layout and constraints
# ============================================================================

read_def  $::env(DEF)
read_spef $spef

# The constraints take each port budget's reference register from the built
# tree. A derivative's file names the base's by its path in the repository.
set ::clock_tree_built 1
cd $root
source $sdc_name

set written [file tempfile written_file]
close $written
write_sdc -no_timestamp -digits 6 $written_file

set channel [open $written_file]
set text [read $channel]
close $channel
file delete $written_file

if {![regexp -- {-reference_pin} $text]} {
    refuse "no port budget of $level in $::env(MODE) mode has a reference register"
}

# ============================================================================
# Hand-off file
# ============================================================================

set channel [open $out w]
puts $channel "# $level, $::env(MODE) mode at the $corner corner ($corner_tag)"
puts $channel "#"
puts $channel "# Written by make handoff (scripts/handoff_sdc.tcl) from $sdc_name and the"
puts $channel "# final layout, and rewritten for each final layout. Times are in ps and"
puts $channel "# capacitances in fF. Each port budget counts from the clock arrival at the"
puts $channel "# register that sign-off takes at this corner, the one nearest the mean"
puts $channel "# arrival of the level's own registers, named by -reference_pin."
puts $channel "# Layout sha256 $def_hash"
puts $channel ""
puts -nonewline $channel $text
close $channel

puts "written $out"
