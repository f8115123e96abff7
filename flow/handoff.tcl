# Hand-off views of the routed block: one corner's Liberty model, or the abstract, netlist and parasitics

source flow/settings.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# Each corner's model is written in a session that has only that corner's libraries, because with several
# loaded the fast model takes the slow clock-to-output and hides hold misses at the top.
set view $::env(HANDOFF_VIEW)
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(RESULTS)/$::env(HANDOFF_STAGE).odb

# Constraints
# The view's SDC has no driving cells, since a model counts the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so the abstract's session extracts once and the corners read its
# file.
set out $::env(HANDOFF_DIR)
if {$view eq "abstract"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/qrd.spef
}
read_spef $out/qrd.spef

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/qrd.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/qrd.v
    write_sdc $out/qrd.sdc
} else {
    write_timing_model -library_name qrd_$view -cell_name qrd $out/qrd_$view.lib
    report_clock_latency
    report_worst_slack -max
    report_worst_slack -min
}
