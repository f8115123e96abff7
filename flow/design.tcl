# Wires, constraints and cell choice once a design is loaded

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {![info exists ::clock_tree_built] && [llength [get_lib_cells -quiet $late_vt_cells]]} {
    set_dont_use $late_vt_cells
}

# The flow times scan shift beside the functional paths, so scan_en stays free here and the shift paths get their
# hold repair. The sign-off modes hold it by case analysis.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

proc set_layers {} {
    global min_signal_layer max_signal_layer min_clock_layer max_clock_layer
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_layers
}
