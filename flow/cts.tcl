# Clock trees for clk and ring_clk, then repair at both corners in both modes

source flow/load.tcl
source flow/checks.tcl
read_db $::env(RESULTS)/3_place.odb
source flow/design.tcl
check_constraints

# The platform prices clock wire at its mean over all layers, about 51 ohm/um. The tree is routed on M4 to M7,
# so it is planned with M5's 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between every input that switches and the logic behind it, and the ready and credit
# inputs and the ring data meet gates straight from their pins, so every input gets a buffer by its pin.
buffer_ports -inputs
detailed_placement

# Bank clock pins
# The tree builder would give the banks a macro tree of their own, clocked well ahead of the registers around
# them, so their clock pins leave the net here and join the register tree once it is built.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set banks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Tree
# The tree is built of LVT buffers, and of no inverters, so that every register sees the port's own edge. SLVT
# buffers gave about 250 ps of insertion delay at SS and LVT ones about 300, both under the 350 ps cap, while RVT
# ones went to about 380. A leaf drives at most 20 registers within 50 um.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -sink_clustering_size 20 \
    -sink_clustering_max_diameter 50 {*}$::env(CTS_TOOL_OPTIONS)
report_cts

# Fast corner
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}

# Modes and corners
# Port budgets count from the mean arrival at the registers, which only the built tree gives, so the constraints
# are read again now. Sign-off times the functional and shift modes apart, each at the slow and fast corners,
# and the repairs see the same four scenes. Shift adds the chains' hold and the removal checks at the reset
# synchronizers.
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] { get_name $library }]
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [lsearch -all -inline -not $libraries *_FF_*]
    define_scene ${mode}_fast -mode $mode -liberty [lsearch -all -inline -not $libraries *_SS_*]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Banks on the register tree
# A bank must be clocked no later than the crossbar registers that launch into it. Its view asks 50 ps of hold, and
# a register's clock to output and the short wire to the pins give about 35 ps at FF, so a bank clocked beside those
# registers needed hold cells on most of its 75 inputs. Each bank therefore gets a branch of its own fed from the
# tree ahead of the registers' clock gate. Its feed net, one of the four above the gate, and the size of its last
# buffer are chosen as the latest arrival that leaves the bank's inputs 20 ps of hold slack at FF and keeps the
# bank within a skew budget of the latest register at SS. The setup repair that follows took up to 10 ps of that
# slack at one bank on one layout. The skew budget leaves 15 ps of the 80 ps limit to the routed tree.
set bank_hold_target 20
set bank_skew_budget 65
set bank_clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set bank_branch_cell BUFx16f_ASAP7_75t_SL
source flow/scan.tcl

proc fast_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_fast $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { fail_stage "no clk arrival at $pin" }
    return $early
}

proc bank_hold_slack {inputs} {
    set paths [find_timing_paths -path_delay min -to $inputs -scenes {func_fast shift_fast}]
    if {![llength $paths]} { fail_stage "no hold path into [get_full_name [lindex $inputs 0]]" }
    get_property [lindex $paths 0] slack
}

