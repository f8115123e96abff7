# Final database, DEF and netlist, and the timing of the extracted layout

source flow/load.tcl
source flow/checks.tcl

# Fast corner
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}

read_db $::env(RESULTS)/6_1_fill.odb
set ::clock_tree_built 1
source flow/design.tcl

# Modes and corners
# The reports cover the functional and shift modes, each at the slow and fast corners, as sign-off does.
set libraries [lmap library [get_libs *] { get_name $library }]
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [lsearch -all -inline -not $libraries *_FF_*]
    define_scene ${mode}_fast -mode $mode -liberty [lsearch -all -inline -not $libraries *_SS_*]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

file mkdir $::env(RESULTS)/reports

# Checks
global_connect
check_placement -verbose
check_supplies
check_macros
check_constraints

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches. The netlist leaves out the fillers,
# which have no logic.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells $filler_cells $::env(RESULTS)/6_final.v

# Timing on extracted wire
# Sign-off extracts again with its own rules, so this parasitics file only serves the reports below.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/reports/6_final.spef
read_spef $::env(RESULTS)/reports/6_final.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "\n== $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout}
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout}
}
puts "\n== whole block"
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
