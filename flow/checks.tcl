# Checks that stop a stage

proc fail_stage {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Unconstrained endpoints, missing delays, loops and other holes in the constraints
proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        puts $report
        fail_stage "the constraints leave paths untimed"
    }
}

# Every supply pin of every instance on VDD or VSS, and, once cells stand in rows, both grids whole
proc check_supplies {{grid 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail_stage "$open supply pins are not connected" }
    if {!$grid} return
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} {
            fail_stage "grid of $net: $message"
        }
    }
}

# Banks placed, fixed, inside the core, on the grid, apart, upright
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail_stage "$name is not fixed" }
        if {[$inst getOrient] ni {R0 R180 MX MY}} { fail_stage "$name is turned [$inst getOrient]" }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail_stage "$name lies outside the core"
        }
        foreach edge $edges {
            if {$edge % [[ord::get_db_tech] getManufacturingGrid]} { fail_stage "$name is off the manufacturing grid" }
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                fail_stage "$name overlaps $other"
            }
        }
        lappend boxes $name $edges
    }
    if {![llength $boxes]} { fail_stage "no macro found" }
}