# The wire to a bank loads its feed net, and so delays every register below that net, so the latest register is
# timed again for each choice.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend register_clock_pins $pin
}
proc latest_register {pins} {
    set latest 0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
puts [format "latest register clock at SS %.1f ps before the banks" [latest_register $register_clock_pins]]

# Feeds and a buffer for each bank
set bank_feeds {}
dict for {name port} $banks {
    set bank_pin [[$block findInst $name] findITerm clk]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]

    # Crossbar register clocked first, and the nets above its gate
    set first ""
    set first_arrival Inf
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell] || ![string match SDFH* [get_property $cell ref_name]]} continue
        set arrival [fast_arrival [get_pins [get_full_name $cell]/CLK]]
        if {$arrival < $first_arrival} {
            set first [$block findInst [get_full_name $cell]]
            set first_arrival $arrival
        }
    }
    if {$first eq ""} { fail_stage "no crossbar register launches into $name" }
    lassign [clock_path $first] nets source
    if {$source ne $port} { fail_stage "[$first getName] is not clocked from $port" }
    set gate 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} break
        incr gate
    }
    if {$gate == [llength $nets]} { set gate 0 }
    set feeds [lrange $nets $gate+1 $gate+4]
    set feeds [lmap net $feeds { expr {[llength [$net getBTerms]] ? [continue] : $net} }]
    if {![llength $feeds]} { fail_stage "no tree net above the gate of [$first getName]" }

    # Branch of two buffers
    # The first stands by the feed net and drives the wire to the bank, so that the tree net gains only a pin and a
    # short stub. Hung straight on the tree, that wire delayed every register below the feed net by up to 14 ps.
    # The second stands by the bank and drives its clock pin.
    $bank_pin connect [lindex $feeds 0]
    set box [$bank_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell [lindex $bank_clock_cells 0] -load_pins [get_pins $name/clk] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name bank_clock \
        -net_name bank_clock
    set buffer [net_driver [$bank_pin getNet]]
    insert_buffer -buffer_cell $bank_branch_cell -load_pins [get_pins [$buffer getName]/A] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name bank_branch \
        -net_name bank_branch
    set branch [net_driver [[$buffer findITerm A] getNet]]
    set spots {}
    foreach net $feeds {
        set spot {}
        set distance Inf
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $branch} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$gap < $distance} {
                set spot [list $x $y]
                set distance $gap
            }
        }
        if {![llength $spot]} { fail_stage "no pin of [$net getName] has a place" }
        dict set spots [$net getName] $spot
    }
    dict set bank_feeds $name [list $branch $buffer $inputs $feeds $spots]
}

# Each feed and size in turn
proc hang_bank {name branch buffer inputs feeds spots} {
    set choices {}
    foreach net $feeds {
        $branch setLocation {*}[dict get $spots [$net getName]]
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $net
        estimate_parasitics -placement
        set latest [latest_register $::register_clock_pins]
        foreach cell $::bank_clock_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set slack [bank_hold_slack $inputs]
            set arrival [get_property [get_pins $name/clk] arrival_max_rise]
            lappend choices [list $arrival $slack $net $cell $latest]
            puts [format "bank %s from %s by %s: hold %.1f ps at FF, clock at SS %.1f ps, latest register %.1f ps" \
                $name [$net getName] $cell $slack $arrival $latest]
        }
    }
    set allowed [lmap choice $choices {
        expr {[lindex $choice 0] >= [lindex $choice 4] - $::bank_skew_budget ? $choice : [continue]}
    }]
    if {![llength $allowed]} { fail_stage "every feed of $name clocks it more than $::bank_skew_budget ps early" }
    set meeting [lmap choice $allowed { expr {[lindex $choice 1] >= $::bank_hold_target ? $choice : [continue]} }]
    if {[llength $meeting]} {
        set choice [lindex [lsort -real -decreasing -index 0 $meeting] 0]
    } else {
        set choice [lindex [lsort -real -decreasing -index 1 $allowed] 0]
    }
    lassign $choice arrival slack net cell latest
    $branch setLocation {*}[dict get $spots [$net getName]]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "bank %s takes %s by %s: hold %.1f ps at FF, clock at SS %.1f ps, latest register %.1f ps" \
        $name [$net getName] $cell $slack $arrival $latest]
}

