# Compute clock alone, for the small layouts beside this file
create_clock -name clk -period 1000 [get_ports clk]
