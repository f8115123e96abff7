# Scan chain procedures, shared by the first stitch and the one after the clock tree

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Clock path of a flop
# The path is traced back through buffers, inverters and clock gates, from the flop's clock net to an input port or
# to the first cell with more than one input, the ring clock multiplexer. It returns the nets, leaf first, and the
# name of that port or cell.
proc clock_path {inst} {
    set net [[$inst findITerm CLK] getNet]
    set nets {}
    for {set depth 0} {$depth < 32} {incr depth} {
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list $nets [$bterm getName]] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list $nets ""] }
        set clock_pin [$driver findITerm CLK]
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list $nets [$driver getName]]
        }
    }
    return [list $nets ""]
}

# Scan flops and their clock domains
# Flops that reach the clk port are in the compute domain, and the others sit behind the ring clock multiplexer.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc clock_domains {flops} {
    set domains {}
    foreach inst $flops {
        dict set domains [$inst getName] [expr {[lindex [clock_path $inst] 1] eq "clk" ? 0 : 1}]
    }
    return $domains
}

# Synchronizer stages
# A first stage must feed its second stage and nothing else, so each one is stitched right ahead of the flop
# that its output loads, through buffers and inverters alone. Returns the follower and leader of each such stage.
proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1} { return [lindex $loads 0] }
    return ""
}

proc synchronizer_stages {flops pattern} {
    set follower {}
    set leader {}
    foreach inst $flops {
        if {![string match $pattern [$inst getName]]} continue
        set next [only_load [[$inst findITerm QN] getNet]]
        for {set depth 0} {$depth < 4 && $next ne ""} {incr depth} {
            if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} break
            set next [only_load [[$next findITerm Y] getNet]]
        }
        if {$next eq "" || ![string match SDFH* [[$next getMaster] getName]]} continue
        if {![string match $pattern [$next getName]]} continue
        dict set follower [$inst getName] $next
        dict set leader [$next getName] $inst
    }
    puts "scan: [dict size $follower] synchronizer stages kept ahead of their next stage"
    return [list $follower $leader]
}

# A unit is a flop with the synchronizer stages that must follow it.
proc scan_unit {inst follower} {
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
        lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    return $unit
}

# Chains from an order of units
# The ring run sits in the middle of the last chain, so that every chain starts and ends on a compute flop and its
# scan ports, which are timed on clk, meet no ring flop. A unit of synchronizer stages is never cut. Chains close
# at the short length while some are left, so a unit that would overrun a chain can still end it at the long one.
proc split_chains {compute_units ring_units flop_count chain_count} {
    set ring_count [llength [concat {*}$ring_units]]
    set last_length [expr {$flop_count / $chain_count}]
    if {$ring_count > $last_length - 2} { fail_stage "$ring_count ring flops do not fit inside one chain" }
    set tail [expr {($last_length - $ring_count) / 2}]
    set split [llength $compute_units]
    set taken 0
    while {$taken < $tail} {
        incr split -1
        incr taken [llength [lindex $compute_units $split]]
    }
    set order [concat [lrange $compute_units 0 $split-1] $ring_units [lrange $compute_units $split end]]

    set short [expr {$flop_count / $chain_count}]
    set longs [expr {$flop_count % $chain_count}]
    set shorts [expr {$chain_count - $longs}]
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
    if {[llength $chain] || [llength $chains] != $chain_count} {
        fail_stage "chains came out as [llength $chains] and [llength $chain] flops over"
    }

    # Left to right by the first flop, as the scan ports stand
    lsort -command {apply {{a b} {
        expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
    }}} $chains
}

proc ports_by_x {pattern} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend ports [list [$box xMin] $bterm]
    }
    lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }
}

# Stitch
# Each chain starts on the net of its head and returns the net of its last flop's output. A lockup latch, open
# while the launching clock is low, sits at each change of domain, so the next flop's hold is met whatever the
# skew between the two trees in shift. It is placed by the flop that it feeds, or, once the tree is built, by the
# launching flop, whose clock net it joins.
proc stitch_chain {chain head domains lockup_cell {lockup_by_launch 0}} {
    set block [ord::get_db_block]
    set lockup_master [[ord::get_db] findMaster $lockup_cell]
    set previous_net $head
    set previous_inst ""
    foreach inst $chain {
        if {$previous_inst ne ""} {
            set before [dict get $domains [$previous_inst getName]]
            set after [dict get $domains [$inst getName]]
            if {$before != $after} {
                set index 0
                while {[$block findInst scan_lockup_$index] ne "NULL"} { incr index }
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_$index]
                set latch_net [odb::dbNet_create $block scan_lockup_${index}_q]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                $latch setLocation {*}[centre [expr {$lockup_by_launch ? $previous_inst : $inst}]]
                $latch setPlacementStatus PLACED
                set previous_net $latch_net
            }
        }
        [$inst findITerm SI] connect $previous_net
        # A spare flop drives nothing until a fix uses it, so its chain hop gets a net of its own.
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous_net [$output getNet]
        set previous_inst $inst
    }
    return $previous_net
}

