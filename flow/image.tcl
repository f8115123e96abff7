# Layout picture of a saved stage

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The picture is drawn without the display controls of the GUI, so the supply straps, which would cover the
# cells, are removed from this session's copy.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
