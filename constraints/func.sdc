# Functional mode

# Compute clock period
# The block builds at 1.0 GHz, and with QRD_GRADE=1200 as its 1.2 GHz speed grade. Every bound below that is one
# period of clk follows clock_period.
set clock_period 1000
if {[info exists ::env(QRD_GRADE)] && $::env(QRD_GRADE) ne ""} {
    if {$::env(QRD_GRADE) ne "1200"} {
        error "unknown speed grade QRD_GRADE=$::env(QRD_GRADE)"
    }
    set clock_period 833
}

# Clocks
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Test inputs
# Scan is off in this mode, so the ring clock multiplexer selects ring_clk and every scan flop loads D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Input and output streams
set compute [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready}]
set_input_delay {*}$compute -max 400 $stream_in
set_input_delay {*}$compute -min 0 $stream_in
set_output_delay {*}$compute -max 400 $stream_out
set_output_delay {*}$compute -min 0 $stream_out

# Upstream and downstream links
set link_in [get_ports {up_data* up_valid up_last dn_ready dn_credit}]
set link_out [get_ports {dn_data* dn_valid dn_last up_ready up_credit}]
set_input_delay {*}$compute -max 350 $link_in
set_input_delay {*}$compute -min 0 $link_in
set_output_delay {*}$compute -max 350 $link_out
set_output_delay {*}$compute -min 0 $link_out

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets
# A reset pin reaches only the clear pins of its synchronizer's first two flops, which release on the clock, and two
# plain flops after them make the assertion synchronous too. The pin therefore only needs a bounded path to those
# two clear pins, and one period of the receiving clock bounds it without a hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and compute crossings
# Words cross between the domains through two-flop synchronizers and a four-phase handshake that holds address and
# data stable for at least two cycles of the receiving clock. One period of the faster clock bounds every such path,
# and the handshake, not the hold check, keeps the data.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports
# The chains are idle in this mode, but their ends stay timed so that no scan pin is left unconstrained.
set_input_delay {*}$compute -max 200 [get_ports scan_in*]
set_input_delay {*}$compute -min 0 [get_ports scan_in*]
set_output_delay {*}$compute -max 200 [get_ports scan_out*]
set_output_delay {*}$compute -min 0 [get_ports scan_out*]