# Banks hung later load the tree too, so every bank is checked again with all of them in place, and one that
# leads the latest register by more than the budget is hung again.
set pending [dict keys $bank_feeds]
for {set round 1} {$round <= 3 && [llength $pending]} {incr round} {
    foreach name $pending {
        hang_bank $name {*}[dict get $bank_feeds $name]
    }
    estimate_parasitics -placement
    set latest [latest_register $register_clock_pins]
    set pending {}
    dict for {name feed} $bank_feeds {
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {$arrival < $latest - $bank_skew_budget} { lappend pending $name }
    }
    puts [format "banks, round %d: latest register %.1f ps, %d banks lead it by more than %d ps" $round $latest \
        [llength $pending] $bank_skew_budget]
}
if {[llength $pending]} { fail_stage "banks [join $pending {, }] lead the latest register by more than the budget" }
estimate_parasitics -placement
puts [format "latest register clock at SS %.1f ps with the banks" [latest_register $register_clock_pins]]
detailed_placement
estimate_parasitics -placement

# Chains along the tree
# The chains were stitched by location before the tree existed, so a hop often joins flops behind different clock
# gates, and every such hop onto a later branch needed hold cells. A hop between flops on one leaf net keeps
# 13 ps or more at FF without them. The chains are therefore stitched again in the order of the tree, gate by gate
# and, for ungated flops, leaf by leaf, with the same lengths, ports and lockup latches.
set flops [scan_flops]
set domains [clock_domains $flops]

# Chain heads behind the scan_in ports' buffers and inverters, and the scan_out buffers
proc chain_head {port} {
    set net [$port getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        foreach load $loads {
            if {[[$load getMTerm] getName] eq "SI"} { return $net }
        }
        if {[llength $loads] != 1} break
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^(INV|BUF)} [[$buffer getMaster] getName]]} break
        set net [[$buffer findITerm Y] getNet]
    }
    fail_stage "no chain starts behind [$port getName]"
}
# Placement's setup repair may have put buffers or inverter pairs between a scan_out buffer and its port, or
# replaced the scan_out buffer by its own. The tail is then the last buffer or inverter back from the port, with
# an even number of inverters up to it. An inverter pair can also stand on both sides of the scan_out buffer, so
# an odd count there goes on back, through buffers and inverters that drive nothing else.
proc chain_tail {port} {
    set inst [net_driver [$port getNet]]
    set inversions 0
    for {set depth 0} {$depth < 8 && $inst ne ""} {incr depth} {
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName] -> kind]} break
        if {$kind eq "INV"} { incr inversions }
        set input_net [[$inst findITerm A] getNet]
        set feed [net_driver $input_net]
        set loads [llength [lmap iterm [$input_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
        set end [expr {$feed eq "" || $loads != 1 || ![regexp {^(INV|BUF)} [[$feed getMaster] getName]]}]
        set named [string match scan_out_buffer* [$inst getName]]
        if {($named || $end) && $inversions % 2 == 0} { return $inst }
        if {$end} break
        set inst $feed
    }
    fail_stage "[$port getName] is not driven by its scan_out buffer"
}
set scan_ins [ports_by_x "scan_in\\\[*"]
set scan_outs [ports_by_x "scan_out\\\[*"]
set heads [lmap port $scan_ins { chain_head $port }]
set tails [lmap port $scan_outs { chain_tail $port }]

# Old chains out
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
foreach tail $tails {
    [$tail findITerm A] disconnect
}
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set latch_net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $latch_net
}

# Placement repair buffered some hops. Buffers and inverters left without a load go, except those ahead of the
# chain heads.
set head_names [lmap net $heads { $net getName }]
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getName] in $head_names || [llength [$output getBTerms]]} continue
        set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
puts "scan: $removed buffers and inverters left without a load removed"
lassign [synchronizer_stages $flops $scan_sync_pattern] follower leader

# New chains
set compute_units {}
set ring_units {}
foreach inst $flops {
    if {[dict exists $leader [$inst getName]]} continue
    if {[dict get $domains [$inst getName]]} {
        lappend ring_units [scan_unit $inst $follower]
    } else {
        lappend compute_units [scan_unit $inst $follower]
    }
}
set chains [split_chains [order_along_tree $compute_units] [order_along_tree $ring_units] [llength $flops] \
    $scan_chains]
