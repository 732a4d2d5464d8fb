# ============================================================================
# handoff_gated_reference.sdc
# Hand-off SDC of the top in shift mode whose budgets on scan_in[0] count
# from a register behind a clock gate held open by scan_en, which a session
# with the kit's Liberty does not clock. The other budgets count from an
# ungated register, so that every other part of the check passes.
# ============================================================================

create_clock -name clk -period 10000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_case_analysis 1 [get_ports {scan_en}]

set_input_delay  6000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {slice_rst_n[1]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_input_delay  0    -clock [get_clocks {clk}] -min -reference_pin [get_pins {slice_rst_n[1]$_DFF_P_/CLK}] [get_ports {rst_n}]
set_output_delay 6000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {slice_rst_n[1]$_DFF_P_/CLK}] [get_ports {sum_valid}]
set_output_delay 0    -clock [get_clocks {clk}] -min -reference_pin [get_pins {slice_rst_n[1]$_DFF_P_/CLK}] [get_ports {sum_valid}]

set_input_delay  6000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_distributor.stage1_data[141]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay  0    -clock [get_clocks {clk}] -min -reference_pin [get_pins {u_distributor.stage1_data[141]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
