# ============================================================================
# setup.tcl
# Paths, libraries and constraints for every layout step
# ============================================================================

foreach name {DESIGN BUILD_DIR NETLIST SDC PLATFORM_DIR VT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

set design    $::env(DESIGN)
set build_dir [file normalize $::env(BUILD_DIR)]
set netlist   [file normalize $::env(NETLIST)]
set sdc       [file normalize $::env(SDC)]
set platform  $::env(PLATFORM_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set place_dir $build_dir/place
set lib_dir   $platform/lib/NLDM

file mkdir $place_dir

# Runs repeat exactly only at a fixed thread count, which make pins for
# each stage.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source $flow_dir/$design/settings.tcl

# The compact derivative's outline, floorplan and clock settings follow the
# base's and replace those that it names.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "base"}]
if {$outline ne "base"} {
    source $flow_dir/$design/$outline.tcl
}

# A speed grade keeps the base's floorplan and changes only its cell and
# repair settings.
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "1000"}]
if {$grade ne "1000"} {
    source $flow_dir/$design/grade_$grade.tcl
}

# The base's power recovery changes its repair, tree and spare settings
# alone. The derivative and the grade keep those of release 1.3.
if {$outline eq "base" && $grade eq "1000"} {
    source $flow_dir/$design/power.tcl
}

# ============================================================================
# Technology and cells
# ============================================================================

# Placement is timed at the slow corner. From the clock tree on, the slow
# and fast corners are loaded together, so that hold is repaired at both.
# A partition's views are written at each corner in turn, one a session.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) :
                   [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

proc corner_option {name} {
    global corners
    expr {[llength $corners] > 1 ? [list -corner $name] : {}}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# A partition enters its parent as the abstract and timing model that its
# own views step wrote: from its placement until it is routed, and from its
# final database after that.
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne "" ? $::env(BLOCK_VIEWS) : "views"}]
foreach block $block_masters {
    read_lef [file dirname $build_dir]/$block/$block_views/$block.lef
}

set corner_libraries {}
foreach name $corners {
    set tag [dict get {slow SS typical TT fast FF} $name]
    set files {}
    foreach vt $::env(VT) {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }

    # The SRAMs have a typical view only, which serves every corner.
    foreach macro $sram_masters {
        lappend files $lib_dir/$macro.lib
    }
    foreach block $block_masters {
        lappend files [file dirname $build_dir]/$block/$block_views/${block}_$name.lib
    }
    foreach file $files {
        read_liberty {*}[corner_option $name] $file
    }
    dict set corner_libraries $name $files
}

# Flip-flops stay regular Vt scan flops. The clock trees are LVT, and
# repairs may take LVT cells too.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

# ============================================================================
# Shared procedures
# ============================================================================

# Reads the functional constraints and fails on any object that they name
# and the netlist lacks, since such a line silently constrains nothing.
proc read_constraints {{file ""}} {
    global sdc
    if {$file eq ""} {
        set file $sdc
    }
    if {[timed_modes] eq {func shift}} {
        read_constraint_file $file func
        read_constraint_file $::env(SHIFT_SDC) shift
        shift_scenes
    } else {
        read_constraint_file $file
    }
}

proc read_constraint_file {file {mode ""}} {
    tee -quiet -variable messages [list read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $file]
    puts $messages
    set unmatched [regexp -all -line -inline {^.*(not found|no valid objects|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints name objects that the netlist lacks:\n[join $unmatched \n]"
    }
}

# A level whose settings list shift in repair_modes times scan shift beside
# the functional mode wherever both corners are loaded, so that repair and
# the reports cover both. Commands that name no scene take the functional
# mode's first.
proc timed_modes {} {
    global repair_modes corners
    expr {[info exists repair_modes] && "shift" in $repair_modes && [llength $corners] > 1 ? {func shift} : {func}}
}

proc shift_scenes {} {
    global corners corner_libraries
    if {[info exists ::shift_scenes_made]} {
        return
    }
    foreach name $corners {
        define_scene shift_$name -mode shift -liberty [dict get $corner_libraries $name]
    }
    set ::shift_scenes_made 1
}

proc timed_scenes {} {
    global corners
    set scenes $corners
    if {"shift" in [timed_modes]} {
        foreach name $corners {
            lappend scenes shift_$name
        }
    }
    return $scenes
}

# Sets the output budgets again from sign-off's reference arrival, where
# the level's settings ask for it. Each read_constraints resets them.
proc port_budgets {} {
    global flow_dir
    uplevel #0 [list source $flow_dir/port_reference.tcl]
}

proc read_stage {name} {
    global place_dir platform dont_use
    read_db $place_dir/$name.odb
    read_constraints
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

proc write_stage {name} {
    global place_dir
    write_db $place_dir/$name.odb
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Finds the register behind a port, through buffers and inverters, by its
# data pins: a scan input on the same net belongs to the next register of a
# chain. A port tied to a constant has no register, and an empty name
# is returned for it.
proc port_register {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] in {D QN}} {
                return $inst
            }
            if {[string match TIE* $master]} {
                return ""
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {[$other getSigType] eq "SIGNAL" && $next ne "NULL" && $next ni $seen} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    error "port $port reaches no register"
}

# A port register sits at its pin, so that the wire outside the register
# stays within the port budget. Legalization puts it in the nearest free
# row. Repairs move cells, so this runs again after them.
proc place_port_registers {} {
    global port_registers
    set core [[ord::get_db_block] getCoreArea]
    foreach pattern $port_registers {
        foreach port [get_ports $pattern] {
            set name     [get_name $port]
            set register [port_register $name]
            if {$register eq ""} {
                continue
            }
            set pin      [[[ord::get_db_block] findBTerm $name] getBBox]
            set master   [$register getMaster]
            set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
            $register setLocation $x $y
            $register setPlacementStatus PLACED
        }
    }
}

# The DEF takes brackets as bus bits, so a register named reg[3]$_DFF_P_
# must carry them escaped, or a SPEF written from the DEF no longer finds
# its instances. Port names keep theirs. A name that the writer escaped
# already (g[0].u, net[0]) keeps a single backslash.
proc escape_def_names {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set ports {}
    foreach {- name} [regexp -all -inline -line {^\s*- (\S+) \+ NET } $text] {
        dict set ports $name 1
    }

    set lines {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^(COMPONENTS|NETS|PINS|SPECIALNETS) } $line -> section]} {
        } elseif {[regexp {^END } $line]} {
            set section ""
        } elseif {$section in {COMPONENTS NETS}} {
            set words {}
            set previous ""
            foreach word [split $line " "] {
                if {[string first {[} $word] >= 0 && ![dict exists $ports $word] && $previous in {- (}} {
                    regsub -all {\\?([][])} $word {\\\1} word
                }
                lappend words $word
                set previous $word
            }
            set line [join $words " "]
        }
        lappend lines $line
    }

    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}

# Every supply pin of every instance must sit on its net.
proc check_supply_pins {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
    }
}
