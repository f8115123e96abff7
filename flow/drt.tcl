# Detailed routing

source flow/load.tcl
source flow/checks.tcl
read_db $::env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
source flow/design.tcl
set_propagated_clock [all_clocks]

# Route
# The router takes the guides that global routing left in the database.
file mkdir $::env(RESULTS)/reports
set drc_report $::env(RESULTS)/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Violations
# Each violation in the router's report starts with a line naming its type, and the next names the nets. Those
# between supply wires alone are counted apart: sign-off leaves spacing between supply wires to the DRC deck.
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
puts "route violations $violations, between supply wires $supply_violations"

check_placement -verbose

if {$violations} {
    write_db $::env(RESULTS)/5_2_route_failed.odb
    write_def $::env(RESULTS)/5_2_route_failed.def
    fail_stage "$violations routing violations are left, see $drc_report"
}
write_db $::env(RESULTS)/5_2_route.odb
write_def $::env(RESULTS)/5_2_route.def
