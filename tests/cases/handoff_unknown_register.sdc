# ============================================================================
# handoff_unknown_register.sdc
# Hand-off SDC whose reference register the top lacks
# ============================================================================

create_clock -name clk -period 1000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]

set_output_delay 500 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_no_such_register/CLK}] [get_ports {sum_valid}]
set_output_delay 0   -clock [get_clocks {clk}] -min -reference_pin [get_pins {u_no_such_register/CLK}] [get_ports {sum_valid}]