proc write_chain_report {path chains scan_ins scan_outs} {
    set report [open $path w]
    foreach chain $chains scan_in $scan_ins scan_out $scan_outs {
        puts $report "[$scan_in getName] [$scan_out getName] [llength $chain] [lmap inst $chain { $inst getName }]"
    }
    close $report
    set lengths [lsort -integer [lmap chain $chains { llength $chain }]]
    set lockups 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} { incr lockups }
    }
    puts "scan: [llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops, $lockups lockup latches"
}

# Order along the clock tree
# Units are grouped by the clock net of their first flop, or by the output net of its clock gate where it has
# one. From each top net down, a net's own units are taken nearest first from where the chain stands, and then its
# branches, nearest first by their centre. A hop then stays behind one gate or inside one ungated leaf, or goes to
# a neighbouring branch, so the two clock paths share all but their last buffers.
# We take a gate's flops together rather than leaf by leaf, because the tree builder lays the leaves of a wide
# gated register over one another. Each of the 64 words of the array's row buffer has 5 or 6 leaves spread over a
# column about 110 um tall, and a chain pass for each leaf overfilled the vertical layers west of the array.
# Hops between leaves of one gate keep hold about as well as hops inside a leaf.
namespace eval tree_order {
    variable members {}
    variable branches {}
    variable centres {}
    variable order {}
    variable here {0 0}
}

proc tree_order::gap {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tree_order::visit {net} {
    variable members
    variable branches
    variable centres
    variable order
    variable here
    set units [expr {[dict exists $members $net] ? [dict get $members $net] : {}}]
    while {[llength $units]} {
        set best 0
        set best_gap Inf
        set index 0
        foreach unit $units {
            set unit_gap [gap $here [centre [lindex $unit 0]]]
            if {$unit_gap < $best_gap} {
                set best $index
                set best_gap $unit_gap
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order $unit
        set here [centre [lindex $unit end]]
    }
    set children [expr {[dict exists $branches $net] ? [dict get $branches $net] : {}}]
    while {[llength $children]} {
        set best 0
        set best_gap Inf
        set index 0
        foreach child $children {
            set child_gap [gap $here [dict get $centres $child]]
            if {$child_gap < $best_gap} {
                set best $index
                set best_gap $child_gap
            }
            incr index
        }
        set child [lindex $children $best]
        set children [lreplace $children $best $best]
        visit $child
    }
}

# Place of the clock gate's output net in a clock path, or 0 where no gate drives the path
proc gate_output {nets} {
    set index 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { return $index }
        incr index
    }
    return 0
}

proc order_along_tree {units} {
    set tree_order::members {}
    set tree_order::branches {}
    set tree_order::order {}
    set sums {}
    set tops {}
    foreach unit $units {
        set inst [lindex $unit 0]
        set path [lindex [clock_path $inst] 0]
        set nets [lmap net [lrange $path [gate_output $path] end] { $net getName }]
        dict lappend tree_order::members [lindex $nets 0] $unit
        lassign [centre $inst] x y
        foreach net $nets parent [lrange $nets 1 end] {
            if {[dict exists $sums $net]} {
                lassign [dict get $sums $net] sum_x sum_y count
            } else {
                lassign {0 0 0} sum_x sum_y count
                if {$parent eq ""} {
                    lappend tops $net
                } else {
                    dict lappend tree_order::branches $parent $net
                }
            }
            dict set sums $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
        }
    }
    set tree_order::centres [dict map {net sum} $sums {
        lassign $sum sum_x sum_y count
        list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }]
    foreach top $tops {
        tree_order::visit $top
    }
    if {[llength $tree_order::order] != [llength $units]} {
        fail_stage "the tree order holds [llength $tree_order::order] of [llength $units] units"
    }
    return $tree_order::order
}
