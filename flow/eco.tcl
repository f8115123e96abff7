# Timing ECO on the final database: setup, hold and slew on extracted wire, then the changed nets routed again

source flow/load.tcl
source flow/checks.tcl

# Fast corner
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}

read_db $::env(RESULTS)/6_final.odb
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

file mkdir $::env(RESULTS)/reports

# Parasitics
# Sign-off's own extraction is read where sign-off's report names the final DEF with the same content, so that
# the repair sees the same wire as sign-off. Otherwise the layout is extracted here.
set signoff_dir $::env(ECO_SIGNOFF_DIR)
set digest [lindex [exec sha256sum $::env(RESULTS)/6_final.def] 0]
set signoff_spef 0
if {[file exists $signoff_dir/report.json]} {
    set report [open $signoff_dir/report.json]
    set signoff_spef [regexp "\"$digest\"" [read $report]]
    close $report
}
if {$signoff_spef} {
    foreach {scene corner} {func_slow SS shift_slow SS func_fast FF shift_fast FF} {
        read_spef -corner $scene $signoff_dir/parasitics/$corner.spef
    }
    puts "parasitics from $signoff_dir"
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULTS)/reports/7_eco_before.spef
    read_spef $::env(RESULTS)/reports/7_eco_before.spef
    puts "parasitics extracted here"
}

puts "\n== before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Netlist and places before the ECO
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
}

# Repair
# Setup and the electrical limits go to the repairs, and only where they fail. Hold is mended end by end, with
# one delay cell in front of each end that misses, because the hold repair pads every end that it takes on to
# about 6 ps and put 900 cells around four misses of 3 ps. An end without the setup slack for the cell is
# reported and left. The margin of 6 ps covers the 1 to 2 ps by which this timer, on its own extraction, read
# hold better than sign-off, and keeps sign-off's worst end near 4 ps.
proc worst_slack_of {kind} {
    with_output_to_variable report { report_worst_slack -$kind }
    regexp {(-?[0-9.]+)\s*$} [string trim $report] -> slack
    return $slack
}

proc hold_misses {margin port_margin} {
    set banks [get_cells -filter "ref_name == fakeram_256x64" *]
    set ends [concat [all_registers -data_pins] [all_registers -async_pins] \
        [get_pins -of_objects $banks -filter "direction == input"]]
    set inputs {}
    foreach port [all_inputs] { dict set inputs [get_full_name $port] 1 }
    set misses {}
    foreach pin $ends {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq "" || $slack >= max($margin, $port_margin)} continue
        if {$slack < $margin} {
            lappend misses $pin
            continue
        }
        set path [lindex [find_timing_paths -path_delay min -to $pin -scenes {func_fast shift_fast}] 0]
        if {[dict exists $inputs [get_full_name [get_property $path startpoint]]]} { lappend misses $pin }
    }
    return $misses
}

remove_fillers
global_route -start_incremental

# The scan enable is constant in both modes, so the design repair would leave the slew of its tree alone. It is
# freed for that repair and held again for the timing repairs.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
repair_design
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
}
set_mode func
if {[worst_slack_of max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
}

# Port budgets count from a register whose clock arrives at the mean. Sign-off picks that register at each
# corner, but this session reads each mode's constraints once for both corners, and its register was clocked
# 4.2 ps after sign-off's at FF, so that a scan_in path met hold by 7.3 ps here and by 3.2 ps in sign-off (run
# R20k). Ends fed from an input port therefore keep 6 ps more.
set hold_margin 6
set port_hold_margin 12
set hold_cell HB1xp67_ASAP7_75t_L
set setup_needed 60
unset_dont_use $hold_cell
for {set round 1} {$round <= 4} {incr round} {
    set mended 0
    foreach pin [hold_misses $hold_margin $port_hold_margin] {
        if {[get_property $pin slack_max] < $setup_needed} {
            puts "eco: [get_full_name $pin] misses hold but has no setup slack for a delay cell"
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
        incr mended
    }
    puts "eco: hold round $round, $mended delay cells"
    if {!$mended} break
}
set_dont_use $hold_cell

# Legalization
# Cells that the repair left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changed nets
# Every net whose pins changed, or whose cells are new, resized or moved, loses its wire and is routed again.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
        || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1 }
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: [dict size $moved] cells new or moved, $rerouted nets routed again"
global_route -end_incremental

# Route
set drc_report $::env(RESULTS)/reports/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
proc count_violations {path} {
    set signal 0
    set supply 0
    if {![file exists $path]} { return [list 0 0] }
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {![string match "violation type*" $line]} continue
        gets $report sources
        set nets [regexp -all -inline {net:(\S+)} $sources]
        set only_supply [expr {[llength $nets] > 0}]
        foreach {match net} $nets {
            if {$net ni {VDD VSS}} { set only_supply 0 }
        }
        if {$only_supply} { incr supply } else { incr signal }
    }
    close $report
    list $signal $supply
}
lassign [count_violations $drc_report] violations supply_violations
puts "eco route violations $violations, between supply wires $supply_violations"

# Fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Checks
check_placement -verbose
check_supplies
check_macros

if {$violations} {
    write_db $::env(RESULTS)/7_eco_failed.odb
    write_def $::env(RESULTS)/7_eco_failed.def
    fail_stage "$violations routing violations are left after the ECO, see $drc_report"
}
write_db $::env(RESULTS)/7_eco.odb
write_def $::env(RESULTS)/7_eco.def
write_verilog -remove_cells $filler_cells $::env(RESULTS)/7_eco.v

# Timing after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/reports/7_eco.spef
read_spef $::env(RESULTS)/reports/7_eco.spef
puts "\n== after the ECO"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
