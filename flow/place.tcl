# ============================================================================
# place.tcl
# Timing-driven global placement with ideal clocks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_spares

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven {*}$place_options -density $place_density

# ============================================================================
# Port registers
# ============================================================================

place_port_registers

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_stage 4_global