foreach chain $chains head $heads tail $tails {
    set last_net [stitch_chain $chain $head $domains $scan_lockup_cell 1]
    [$tail findITerm A] connect $last_net
    $tail setLocation {*}[centre [lindex $chain end]]
}
write_chain_report $::env(RESULTS)/scan_chains_cts.txt $chains $scan_ins $scan_outs
detailed_placement
estimate_parasitics -placement

# Hold into the banks, counted by bank
# Hold cells are counted back from each input pin along the chain of cells that hold repair added, which it
# names hold and a number.
proc hold_chain {iterm} {
    set count 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        incr count
        set iterm [lindex [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0]
    }
    return $count
}

proc bank_hold {title} {
    puts "\n== $title"
    foreach cell [get_cells -filter "ref_name == fakeram_256x64" *] {
        set bank [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $bank]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set failing 0
        set worst 1e9
        set cells 0
        foreach pin $inputs {
            set slack [get_property $pin slack_min]
            incr cells [hold_chain [$inst findITerm [get_property $pin lib_pin_name]]]
            if {$slack eq "INF" || $slack eq ""} continue
            if {$slack < 0} { incr failing }
            set worst [expr {min($worst, $slack)}]
        }
        puts [format "bank %-20s inputs %3d  hold failing %3d  worst %7.1f ps  hold cells %4d" \
            $bank [llength $inputs] $failing $worst $cells]
    }
}

# Hold by kind of register pin
proc hold_by_pin {title margin} {
    puts "\n== $title"
    set counts {}
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq "" || $slack >= $margin} continue
        set kind [expr {$slack < 0 ? "failing" : "under_margin"}]
        dict incr counts "[get_property $pin lib_pin_name] $kind"
    }
    dict for {key count} $counts {
        puts [format "pin %-20s %6d" $key $count]
    }
}

puts "\n== tree before repair"
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
bank_hold "bank inputs after the tree"

# Repair
# Setup is repaired first, then hold at the fast corner with a small margin for the difference between estimated
# and extracted wire. Most shift paths meet hold by only a few ps, and a wider margin pads every one of them.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
hold_by_pin "register pins under the hold margin after the tree" $hold_margin

repair_design
repair_timing -setup -setup_margin $tree_setup_margin

# Threshold voltage by slack
# Placement and the repair left every cell in LVT or SLVT. Each cell off the clock network and the synchronizers
# now takes its RVT twin where its paths keep the setup margin, and an SLVT cell that can't takes its LVT twin
# where it may. The banks' paths keep a margin of their own, since the banks' view is typical only. A path that a
# new twin's input load slowed is mended one cell at a time, because a whole setup repair takes every path near
# the margin apart again and gave SLVT back to 2,600 cells.
source flow/vt.tcl
unset_dont_use $late_vt_cells
report_vt "before the threshold step"
set vt_excluded [vt_fixed_cells $scan_sync_pattern]
swap_by_slack {L SL} R $tree_setup_margin $bank_setup_margin $vt_steps $vt_excluded
report_vt "after the step to RVT"
swap_by_slack {SL} L $tree_setup_margin $bank_setup_margin $vt_steps $vt_excluded
report_vt "after the threshold step"
proc worst_slack_of {kind} {
    with_output_to_variable report { report_worst_slack -$kind }
    regexp {(-?[0-9.]+)\s*$} [string trim $report] -> slack
    return $slack
}
repair_design
if {[worst_slack_of max] < $tree_setup_margin} {
    repair_timing -setup -setup_margin $tree_setup_margin -few_cells
}

# The kit's delay cells are barred with the other narrow cells. They are freed for hold repair alone, which then
# needs about half as many cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement
bank_hold "bank inputs after hold repair"
bank_paths_to_lvt $bank_setup_margin $vt_excluded
report_vt "after the repairs"

# Checks
check_placement -verbose
global_connect
check_supplies
check_macros
check_constraints

# Reports
puts "\n== tree after repair"
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
