# Metal revision's database, rule check and timing, from the spliced DEF

source flow/load.tcl
source flow/checks.tcl

# Fast corner
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}

read_def $::env(RESULTS)/8_metal_eco.def
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/design.tcl

# Modes and corners, as sign-off times them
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

# Placement and supplies
check_placement -verbose
check_supplies
check_macros

# Rule check of the whole layout
set drc_report $::env(RESULTS)/reports/8_metal_eco_drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "metal revision: $violations rule violations"
if {$violations} { fail_stage "$violations rule violations in the revision's layout, see $drc_report" }

# Timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/reports/8_metal_eco.spef
read_spef $::env(RESULTS)/reports/8_metal_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The revision's own paths
# Every output of a spare that the revision uses, and the D pin of every register that it rewired, with the
# worst setup slack at SS and hold slack at FF over both modes.
set eco_pins {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[llength $line] != 3 || [string index $line 0] eq "#"} continue
    lassign $line inst_name pin_name
    set inst [$block findInst $inst_name]
    set mterm [[$inst findITerm $pin_name] getMTerm]
    if {[string match spare_* $inst_name] && [$mterm getIoType] ne "OUTPUT" && $pin_name ne "D"} continue
    lappend eco_pins [get_pins [get_full_name [get_cells $inst_name]]/$pin_name]
}
close $edits
puts "\n== the revision's own paths: pin, setup slack at SS, hold slack at FF (ps)"
foreach pin $eco_pins {
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $pin -scenes {func_slow shift_slow}] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -through $pin -scenes {func_fast shift_fast}] 0] slack]
    puts [format "eco path %-48s %9.1f %9.1f" [get_full_name $pin] $setup $hold]
}
report_checks -path_delay max -through [lindex $eco_pins 0] -format full_clock_expanded -fields {slew cap fanout}

write_db $::env(RESULTS)/8_metal_eco.odb
write_verilog -remove_cells $filler_cells $::env(RESULTS)/8_metal_eco.v
