# Timing and size of the placed block at the slow corner

source flow/load.tcl
read_db $::env(RESULTS)/3_place.odb
source flow/design.tcl
estimate_parasitics -placement

# Whole block
report_worst_slack -max
report_tns
report_design_area

# Cells and threshold flavours
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
    puts [format "cells %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts "cells total $total"

# Worst paths of each unit, by their registers
proc unit_paths {title pattern} {
    puts "\n== $title"
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        puts "no registers match $pattern"
        return
    }
    report_checks -path_delay max -to $cells -group_path_count 3 -format end
    report_checks -path_delay max -to $cells -fields {fanout cap} -digits 1
}
unit_paths "generation cell" u_gen.*

# Recurrence: from the updated pivot magnitude, and into the coefficients that the array takes
puts "\n== recurrence, first and last stage"
report_checks -path_delay max -from [get_cells u_gen.active_magnitude*] -format end -group_path_count 3
report_checks -path_delay max -to [get_cells {u_gen.coef_c* u_gen.coef_s*}] -format end -group_path_count 3
unit_paths "rotation cells" u_array.g_cell*
unit_paths "sweep" u_sweep.*
unit_paths "sequencer" u_seq.*
unit_paths "back-substitution" u_solve.*
unit_paths "crossbar" u_shuffle.*
unit_paths "bank read registers" u_bank_*.read_data_q*

puts "\n== worst paths"
report_checks -path_delay max -group_path_count 20 -format end
