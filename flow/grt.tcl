# Global routing, then repair on the routed estimates

source flow/load.tcl
source flow/checks.tcl

# Fast corner
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
source flow/design.tcl

# Modes and corners
# Sign-off times the functional and shift modes apart, each at the slow and fast corners, so the repairs see the
# same four scenes. Shift adds the chains' hold and the removal checks at the reset synchronizers.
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
check_constraints

# Layer capacity
# The lower layers give room for pin access beside the cells, and M4 also carries the bank pins.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25

# Global route
# An edge short of tracks stops the stage. Edges over the reduced capacity with tracks free do not, and the
# run records count them.
file mkdir $::env(RESULTS)/reports
global_route -congestion_report_file $::env(RESULTS)/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

puts "\n== global route before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Repairs move and add cells, so the touched nets are routed again at the end of the session. Hold is repaired
# here only where it fails, and only at the ends that fail. The repair pads every end it takes on to about 6 ps
# whatever margin it is given. Run on a layout that met hold by 2 ps it added 800 cells, and on one with three
# failing ends it added 806 until it was kept to the missed ends.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc worst_slack_of {kind} {
    with_output_to_variable report { report_worst_slack -$kind }
    regexp {(-?[0-9.]+)\s*$} [string trim $report] -> slack
    return $slack
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
if {[worst_slack_of min] < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_missed_only -setup_margin $setup_margin
    set_dont_use $hold_cells
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# SLVT back to LVT
# The repair mends the paths that the routed estimate slowed mostly by SLVT twins, and each leaks six times its
# LVT twin. An SLVT cell whose paths keep the margin on the routed estimate goes back to LVT, and RVT cells that
# the repair put on a bank path under the banks' margin go to LVT. The twins share their footprint and pins, so
# no wire changes.
source flow/scan.tcl
source flow/vt.tcl
report_vt "after the repair"
set vt_excluded [vt_fixed_cells $scan_sync_pattern]
swap_by_slack {SL} L $route_setup_margin $bank_setup_margin $vt_steps $vt_excluded
bank_paths_to_lvt $bank_setup_margin $vt_excluded
report_vt "after the step back to LVT"

# Checks
check_placement -verbose
global_connect
check_supplies
check_constraints

# Reports
puts "\n== global route after repair"
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/5_1_grt.odb
