# Synthesis of the block at the slow corner (gatesyn)

set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
# A metal revision's logic may use only the spare cells' types, so every other cell is barred.
if {[info exists ::env(SYNTH_ONLY_CELLS)]} {
    set barred {}
    foreach cell [get_lib_cells *] {
        if {[get_name $cell] ni $::env(SYNTH_ONLY_CELLS)} { lappend barred $cell }
    }
    set_dont_use $barred
} else {
    set_dont_use $::env(SYNTH_DONT_USE)
}
set_thread_count $::env(SYNTH_THREADS)

# Registers and design rules
# Registers keep their names and polarity, so the equivalence check and sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules kept apart only for the size report by module
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
    set_keep_hierarchy -all
}

# Design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort high -stages $out/stages -removed $out/removed.txt

# Reports
report_results
report_cell_usage
report_checks -path_count 20 -group_path_count 5

write_netlist $out/qrd.v
