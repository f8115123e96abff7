# Scan shift mode

# Clocks
# The ring domain runs from clk through its clock multiplexer while scan_mode is 1, so ring_clk is not a clock here.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test inputs
# Shift is the only test mode. scan_mode switches the ring domain to clk and bypasses the reset synchronizers,
# and scan_en selects SI at every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set shift [at_mean_arrival clk]
set_input_delay {*}$shift -max 2000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 2000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Other inputs and outputs
# The tester holds every other pin steady through a shift, and the resets reach the flops through the
# synchronizers' bypass. All of them are timed against the shift clock like the chains.
set held_in [get_ports {rst_n ring_rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
    up_data* up_valid up_last dn_ready dn_credit ring_in_valid ring_in_data*}]
set held_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready
    dn_data* dn_valid dn_last up_ready up_credit ring_out_valid ring_out_data*}]
set_input_delay {*}$shift -max 2000 $held_in
set_input_delay {*}$shift -min 0 $held_in
set_output_delay {*}$shift -max 2000 $held_out
set_output_delay {*}$shift -min 0 $held_out
