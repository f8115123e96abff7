# Clock of the revision's flops, for mapping its logic onto the spare cells
create_clock -name clk -period 1000 [get_ports clk]
