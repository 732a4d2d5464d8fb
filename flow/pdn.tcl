# ============================================================================
# pdn.tcl
# Supply nets, power grid and its checks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 1_floorplan

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# A level may add single straps where a halo cut the regular ones away.
# With one strap of one net, the spacing and pitch given only have to pass
# pdngen's own checks.
if {[info exists grid_edge_straps]} {
    set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
    foreach {net layer width x} $grid_edge_straps {
        add_pdn_stripe -grid core -layer $layer -width $width -nets $net -number_of_straps 1 \
            -spacing $width -pitch [expr {4 * $width}] -offset [expr {$x - $core_left}]
    }
}

foreach {lower upper cut_pitch} $grid_connects {
    if {$cut_pitch eq "-"} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# ============================================================================
# Macro grids
# ============================================================================

# The SRAMs' supply pins are M4 bars across the macro, which the M5 straps
# cross.
if {[llength $sram_masters]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $macro_halo
    add_pdn_connect -grid sram -layers {M4 M5}
}

# A partition's M6 supply pins meet the top's M7 straps. pdngen spaces its
# V6 cuts closer than the rule deck allows unless the cut pitch is given.
# The top's M6 straps stop short of each partition, so that they leave the
# M6 pins on its edge free to be reached.
if {[llength $block_masters]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters -halo $block_grid_halo
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $block_cut_pitch
}

pdngen

# pdngen leaves out, without a message, a strap that would break spacing.
if {[info exists grid_edge_straps]} {
    foreach {net layer width x} $grid_edge_straps {
        set built 0
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                    && abs([microns [expr {[$box xMin] + [$box xMax]}]] / 2.0 - $x) < 0.001} {
                    set built 1
                }
            }
        }
        if {!$built} {
            error "the $net strap on $layer at x = $x um was not built"
        }
    }
}

# ============================================================================
# Grid checks
# ============================================================================

# check_power_grid stops with an error on a supply shape or pin that the
# grid leaves unconnected.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $place_dir/grid_$net.rpt
}

check_supply_pins

write_stage 2_pdn
