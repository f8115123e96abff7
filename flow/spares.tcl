# Spare cell islands, placed after global placement and before repair

source flow/scan.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]

proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grown {box margin} {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
        [expr {[$box yMax] + $margin}]
}

proc master_of {cell} {
    global spare_flavour
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} { fail_stage "no cell ${cell}_ASAP7_75t_$spare_flavour" }
    return $master
}

# Closed areas
# Islands keep clear of every bank by its halo and read strip, of the channel between the two banks of a side, and
# of the banks' register regions. These hold the bank wiring, the read and crossbar registers and the banks' hold
# cells, and the bank paths keep only a few ps over their floor.
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $banks] != 8} { fail_stage "[llength $banks] banks found, not 8" }
set clearance [ord::microns_to_dbu $spare_bank_clearance]
set closed {}
foreach bank $banks {
    lappend closed [grown [$bank getBBox] $clearance]
}

# A channel is the gap between two banks that face each other across less than two channel widths.
set widest_gap [ord::microns_to_dbu [expr {2 * $bank_channel}]]
set channels {}
foreach first $banks {
    foreach second $banks {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        lassign [grown [$first getBBox] 0] ax0 ay0 ax1 ay1
        lassign [grown [$second getBBox] 0] bx0 by0 bx1 by1
        set shared_x0 [expr {max($ax0, $bx0)}]
        set shared_x1 [expr {min($ax1, $bx1)}]
        set shared_y0 [expr {max($ay0, $by0)}]
        set shared_y1 [expr {min($ay1, $by1)}]

        # Side by side: the two share a stretch of y, and the channel is the gap in x between them.
        if {$shared_y1 > $shared_y0 && $shared_x0 > $shared_x1 && $shared_x0 - $shared_x1 <= $widest_gap} {
            lappend channels [list $shared_x1 [expr {$shared_y0 - $clearance}] $shared_x0 \
                [expr {$shared_y1 + $clearance}]]
        }

        # One above the other
        if {$shared_x1 > $shared_x0 && $shared_y0 > $shared_y1 && $shared_y0 - $shared_y1 <= $widest_gap} {
            lappend channels [list [expr {$shared_x0 - $clearance}] $shared_y1 [expr {$shared_x1 + $clearance}] \
                $shared_y0]
        }
    }
}
if {[llength $channels] != 4} { fail_stage "[llength $channels] bank channels found, not 4" }
lappend closed {*}$channels
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend closed [grown $box 0]
    }
}

# Free stretches of the rows
# Rows are cut at the halos and hold fixed taps, so an island must fit one stretch of each of its rows and miss
# the taps. Islands join the taken spans as they are placed.
set stretches {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend stretches $y [list $x [expr {$x + [$row getSiteCount] * $site_step}] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_orient {x y} {
    foreach stretch [dict get $::stretches $y] {
        lassign $stretch x0 x1 orient
        if {$x >= $x0 && $x < $x1} { return $orient }
    }
    fail_stage "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

proc island_fits {x y width rows} {
    global stretches taken closed row_step
    set box [list $x $y [expr {$x + $width}] [expr {$y + $rows * $row_step}]]
    foreach area $closed {
        if {[box_overlaps $box $area]} { return 0 }
    }
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$y + $row * $row_step}]
        if {![dict exists $stretches $row_y]} { return 0 }
        set inside 0
        foreach stretch [dict get $stretches $row_y] {
            lassign $stretch x0 x1
            if {$x >= $x0 && $x + $width <= $x1} { set inside 1 }
        }
        if {!$inside} { return 0 }
        if {![dict exists $taken $row_y]} continue
        foreach span [dict get $taken $row_y] {
            lassign $span x0 x1
            if {$x < $x1 && $x0 < $x + $width} { return 0 }
        }
    }
    return 1
}

# Legal spot nearest a target, tried one row and ten sites apart within a reach
proc island_spot {target_x target_y reach width rows} {
    global core site_step row_step
    set candidates {}
    for {set y [expr {$target_y - $reach}]} {$y <= $target_y + $reach} {incr y $row_step} {
        set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
        for {set x [expr {$target_x - $reach}]} {$x <= $target_x + $reach} {incr x [expr {10 * $site_step}]} {
            set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_step) * $site_step}]
            set distance [expr {abs($left + $width / 2 - $target_x) + abs($bottom + $rows * $row_step / 2 - $target_y)}]
            lappend candidates [list $distance $left $bottom]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[island_fits $x $y $width $rows]} { return [list $x $y] }
    }
    return {}
}

# Island cells
# Every input of a logic spare and the D and SI pins of a spare flop are tied low by the island's own tie cell, so
# that a fix rewires only nets inside the island. Flops take the clock net given, and scan_en. Logic spares and
# tie cells are dont_touch. The flops are left free, because the tree builder must give them a leaf, and the tree
# stage stitches them into the chains.
proc build_island {island x y rows clock_net} {
    global block row_step taken
    set low_net [odb::dbNet_create $block spare_${island}_low]
    set scan_enable_net [[$block findBTerm scan_en] getNet]
    set row_y $y
    foreach cells $rows {
        set left $x
        foreach cell $cells {
            set master [master_of $cell]
            set kind [string tolower [regsub {x[0-9p]+$} $cell {}]]
            set count 0
            while {[$block findInst spare_${island}_${kind}_$count] ne "NULL"} { incr count }
            set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$count]
            $inst setOrient [row_orient $left $row_y]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable_net }
                    default { $iterm connect $low_net }
                }
            }
            if {$kind eq "tielo"} { [$inst findITerm L] connect $low_net }
            if {$kind ne "sdfh"} { $inst setDoNotTouch 1 }
        }
        dict lappend taken $row_y [list $x $left]
        incr row_y $row_step
    }
}

