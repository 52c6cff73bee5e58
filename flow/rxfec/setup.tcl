# rxfec block settings, read by every stage of the flow

set design_name rxfec
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rxfec"}]
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set syndrome_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $bank_master $syndrome_master]
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
}

# The SRAM views stop at -55 C where the cells stop at -40 C, so each corner
# names its own file ending for cells and macros.
set corners {slow fast}
# Sign-off extracts the slow corner at maximum RC and the fast corner at
# minimum RC, each about 11% from the kit's nominal rules.
set corner_rc_scale {slow 1.11 fast 0.89}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
foreach corner $corners {
    set libs($corner) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $macro_masters {
        lappend libs($corner) $kit/sg13g2_sram/lib/${master}_$macro_corner($corner).lib
    }
}

# Synthesis
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set synth_period_ps 10000
set synth_driver sg13g2_buf_4
set synth_load_ff 10
set planned_cells 32000
set locked_cells 64000
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan, derived in the floorplan document
set site CoreSite
set core_width 2380.32
set core_height 3568.32
set core_offset_x 10.08
set core_offset_y 11.34
set target_utilization 0.46
set utilization_tolerance 0.05
# A corridor between the macro columns carries the vertical traffic between
# the strips, which the macros block on Metal2 to Metal4.
set macro_column_gap 240.0
# Channels of the three bank strips from north to south, then the island's.
# The strips hold lane rows, so each channel serves two banks' rows. The
# second and third channels carry the write-back's lane traffic and the
# island's way north, and at 226.80 um the third overflowed at the
# corridor's west edge (run r66), so both take 302.40 um and the island,
# now at the south edge with margins on three sides, gives up 75.60 um.
set bank_channels {181.44 302.40 302.40}
set island_channel 298.62
set strip_gap 7.56
set channel_range_min 40.0
set channel_range_max 420.0
set macro_halo 2.0
# The syndrome memories form one group, so their pattern has an empty first capture.
set bank_macro_pattern {u_bank(\d)\.u_sram(\d)\.u_macro$}
set syndrome_macro_pattern {u_syndrome_ram()(\d)\.(?:u_sram\.)?u_macro$}
set pin_guard 5.0
# The buses enter beside the logic that takes them. With both spans at mid
# height (r24) the input FIFO settled about 1 mm south of its pins and the
# output registers 1.4 mm north of theirs, and the 128-bit runs between
# them crossed the margins beside bank 1, where global routing overflowed.
set pin_span_west {600 1400}
set pin_span_east {2800 3500}

# Routing layers, on the tracks that the cells' pins lie on
set signal_layers {Metal1 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set route_layers {Metal2 Metal3 Metal4 Metal5}
set route_adjustments {0.4 0.3 0.1 0.1}

# The global router blocks its top layer over a macro whose obstructions
# reach the layer below, so with Metal5 on top it kept every net across a
# bank strip inside the channels, though the macros leave Metal5 free. It
# therefore also reads TopMetal1, at no capacity, which gives it Metal5 over
# the macros and no track on TopMetal1. The detailed router stops at Metal5.
set route_guard_layer TopMetal1

# Power grid
set rail_width 0.44
set macro_stripe_width 2.0
set macro_stripe_pitch 20.16
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# The chip's TopMetal2 straps run east to west across the block, VDD and VSS
# alternating every half pitch. They feed the block where they cross its
# TopMetal1 straps.
set chip_strap_pitch 100.0
set chip_strap_offset(VDD) 25.0
set chip_strap_offset(VSS) 75.0

# Placement
set place_density 0.60
set scan_chains 16
set sync_first_stage {*sync.stage*}
set congestion_iterations 5

# Clock tree
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_4
set free_gate_cell {sg13g2_slgcp_1}
set clock_cluster_size 8
set clock_cluster_diameter 80
set clock_buffer_distance 250
set clock_gate_span 350
set clock_gate_sinks 128
set legalize_displacement {500 100}

# Timing repair. The margins apply after the clock tree, for the routed wires.
set setup_margin 0.10
set hold_margin 0.05
set repair_tns 100
set repair_passes 10
set repair_rounds 4
set legal_repair_passes 3

# Routing. Setup is repaired with global-route parasitics, where nets round
# the macros are longer than the placement's estimate (run r33). One round
# took r40 from -4.43 to -2.32 ns, and each round takes over an hour, so the
# flow from synthesis to a routed database fits in a working day with one.
# The global route of r69's tree stage needed 22 congestion iterations
# (12.5 minutes) to end without overflow, so the count leaves room.
set route_congestion_iterations 60
set route_repair_tns 100
set route_repair_passes 10
set route_repair_rounds 1
# Slew and capacitance are repaired to 70% of their limits at global route,
# because r71's extracted loads on long nets came out 1.25 to 1.6 times the
# global-route estimate, and gates left just inside the limits there set
# its worst routed paths.
set route_slew_margin 30
set route_cap_margin 30
set antenna_margin 30
# One antenna pass, since each pass runs the detailed router again over
# the whole block.
set antenna_route_passes 1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_iterations 16
# Repair after the detailed route, with extracted parasitics. Setup repair
# is a single call of three passes, not rounds, since one round took 95
# minutes at global route (run r34) and the single call 42 minutes on r24's
# route (run r38).
set routed_repair_tns 100
set routed_repair_passes 3

# Sign-off power: the bench run whose activity is the full load
set power_workload test=workload
