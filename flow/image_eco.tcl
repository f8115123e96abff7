# Close picture of a metal revision: the cells and only the nets that the revision changed

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Nets and spares of the revision
set changed {}
set spares {}
set edits [open $::env(IMAGE_EDITS)]
while {[gets $edits line] >= 0} {
    if {[llength $line] != 3 || [string index $line 0] eq "#"} continue
    lassign $line inst_name pin_name net_name
    dict set changed $net_name 1
    if {[string match spare_* $inst_name]} { dict set spares $inst_name 1 }
}
close $edits

# Every other wire leaves this session's copy, the supply straps included, so the revision's wires stand out.
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# Window
# The box around the spares in use, or IMAGE_AREA in microns (x0 y0 x1 y1).
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area $::env(IMAGE_AREA)
} else {
    set xs {}
    set ys {}
    foreach name [dict keys $spares] {
        set box [[$block findInst $name] getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - 5}] [expr {[tcl::mathfunc::min {*}$ys] - 5}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 5}] [expr {[tcl::mathfunc::max {*}$ys] + 5}]]
}
save_image -area $area -width 1000 $::env(IMAGE_FILE)
