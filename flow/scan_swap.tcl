# Scan flop swap

source flow/load.tcl
source flow/checks.tcl
read_db $::env(RESULTS)/2_1_floorplan.odb
source flow/design.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail_stage "no scan_en net" }

# DFFHQNxN_ASAP7_75t_V becomes SDFHxN_ASAP7_75t_V. SDFHx1 has QN alone, like the flops it replaces, so no
# connection changes polarity. The reset synchronizers stay off the chains: their first two flops have a clear,
# and their last two, which make the assertion synchronous, are plain flops that we skip by name.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    if {[regexp {^u_(ring_)?reset_sync\.} [$inst getName]]} {
        incr skipped
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { fail_stage "no scan twin for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setOrient $orient
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan: $swapped flops swapped, $skipped reset synchronizer flops kept"
if {$skipped != 4} { fail_stage "expected 4 plain reset synchronizer flops, found $skipped" }

global_connect
check_supplies

write_db $::env(RESULTS)/2_2_scan_swap.odb
write_def $::env(RESULTS)/2_2_scan_swap.def
