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
# Reference registers behind a held clock gate
# ============================================================================

# The kit's clock gates pass the clock from CLK to GCLK under a condition on
# ENA and SE, and a timing session that reads the kit's own Liberty passes no
# edge through a gate whose ENA or SE is held at 1, as SE is in shift mode.
# Sign-off's copies drop the condition. A register that sign-off takes behind
# such a gate is therefore unclocked for an integrator, and every budget that
# counts from it goes untimed. Such a register is replaced by the ungated one
# of nearest arrival, and each delay moves by the two registers' difference
# in the arrival that its check reads (late for setup and early for hold,
# on inputs and outputs alike, as sign-off and OpenSTA count them), so that
# every port keeps sign-off's budget at this corner.

# The clock gate on the way from a clock pin back to its root whose ENA or
# SE is held at 1, or "" if there is none
proc held_gate {pin} {
    for {set step 0} {$step < 1000} {incr step} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $drivers]} {
            return ""
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set name [get_full_name $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            foreach enable {ENA SE} {
                if {[sta::pin_sim_logic_value [get_pins $name/$enable]] eq "1"} {
                    return $name
                }
            }
            set pin [get_pins $name/CLK]
            continue
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} {
            refuse "the clock of [get_full_name $pin] passes $name ([get_property $cell ref_name]), which is no buffer, inverter or clock gate"
        }
        set pin [lindex $inputs 0]
    }
    refuse "the clock of [get_full_name $pin] has no root within 1000 cells"
}

proc arrivals {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

set replaced {}
foreach reference [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp -- {\{([^\}]+)\}} $reference -> pin_name
    set pin [get_pins $pin_name]
    set gate [held_gate $pin]
    if {$gate eq ""} continue

    lassign [arrivals $pin] late early
    set clocks {}
    foreach line [split $text \n] {
        if {[string first $reference $line] >= 0 && [regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> name]} {
            lappend clocks $name
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        refuse "the budgets that count from $pin_name name [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set best ""
    foreach candidate [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $candidate]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        if {[held_gate $candidate] ne ""} continue
        lassign [arrivals $candidate] candidate_late candidate_early
        if {$candidate_late eq "" || $candidate_early eq ""} continue
        set distance [expr {abs($candidate_late - $late) + abs($candidate_early - $early)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [get_full_name $candidate] $candidate_late $candidate_early]
        }
    }
    if {$best eq ""} {
        refuse "$pin_name sits behind $gate, held open in $::env(MODE) mode, and no ungated register of its clock is left"
    }
    lassign $best distance substitute substitute_late substitute_early
    set late_shift  [expr {$late - $substitute_late}]
    set early_shift [expr {$early - $substitute_early}]

    set lines {}
    foreach line [split $text \n] {
        if {[string first $reference $line] >= 0} {
            if {![regexp -- {^(set_(input|output)_delay) (\S+) (.* -(max|min) .*)$} $line -> command direction delay rest side]} {
                refuse "cannot read the budget in: $line"
            }
            # Input: arrival = delay + reference arrival. Output: required
            # time = reference arrival - delay.
            set shift [expr {$side eq "max" ? $late_shift : $early_shift}]
            set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
            set line "$command [format %.6f $delay] [string map [list $reference "-reference_pin \[get_pins \{$substitute\}\]"] $rest]"
        }
        lappend lines $line
    }
    set text [join $lines \n]
    lappend replaced "# $pin_name sits behind $gate, whose enable is held at 1"
    lappend replaced [format "# in %s mode. The budgets count from %s," $::env(MODE) $substitute]
    lappend replaced [format "# %+.1f ps late and %+.1f ps early from it, each delay moved to match." \
                          [expr {-$late_shift}] [expr {-$early_shift}]]
    puts [join [lrange $replaced end-2 end] \n]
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
puts $channel "# arrival of the level's own registers, named by -reference_pin. Where that"
puts $channel "# register sits behind a clock gate whose enable is held at 1, which a session"
puts $channel "# with the kit's Liberty does not pass, the file names the ungated register of"
puts $channel "# nearest arrival and moves each delay by the difference in arrival."
foreach line $replaced {
    puts $channel $line
}
puts $channel "# Layout sha256 $def_hash"
puts $channel ""
puts -nonewline $channel $text
close $channel

puts "written $out"
