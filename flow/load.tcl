# Technology, cells and settings for every layout stage

source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
