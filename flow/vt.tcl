# Threshold voltage by slack, for the stage after the clock tree

# Twin of a kit cell in another flavour (L, SL or R), or nothing
proc vt_twin {master flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base current]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin eq "NULL" || [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour] eq ""} { return "" }
    return $twin
}

# Clock network
# Every cell that drives a net on the way from a clock pin back to its port, gates and multiplexers included.
proc clock_cells {} {
    set cells {}
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term {CLK clk} {
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                set driver [net_driver $net]
                if {$driver eq ""} continue
                dict set cells [$driver getName] 1
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    lappend nets [$clock_pin getNet]
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
                }
            }
        }
    }
    return $cells
}

# Cells that keep their flavour: the clock network, the synchronizer stages and dont_touch cells
# The spare gates are dont_touch, and the database refuses a new master for them.
proc vt_fixed_cells {sync_pattern} {
    set fixed [clock_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $sync_pattern [$inst getName]] || [$inst isDoNotTouch]} { dict set fixed [$inst getName] 1 }
    }
    return $fixed
}

# Worst setup slack through a cell: at its outputs, and at the data pins of a register
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {![$iterm isOutputSignal] && $name ni {D SI SE}} continue
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Bank paths under their own margin, at the slow corner
# They run into the banks' inputs, from the banks to their read registers, and from those registers on.
proc bank_paths {bank_margin} {
    set banks [get_cells -filter "ref_name == fakeram_256x64" *]
    set reads [get_cells -of_objects [get_fanout -from [get_pins -of_objects $banks -filter "direction == output"] \
        -endpoints_only -flat]]
    set paths {}
    foreach {option objects} [list -to [get_pins -of_objects $banks -filter "direction == input"] -from $banks \
            -from $reads] {
        lappend paths {*}[find_timing_paths -path_delay max $option $objects -slack_max $bank_margin \
            -group_path_count 100000 -endpoint_path_count 1 -scenes func_slow]
    }
    return $paths
}

proc path_cells {path} {
    set names {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} { lappend names [get_full_name $cell] }
    }
    return [lsort -unique $names]
}

# Swap to a slower flavour in steps of falling slack
# Each step takes the cells of the given flavours whose worst slack clears the margin by the step, to their twin
# of the slower flavour. Any cell of the step that then
# stands on a path under its margin goes back, round after round, and is not tried again. A path that falls
# under the margin only through a new neighbour's input load is left to the setup repair that follows.
proc swap_by_slack {flavours target margin bank_margin steps excluded} {
    set block [ord::get_db_block]
    set tried {}
    set total 0
    foreach step $steps {
        set swapped {}
        set twins {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $excluded $name] || [dict exists $tried $name]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour] || $flavour ni $flavours} continue
            set twin [vt_twin $master $target]
            if {$twin eq "" || [cell_slack $inst] < $margin + $step} continue
            dict set swapped $name [$inst getMaster]
            lappend twins $inst $twin
        }
        foreach {inst twin} $twins {
            $inst swapMaster $twin
        }

        set restored 0
        for {set round 1} {$round <= 20} {incr round} {
            set back {}
            dict for {name master} $swapped {
                if {[cell_slack [$block findInst $name]] < $margin} { lappend back $name }
            }
            foreach path [bank_paths $bank_margin] {
                lappend back {*}[lmap name [path_cells $path] { expr {[dict exists $swapped $name] ? $name : [continue]} }]
            }
            set back [lsort -unique $back]
            if {![llength $back]} break
            foreach name $back {
                [$block findInst $name] swapMaster [dict get $swapped $name]
                dict unset swapped $name
                dict set tried $name 1
            }
            incr restored [llength $back]
        }
        dict for {name master} $swapped { dict set tried $name 1 }
        incr total [dict size $swapped]
        puts [format "vt: step %3d ps, %5d cells to %s, %5d given back in %d rounds" $step [dict size $swapped] \
            $target $restored $round]
    }
    return $total
}

# Bank paths back to LVT
# Repairs after the threshold step may put RVT buffers on a bank's paths, which the step itself kept clear of
# its margin. Every RVT cell on a bank path under the margin takes its LVT twin, round after round.
proc bank_paths_to_lvt {bank_margin excluded} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= 10} {incr round} {
        set twins {}
        foreach path [bank_paths $bank_margin] {
            foreach name [path_cells $path] {
                if {[dict exists $excluded $name]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} continue
                set twin [vt_twin [[$inst getMaster] getName] L]
                if {$twin ne ""} { dict set twins $name $twin }
            }
        }
        if {![dict size $twins]} break
        dict for {name twin} $twins {
            [$block findInst $name] swapMaster $twin
        }
        incr total [dict size $twins]
    }
    puts "vt: $total cells on bank paths under $bank_margin ps back to LVT in [expr {$round - 1}] rounds"
}

# Cells by flavour and the leakage at the slow corner
proc report_vt {title} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} { dict incr counts $flavour }
    }
    set power [sta::design_power [sta::find_scene func_slow]]
    puts [format "vt: %s, LVT %d, SLVT %d, RVT %d cells, leakage at SS %.3f mW" $title \
        [expr {[dict exists $counts L] ? [dict get $counts L] : 0}] \
        [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}] \
        [expr {[dict exists $counts R] ? [dict get $counts R] : 0}] [expr {[lindex $power 2] * 1e3}]]
}
