# Metal revision: its new connections on the base's routed DEF, routed on M1 to M5 with every other wire held
# The session reads the base DEF with the stubs to leaving pins cut off, and writes a DEF whose regular wiring is
# only the new branches, which eco_splice.py puts into the base DEF.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ECO_TRIMMED_DEF)
set block [ord::get_db_block]
set eco_top_layer M5

# Connectivity edits
# Each line names an instance pin and the net that it joins; a net that the block lacks is created.
set gaining {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[llength $line] != 3 || [string index $line 0] eq "#"} continue
    lassign $line inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    dict lappend gaining $net_name $iterm
    puts "eco: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
close $edits

# Held wiring
# Every regular wire, the changed nets' own included, becomes special wiring of its net with the same rectangles
# and vias. The router then takes it as fixed metal and can neither move a neighbour nor rebuild a changed net.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wire {net} {
    global shape_itr shape
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set count [hold_wire $net]
    if {$count} {
        incr held_nets
        incr held_shapes $count
    }
}
puts "eco: held $held_shapes shapes of $held_nets nets"

# Taps
# A net that gains a pin keeps its base wiring and gets one branch. For the route it stands, in this session
# only, as its new pins and a tap pin on its own M2 to M5 wire nearest to them, with its other pins set aside.
# The router then draws the branch alone, and the tap never lands on wire above M5. The net must not stay marked
# special, because the router leaves special signal nets unrouted, but its held wiring still counts as its own
# fixed metal. The set-aside pins lie under that metal and show as shorts in this session only.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest_tap {net x y} {
    set best {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {max([$box getDX], [$box getDY]) < 3 * min([$box getDX], [$box getDY])} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5}} continue
            set near_x [expr {max([$box xMin], min($x, [$box xMax]))}]
            set near_y [expr {max([$box yMin], min($y, [$box yMax]))}]
            set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $box $near_x $near_y]
            }
        }
    }
    return $best
}
set tap_reach 1500
set set_aside {}
set taps {}
foreach {net_name new_iterms} $gaining {
    set net [$block findNet $net_name]
    if {[llength [$net getSWires]] == 0} continue
    $net clearSpecial
    set xs {}
    set ys {}
    foreach iterm $new_iterms {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [nearest_tap $net $x $y] distance box near_x near_y
    if {$box eq ""} { error "eco: $net_name has no wire on M2 to M5 to tap" }
    set layer [$box getTechLayer]
    if {[$box getDX] >= [$box getDY]} {
        set tap [list [expr {max([$box xMin], $near_x - $tap_reach)}] [$box yMin] \
            [expr {min([$box xMax], $near_x + $tap_reach)}] [$box yMax]]
    } else {
        set tap [list [$box xMin] [expr {max([$box yMin], $near_y - $tap_reach)}] \
            [$box xMax] [expr {min([$box yMax], $near_y + $tap_reach)}]]
    }
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_iterms} {
            dict lappend set_aside $net_name $iterm
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        error "eco: $net_name reaches a block pin, which this stage does not set aside"
    }
    set bterm [odb::dbBTerm_create $net eco_tap_$net_name]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$tap
    $bpin setPlacementStatus FIRM
    lappend taps $bterm
    puts "eco: $net_name tapped on [$layer getName] at $tap, [format %.1f [expr {$distance / 1000.0}]] um from its new pins"
}

# Route the changed nets
set_routing_layers -signal M2-$eco_top_layer
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer $eco_top_layer -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)

# Restore the changed nets
# The tap pins go, the set-aside pins come back, and the changed nets drop their held wiring, which the splice
# takes from the trimmed DEF, so that their regular wiring here is the new branch alone.
foreach bterm $taps {
    odb::dbBTerm_destroy $bterm
}
foreach {net_name iterms} $set_aside {
    set net [$block findNet $net_name]
    foreach iterm $iterms {
        $iterm connect $net
    }
}
foreach net_name [dict keys $gaining] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [$net getWire]
    puts "eco: $net_name branch [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}] um"
}
write_def $::env(ECO_SCRATCH_DEF)
