# Hand-off views of the routed block: the abstract and netlists, one mode's constraints, or one corner's model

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

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_DIR)

# Abstract and netlists
# The abstract is written with every used layer blocked, and flow/abstract_lef.py then keeps the blockage on the
# signal layers, cuts the pins out of it and blocks the M8 straps by their own shapes.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/qrd_blocked.lef
    set straps [open $out/straps.txt w]
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M8}} continue
                puts $straps "$net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $straps
    write_verilog -remove_cells $filler_cells $out/qrd.v
    write_verilog -include_pwr_gnd -remove_cells $filler_cells $out/qrd_pg.v
    exit
}

# Constraints of one mode
if {$view in {func shift}} {
    write_sdc $out/qrd_$view.sdc
    exit
}

# Timing model of one corner
read_spef $out/qrd_$view.spef
# A grade's model is told apart by its library name, and its cell is the same qrd.
write_timing_model -library_name $::env(HANDOFF_LIBRARY)_$view -cell_name qrd $out/qrd_$view.lib

# Footprint and leakage
# The model's area is the sum of its cells and it has no leakage, so the die's area and this corner's leakage
# are written into it.
set block [ord::get_db_block]
set die [$block getDieArea]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / pow([$block getDbUnitsPerMicron], 2)}]]
set leakage_pw [format %.1f [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]]
set model [open $out/qrd_$view.lib]
set text [read $model]
close $model
if {![string match {*leakage_power_unit : 1pW;*} $text] || ![regsub {\n(\s*)area : [0-9.]+;} $text \
        "\n\\1area : $footprint;\n\\1cell_leakage_power : $leakage_pw;" text]} {
    puts "Error: qrd_$view.lib has no area or another leakage unit"
    exit 1
}
set model [open $out/qrd_$view.lib w]
puts -nonewline $model $text
close $model
puts "model: area $footprint um2, leakage $leakage_pw pW"
report_clock_latency
report_worst_slack -max
report_worst_slack -min
