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
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain
# A flop's clock is traced back through buffers, inverters and clock gates. Flops that reach the clk port are in
# the compute domain, and the others sit behind the ring clock multiplexer. The ring domain's flops form one run, so
# that only one chain changes clock, and a lockup latch sits at each change.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set clock_pin [$driver findITerm CLK]
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { fail_stage "only $flop_count scan flops" }

# Synchronizer stages
# A first stage must feed its second stage and nothing else, so each one is stitched right ahead of the flop
# that its output loads, through at most one inverter.
proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1} { return [lindex $loads 0] }
    return ""
}
set follower {}
set leader {}
foreach inst $flops {
    if {![string match $scan_sync_pattern [$inst getName]]} continue
    set next [only_load [[$inst findITerm QN] getNet]]
    if {$next ne "" && [regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
        set next [only_load [[$next findITerm Y] getNet]]
    }
    if {$next eq "" || ![string match SDFH* [[$next getMaster] getName]]} continue
    if {![string match $scan_sync_pattern [$next getName]]} continue
    dict set follower [$inst getName] $next
    dict set leader [$next getName] $inst
}
puts "scan: [dict size $follower] synchronizer stages kept ahead of their next stage"

# Order by location
# Flops are taken in columns, down the left half of each and up the right half, so that every chain starts and
# ends near the north edge, where the scan ports are.
set die [$block getDieArea]
set columns $scan_chains
set column_width [expr {double([$die dx]) / $columns}]
set domains {}
foreach inst $flops {
    dict set domains [$inst getName] [expr {[clock_source $inst] eq "clk" ? 0 : 1}]
}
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
    set inst [lindex $entry 4]
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
        lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    if {[lindex $entry 0]} {
        lappend ring_units $unit
    } else {
        lappend compute_units $unit
    }
}

# The ring run sits in the middle of the last chain, so that every chain starts and ends on a compute flop and
# its scan ports, which are timed on clk, meet no ring flop.
set ring_count [llength [concat {*}$ring_units]]
set last_length [expr {$flop_count / $scan_chains}]
if {$ring_count > $last_length - 2} { fail_stage "$ring_count ring flops do not fit inside one chain" }
set tail [expr {($last_length - $ring_count) / 2}]
set split [llength $compute_units]
set taken 0
while {$taken < $tail} {
    incr split -1
    incr taken [llength [lindex $compute_units $split]]
}
set order [concat [lrange $compute_units 0 $split-1] $ring_units [lrange $compute_units $split end]]

# Chains of equal length, to one flop
# A unit of synchronizer stages is never cut. Chains close at the short length while some are left, so a unit
# that would overrun a chain can still end it at the long one.
set short [expr {$flop_count / $scan_chains}]
set longs [expr {$flop_count % $scan_chains}]
set shorts [expr {$scan_chains - $longs}]
set chains {}
set chain {}
foreach unit $order {
    if {[llength $chain] + [llength $unit] > $short + ($longs > 0)} {
        fail_stage "a synchronizer unit straddles chain [llength $chains]"
    }
    lappend chain {*}$unit
    if {[llength $chain] == $short && $shorts > 0} {
        lappend chains $chain
        set chain {}
        incr shorts -1
    } elseif {[llength $chain] == $short + 1} {
        lappend chains $chain
        set chain {}
        incr longs -1
    }
}
if {[llength $chain] || [llength $chains] != $scan_chains} {
    fail_stage "chains came out as [llength $chains] and [llength $chain] flops over"
}

# Scan ports by position, left to right, to the chains' columns
proc ports_by_x {pattern} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend ports [list [$box xMin] $bterm]
    }
    lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }
}
set scan_ins [ports_by_x "scan_in\\\[*"]
set scan_outs [ports_by_x "scan_out\\\[*"]
set chains [lsort -command {apply {{a b} {
    expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
}}} $chains]

# Stitch
set lockup_master [$db findMaster $scan_lockup_cell]
set output_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0
set report [open $::env(RESULTS)/scan_chains.txt w]
foreach chain $chains scan_in $scan_ins scan_out $scan_outs {
    set previous_net [$scan_in getNet]
    set previous_inst ""
    foreach inst $chain {
        if {$previous_inst ne ""} {
            set before [dict get $domains [$previous_inst getName]]
            set after [dict get $domains [$inst getName]]
            if {$before != $after} {
                # Lockup latch, open while the launching clock is low, so the next flop's hold is met whatever
                # the skew between the two trees in shift.
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
                set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                $latch setLocation {*}[centre $inst]
                $latch setPlacementStatus PLACED
                set previous_net $latch_net
                incr lockups
            }
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_inst $inst
    }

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
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[centre [lindex $chain end]]
    $buffer setPlacementStatus PLACED
    puts $report "[$scan_in getName] [$scan_out getName] [llength $chain] [lmap inst $chain { $inst getName }]"
}
close $report
set lengths [lsort -integer [lmap chain $chains { llength $chain }]]
puts "scan: [llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops, $lockups lockup latches"

# Cells are not in rows yet, so only their supply pins are checked here.
global_connect
check_supplies 0

write_db $::env(RESULTS)/3_2_scan_stitch.odb
write_def $::env(RESULTS)/3_2_scan_stitch.def
