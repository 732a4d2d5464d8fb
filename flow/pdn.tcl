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
