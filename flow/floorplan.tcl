# Floorplan, power grid and pins

source flow/load.tcl
source flow/checks.tcl
read_verilog $::env(NETLIST)
link_design qrd
source flow/design.tcl

# Outline, from flow/floorplan.py
source $::env(FLOORPLAN_PLAN)
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Banks
# Each bank keeps its long side upright and faces its pins to the array or to the channel of its side.
# Without -exact the bank is snapped so that its M4 pins sit on the routing tracks, because the router
# finds no access to pins between tracks.
dict for {name place} $banks {
    lassign $place x y orient
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail_stage "bank $name is not in the netlist" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
check_macros

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep-out around the banks
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Bank registers
# Each bank's read registers keep to a strip along its pin edge, and the crossbar registers that drive it to a
# band 40 to 45 um from the bank, toward the array, counted from its pin edge on the west and east and from its
# inner end on the north and south. Both regions are inclusive, so other cells may share them.
proc bank_region {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
    if {![llength [$group getInsts]]} { fail_stage "no cell for region $name" }
}
dict for {bank box} $read_regions {
    bank_region bank_${bank}_read $box [list "u_bank_${bank}.read*"]
}
dict for {bank box} $crossbar_regions {
    bank_region bank_${bank}_crossbar $box [list "u_shuffle.bank_${bank}_*" "u_shuffle.u_bank_${bank}_*"]
}

# Power grid
source flow/pdn.tcl
pdngen

# Pins
# Each interface keeps to its edge, clear of the banks. The clocks sit mid-channel, where their trunks start.
# A speed grade takes every pin of the block's own floorplan as it stands, because the pin placer orders pins
# by the netlist's wires, and the grade's abstract must be the block's.
if {[info exists pin_places]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach place $pin_places {
        lassign $place name layer status x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail_stage "no port $name for its pin" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        # odb calls DEF's FIXED FIRM
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    puts "pins: [llength $pin_places] copied"
} else {
    dict for {side ports} $pin_sides {
        set_io_pin_constraint -region $side:* -pin_names [get_ports [lmap port $ports { string cat $port "*" }]]
    }
    place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_x 0] -force_to_die_boundary
    place_pin -pin_name ring_clk -layer $pin_layer_vertical -location [list $clock_pin_x $die_height] \
        -force_to_die_boundary
    set excludes {}
    foreach stretch $pin_excludes {
        lappend excludes -exclude $stretch
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes
}

# Checks
check_supplies
check_constraints

write_db $::env(RESULTS)/2_1_floorplan.odb
write_def $::env(RESULTS)/2_1_floorplan.def
