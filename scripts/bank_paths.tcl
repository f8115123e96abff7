# Worst paths at each bank's pins and read registers, at one corner, in the functional mode

source flow/load.tcl
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Parasitics
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Bank-side registers and macros by name
# Flat names keep the hierarchy as u_bank_l0.read_data_q[3] or u_bank_l0/read_data_q_reg[3], so both separators
# are accepted.
set banks {l0 l1 l2 l3 p0 p1 f0 f1}
foreach bank $banks {
    foreach kind {macro read control data} {
        set objects($bank,$kind) {}
    }
}
foreach cell [get_cells *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^u_bank_([lpf][0-3])[./]u_macro$} $name -> bank]} {
        lappend objects($bank,macro) $cell
    } elseif {[regexp {^u_bank_([lpf][0-3])[./]read_data_q} $name -> bank]} {
        lappend objects($bank,read) $cell
    } elseif {[regexp {(^|[./])bank_([lpf][0-3])_(addr|we|re)_q} $name -> - bank]} {
        lappend objects($bank,control) $cell
    } elseif {[regexp {(^|[./])bank_([lpf][0-3])_wdata_q} $name -> - bank]} {
        lappend objects($bank,data) $cell
    }
}

proc pins_of {cells patterns} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin lib_pin_name]
            foreach pattern $patterns {
                if {[string match $pattern $port]} { lappend found $pin }
            }
        }
    }
    return $found
}

# Worst setup path of each group, as JSON for the table
# The paths to the array end at flip-flop data pins only. The last flop of a scan chain also reaches a scan_out
# port, and a flop ahead of a lockup latch reaches the latch, which is timed at the falling edge. Both are
# chain hops that only shift mode uses.
set register_inputs [all_registers -edge_triggered -data_pins]
set index [open $::env(CHECK_OUT)/index.tsv w]
puts $index "parasitics\t$parasitics"
foreach bank $banks {
    set macro $objects($bank,macro)
    set groups [list \
        read [pins_of $macro clk] [pins_of $objects($bank,read) D] \
        array [pins_of $objects($bank,read) CLK] $register_inputs \
        control [pins_of $objects($bank,control) CLK] [pins_of $macro {addr_in* we_in ce_in}] \
        data [pins_of $objects($bank,data) CLK] [pins_of $macro wd_in*]]
    foreach {group from to} $groups {
        set file $::env(CHECK_OUT)/${bank}_$group.json
        puts $index "$bank\t$group\t[llength $from]\t[llength $to]\t$file"
        if {![llength $from] || ![llength $to]} continue
        sta::redirect_file_begin $file
        report_checks -path_delay max -from $from -to $to -format json
        sta::redirect_file_end
    }
}
puts $index "end"
close $index
