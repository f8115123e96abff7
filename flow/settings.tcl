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

# Spare cells
# Islands stand on a grid of equal steps of at most 30 um over the standard-cell area, and halfway between its
# targets wherever eight or more flops of the control units fall in the half-step square around one. Each island
# has two rows and its own tie cells.
set spare_pitch 30.0
set spare_control_units {u_seq u_regs u_ring_hop u_stream_in u_stream_out u_port_in u_link_rx u_link_tx}
set spare_control_flops 8
set spare_bank_clearance 5.0
set spare_flavour L
set spare_island_lower {TIELOx1 SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2}
set spare_island_upper {TIEHIx1 SDFHx1 AOI21x1 OAI21x1 AOI22x1 XOR2x1 HB1xp67}
set spare_ring_unit u_ring_hop
set spare_ring_flops 6
set spare_ring_reach 40.0
# Every standard cell must lie within 30 um of a spare flop of clk, or 50 um inside a bank channel, which holds
# no island. Distances are measured centre to centre, along x and y.
set spare_distance 30.0
set spare_channel_distance 50.0
# The output stream port, the registers and the ring hop stand in the bank channels, so each control unit is
# held instead to six spare flops of clk within the channel distance of its flops' median, half as many again as
# metal revision 1 used.
set spare_unit_flops 6

# Timing repair
# Setup repairs aim 50 ps past the clock at placement, and the hold repairs keep that much. After the tree the
# margins count back from the 50 ps that sign-off must keep at SS, by what each later stage took from the ends
# with under 150 ps of slack on run R20k. Sign-off's extraction read every such end no more than 0.4 ps worse than
# the flow's (13.6 ps better at the median), so the ECO aims 55 ps on the flow's. Detailed routing took 5.4 ps
# from the median end and 41 ps or more from one in twenty, and global routing aims 60 ps, leaving that tail to
# the ECO. The tree stage's estimate read the median end 6.9 ps and one in twenty 38 ps better than global
# routing, and it aims 90 ps, leaving that tail to the global route's repair. The banks' view is typical only,
# so their paths keep 450 ps at both stages, 50 ps over the 400 ps that the bank table asks.
set setup_margin 50
set tree_setup_margin 90
set route_setup_margin 60
set bank_setup_margin 450
set eco_setup_margin 55
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* ICGx*DC*}

# Threshold voltage
# RVT cells enter once the tree is built, when the threshold step sets each cell's flavour by its slack. Each step
# takes the cells whose slack clears the margin by that much.
set late_vt_cells {*_ASAP7_75t_R}
set vt_steps {300 200 150 120 100 80 60 45 30 20 10 0}

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R}

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
