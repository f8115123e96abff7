# Hold paths at the fast corner, one mode a session

source flow/load.tcl
read_def $::env(CHECK_DEF)

# Parasitics
# They go in ahead of the constraints, whose port delays count from the register nearest the mean clock arrival.
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Constraints
# The constraints measure the clock arrival only once they are told that the tree is built. Before the tree they
# fall back to the ideal edge, and every input port would miss hold by the insertion delay.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

set index [open $::env(CHECK_OUT)/index.tsv w]
puts $index "mode\t$::env(CHECK_MODE)"
puts $index "parasitics\t$parasitics"
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]*),(.*)$} $key -> clock pin
        puts $index "reference\t$clock\t$pin"
    }
}

# Worst hold endpoints
# The count applies to each path group, so every group gives its own worst ends and the table takes the worst of
# all of them.
set file $::env(CHECK_OUT)/endpoints.json
sta::redirect_file_begin $file
report_checks -path_delay min -group_path_count $::env(CHECK_ENDPOINTS) -endpoint_path_count 1 -sort_by_slack \
    -format json
sta::redirect_file_end
puts $index "endpoints\t$file"

# The banks, the delay cells and the chain hops come from the functional session alone.
if {$::env(CHECK_MODE) ne "func"} {
    puts $index "end"
    close $index
    exit
}

# Worst hold path into each bank
foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
    set name [string map {\\ {}} [get_full_name $bank]]
    set inputs [get_pins -of_objects $bank -filter "direction == input"]
    set file $::env(CHECK_OUT)/bank_[regsub -all {[^A-Za-z0-9]+} $name _].json
    puts $index "bank\t$name\t[llength $inputs]\t$file"
    if {![llength $inputs]} continue
    sta::redirect_file_begin $file
    report_checks -path_delay min -to $inputs -format json
    sta::redirect_file_end
}
puts $index "end"
close $index

# Delay cells and the pins they pad
# A delay cell that drives another is followed on to the first pin beyond it, so every cell of a chain is
# counted by the end that the chain pads.
# A spare delay cell counts once a fix has taken it, and not while its input stays on its island's tie net.
proc is_delay_cell {inst} {
    if {![string match eco_hold* [$inst getName]] && ![string match HB* [[$inst getMaster] getName]]} { return 0 }
    if {[string match spare_* [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [string match spare_*_low [$input getName]]} { return 0 }
    }
    return 1
}

proc padded_pins {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[is_delay_cell $other]} {
                lappend found {*}[padded_pins $other]
            } else {
                lappend found [list [$other getName] [[$other getMaster] getName] [[$load getMTerm] getName]]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found [list "" port [$port getName]]
            }
        }
    }
    return $found
}

set cells [open $::env(CHECK_OUT)/delay_cells.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_delay_cell $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins [padded_pins $inst]
    if {![llength $pins]} {
        puts $cells "cell\t$name\t$master\t\t\t"
    }
    foreach pin $pins {
        puts $cells "cell\t$name\t$master\t[join $pin \t]"
    }
}
puts $cells "end"
close $cells

# Chain hops
# Each SI pin is followed back through delay cells, buffers and inverters to the pin or port that feeds it, and
# each clock pin up through buffers, inverters and clock gates to the port or the first other cell.
proc cell_kind {inst} {
    if {[is_delay_cell $inst]} {
        return delay
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    }
    if {![info exists ::cell_kinds($master)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        set buffer [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
        set ::cell_kinds($master) [expr {$buffer ? "buffer" : "other"}]
    }
    return $::cell_kinds($master)
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port $port]
        }
    }
    return {none {}}
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc data_source {iterm} {
    set delays {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver $net] type object
        if {$type eq "port"} {
            return [list "" port [$object getName] $delays]
        }
        if {$type eq "none"} {
            break
        }
        set inst [$object getInst]
        set kind [cell_kind $inst]
        if {$kind eq "delay"} {
            lappend delays [$inst getName]
        } elseif {$kind ne "buffer"} {
            return [list [$inst getName] [[$inst getMaster] getName] [[$object getMTerm] getName] $delays]
        }
        set net [input_net $inst]
    }
    return [list "" none "" $delays]
}

proc clock_source {iterm} {
    set leaf [$iterm getNet]
    if {$leaf eq "NULL"} {
        return {"" ""}
    }
    set gate ""
    set net $leaf
    while {$net ne "NULL"} {
        lassign [driver $net] type object
        if {$type ne "pin"} {
            break
        }
        set inst [$object getInst]
        set kind [cell_kind $inst]
        if {$kind eq "gate"} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {$kind in {delay buffer}} {
            set net [input_net $inst]
        } else {
            break
        }
    }
    return [list [$leaf getName] $gate]
}

# Hold slack at each SI pin
# A pin that is not timed gets no path and no slack.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
set slacks {}
foreach path [find_timing_paths -path_delay min -to $scan_inputs -endpoint_path_count 1 \
        -group_path_count [llength $scan_inputs]] {
    set pin [get_property $path endpoint]
    dict set slacks [string map {\\ {}} [get_full_name [$pin instance]]] [get_property $path slack]
}

set block [ord::get_db_block]
set hops [open $::env(CHECK_OUT)/hops.tsv w]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [data_source [$inst findITerm SI]] source cell pin delays
    set launch {"" ""}
    if {[string match SDFH* $cell]} {
        set launch [clock_source [[$block findInst $source] findITerm CLK]]
    }
    set name [string map {\\ {}} [$inst getName]]
    set slack [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : ""}]
    puts $hops [join [list hop $name $source $cell $pin {*}$launch {*}[clock_source [$inst findITerm CLK]] \
        [join $delays " "] $slack] \t]
}
puts $hops "end"
close $hops
