# Placement and repair at the slow corner

source flow/load.tcl
source flow/checks.tcl
read_db $::env(RESULTS)/3_2_scan_stitch.odb
source flow/design.tcl
check_constraints

# Global placement
# The chains were stitched on the first placement, so this one goes on from it and keeps them short.
# The row buffer's word registers get two sites of room on each side. Bit k of all 32 words of a half lands in
# one cluster, so each word spans a column about 110 um tall west of the array, packed to 70% against 49% for the
# core. The chains stitched along the tree cross that column once a word, and global routing overfilled it.
set_placement_padding -instances [get_cells -hierarchical u_array.g_buffer*word_q*] -left 2 -right 2
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
write_db $::env(RESULTS)/3_3_place_gp.odb
write_def $::env(RESULTS)/3_3_place_gp.def

# Spare cells
source flow/spares.tcl
check_constraints

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros
check_constraints

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_wns
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
