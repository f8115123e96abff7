# Clock arrival at every sink of one clock, at one corner, in the functional mode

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

# Arrival of the clock's rising edge at each register and bank clock pin
# report_arrival gives the arrival for each clock edge, so a sink behind an inverting stage is still read from the
# rising edge at the port, whichever way its own pin switches.
set clock_name $::env(CHECK_CLOCK)
set table [open $::env(CHECK_OUT) w]
puts $table "corner\t$::env(CHECK_CORNER)"
puts $table "parasitics\t$parasitics"
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clock_name ni $clocks} continue
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    # The capture runs its body in a scope of its own, so the pin goes through a global.
    set ::sink $pin
    with_output_to_variable arrivals { report_arrival $::sink }
    set early ---
    set late ---
    foreach line [split $arrivals \n] {
        if {[regexp "^\\($clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
            if {$rise_late ne "---"} {
                set early $rise_early
                set late $rise_late
            } else {
                set early $fall_early
                set late $fall_late
            }
        }
    }
    puts $table "sink\t[get_full_name $pin]\t$cell\t[join $clocks ,]\t$early\t$late"
}
puts $table "end"
close $table
