# Filler cells in every gap of the rows

source flow/load.tcl
source flow/checks.tcl
read_db $::env(RESULTS)/5_2_route.odb

# Plain fillers of every flavour, so that every implant row stays whole. The kit's decap cells carry M1 that
# could break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

check_placement -verbose
check_supplies

write_db $::env(RESULTS)/6_1_fill.odb
