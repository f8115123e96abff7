# First placement, then scan chains stitched by location

source flow/load.tcl
source flow/checks.tcl
read_db $::env(RESULTS)/2_2_scan_swap.odb
source flow/design.tcl

# First placement
global_placement -density $place_density
write_db $::env(RESULTS)/3_1_place_initial.odb
write_def $::env(RESULTS)/3_1_place_initial.def

set block [ord::get_db_block]
source flow/scan.tcl
set flops [scan_flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { fail_stage "only $flop_count scan flops" }
set domains [clock_domains $flops]
lassign [synchronizer_stages $flops $scan_sync_pattern] follower leader

# Order by location
# Flops are taken in columns, down the left half of each and up the right half, so that every chain starts and
# ends near the north edge, where the scan ports are. The ring domain's flops form one run, so that only one chain
# changes clock.
set die [$block getDieArea]
set columns $scan_chains
set column_width [expr {double([$die dx]) / $columns}]
set keyed {}
foreach inst $flops {
    if {[dict exists $leader [$inst getName]]} continue
    lassign [centre $inst] x y
    set column [expr {min($columns - 1, int($x / $column_width))}]
    set half [expr {($x - $column * $column_width) < $column_width / 2 ? 0 : 1}]
    set along [expr {$half ? $y : -$y}]
    set domain [dict get $domains [$inst getName]]
    lappend keyed [list $domain $column $half $along $inst]
}
set compute_units {}
set ring_units {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]]] {
    set unit [scan_unit [lindex $entry 4] $follower]
    if {[lindex $entry 0]} {
        lappend ring_units $unit
    } else {
        lappend compute_units $unit
    }
}
set chains [split_chains $compute_units $ring_units $flop_count $scan_chains]

# Stitch, with the scan ports by position, left to right, to the chains' columns
set scan_ins [ports_by_x "scan_in\\\[*"]
set scan_outs [ports_by_x "scan_out\\\[*"]
set output_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach chain $chains scan_in $scan_ins scan_out $scan_outs {
    set last_net [stitch_chain $chain [$scan_in getNet] $domains $scan_lockup_cell]

    # The port's tie cell gives way to a buffer from the last flop.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    # The name leaves out the bus brackets, because the parasitics of pins on an instance named like a
    # bus bit were not annotated.
    set buffer_name scan_out_buffer_[string map {[ _ ] {}} [$scan_out getName]]
    set buffer [odb::dbInst_create $block $output_master $buffer_name]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[centre [lindex $chain end]]
    $buffer setPlacementStatus PLACED
}
write_chain_report $::env(RESULTS)/scan_chains.txt $chains $scan_ins $scan_outs

# Cells are not in rows yet, so only their supply pins are checked here.
global_connect
check_supplies 0

write_db $::env(RESULTS)/3_2_scan_stitch.odb
write_def $::env(RESULTS)/3_2_scan_stitch.def