proc row_width {cells} {
    set width 0
    foreach cell $cells {
        incr width [[master_of $cell] getWidth]
    }
    return $width
}

# Clock nets
# Spare flops of the compute domain hang on the net of the clk port, ahead of every clock gate, so that the tree
# gives them an ungated leaf. Those of the ring domain hang on the ring clock multiplexer's output.
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net ""
foreach inst [$block getInsts] {
    if {![string match u_ring_clock_mux.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "CLK"} { set ring_clock_net [$iterm getNet] }
        }
    }
}
if {$ring_clock_net eq ""} { fail_stage "no clock net out of u_ring_clock_mux" }

# Flops of the control units and of the ring hop
set control_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $spare_control_units} { lappend control_flops [centre $inst] }
    if {$unit eq $spare_ring_unit} { lappend ring_flops [centre $inst] }
}
if {![llength $control_flops] || ![llength $ring_flops]} { fail_stage "no flops of the control units" }

# Island targets
# The grid splits the core into equal steps of at most the pitch, with a target in the middle of each. Half a step
# between them, a target is added wherever the control units' flops gather, so that a fix of the sequencer, the
# registers, the ring hop or a port finds several islands within a short wire.
set columns [expr {int(ceil([$core dx] / double([ord::microns_to_dbu $spare_pitch])))}]
set grid_rows [expr {int(ceil([$core dy] / double([ord::microns_to_dbu $spare_pitch])))}]
set half_x [expr {[$core dx] / double($columns) / 2}]
set half_y [expr {[$core dy] / double($grid_rows) / 2}]
set targets {}
for {set i 1} {$i < 2 * $columns} {incr i} {
    for {set j 1} {$j < 2 * $grid_rows} {incr j} {
        set x [expr {[$core xMin] + round($i * $half_x)}]
        set y [expr {[$core yMin] + round($j * $half_y)}]
        if {$i % 2 && $j % 2} {
            lappend targets [list grid $x $y]
            continue
        }
        set count 0
        foreach place $control_flops {
            lassign $place flop_x flop_y
            if {abs($flop_x - $x) <= $half_x / 2 && abs($flop_y - $y) <= $half_y / 2} { incr count }
        }
        if {$count >= $spare_control_flops} { lappend targets [list control $x $y] }
    }
}

# Islands
# A target whose spot lies in a closed area moves to the nearest legal one within half a step, or is dropped where
# all of that is closed. Grid targets go first, and any target is dropped where an island already stands within a
# quarter of the pitch.
set reach [expr {round(max($half_x, $half_y))}]
set spacing [ord::microns_to_dbu [expr {$spare_pitch / 4}]]
set rows [list $spare_island_lower $spare_island_upper]
set width [expr {max([row_width $spare_island_lower], [row_width $spare_island_upper])}]
set islands {}
set counts {}
foreach target [concat [lsearch -all -inline -index 0 $targets grid] [lsearch -all -inline -index 0 $targets control]] {
    lassign $target kind target_x target_y
    set spot [island_spot $target_x $target_y $reach $width 2]
    if {![llength $spot]} {
        puts [format "spares: no room for a %s island near %.1f %.1f um" $kind [ord::dbu_to_microns $target_x] \
            [ord::dbu_to_microns $target_y]]
        continue
    }
    lassign $spot x y
    set crowded 0
    foreach island $islands {
        lassign $island name other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) < $spacing} { set crowded 1 }
    }
    if {$crowded} continue
    set name [llength $islands]
    build_island $name $x $y $rows $clock_net
    lappend islands [list $name $x $y]
    dict incr counts $kind
}

# Ring island
# A few flops on the ring domain's clock stand beside the ring hop, so that a fix of CONFIG or of the ring side
# needs neither a crossing of its own nor a new sink on the ring tree. The ring hop lies in the north channel, so
# they take the nearest legal spot to the median of its flops.
set ring_x [lindex [lsort -integer [lmap place $ring_flops { lindex $place 0 }]] [expr {[llength $ring_flops] / 2}]]
set ring_y [lindex [lsort -integer [lmap place $ring_flops { lindex $place 1 }]] [expr {[llength $ring_flops] / 2}]]
set lower [concat TIELOx1 [lrepeat [expr {($spare_ring_flops + 1) / 2}] SDFHx1]]
set upper [lrepeat [expr {$spare_ring_flops / 2}] SDFHx1]
set ring_width [expr {max([row_width $lower], [row_width $upper])}]
set spot [island_spot $ring_x $ring_y [ord::microns_to_dbu $spare_ring_reach] $ring_width 2]
if {![llength $spot]} { fail_stage "no room for the ring island within $spare_ring_reach um of $spare_ring_unit" }
build_island ring {*}$spot [list $lower $upper] $ring_clock_net

# Summary
set cells {}
set area 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict incr cells [[$inst getMaster] getName]
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
}
puts [format "spares: %d grid and %d control islands and one ring island, %d cells, %.1f um2" \
    [dict get $counts grid] [expr {[dict exists $counts control] ? [dict get $counts control] : 0}] \
    [tcl::mathop::+ {*}[dict values $cells]] [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]
dict for {master count} $cells {
    puts [format "spares: %-24s %5d" $master $count]
}
