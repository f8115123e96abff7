# Layout settings of the qrd block, by stage

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set row_height 0.27
set site_width 0.054

# Floorplan
set core_utilisation 0.48
set core_aspect 1.10
set core_aspect_max 1.2
# Outline fixed at RTL freeze, from the frozen netlist at 48% (70,804 cells, die 193.32 x 212.22 um)
set frozen_core_width 189.0
set frozen_core_height 207.9
set core_margin 2.16
set bank_channel 20.0
set macro_halo 2.0
set tap_distance 25
set read_region_depth 3.0
set crossbar_offset 40.0
set crossbar_depth 5.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_sync_pattern {*sync*}

# Placement
set place_density 0.60

# Timing repair
# Setup repairs aim 50 ps past the clock at placement, and the hold repairs keep that much. Once the tree is
# built they aim 100 ps past it. Sign-off has to keep 90 ps, its extraction has read 5 to 9 ps better than the
# flow's on the routed block, and the worst paths are set by the tree's skew, which moved them by 15 ps between
# two placements that differed only in two lockup latches.
set setup_margin 50
set tree_setup_margin 100
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* ICGx*DC*}

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
