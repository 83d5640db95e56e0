# PLATFORM
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design luquillo_fbc
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_lef $kit/sg13g2_sram/lef/$macro_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]
set rcx_rules $platform/rcx_patterns.rules
set func_sdc constraints/luquillo_fbc_func.sdc
set shift_sdc constraints/luquillo_fbc_shift.sdc
set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
# The final revision's engines fill the same outline to about 53%.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set utilization [dict get {base 0.51 final 0.53} $revision]   ;# cell area over the core outside the SRAMs
set aspect_ratio 2.0                ;# core width over height
# Fixed at RTL freeze from the base netlist at the utilization and aspect
# ratio above (specification, Floorplan).
set core_width 2870.88
set core_height 1436.40
set core_margin_x 10.08
set core_margin_y 11.34
set channel_min 70.0
# The strips are packed to 70% and the bands share the rest. At 52% with the
# base netlist a band reaches about 65% with the final revision once the tree
# and repair are in.
set strip_density 0.70
set south_strip_density 0.50         ;# room for the fan-out to the south pins
set band_density 0.52
set halo_pin_side 7.56              ;# keep-out on the SRAM edge that holds the pins
set halo_other_side 3.78
set tie_loads_max 8
set region_free_rows 8               ;# one row in eight stays outside the regions
set region_density_max 0.75          ;# placed cell area over each region, before the tree
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch_min 2.4

# SCAN
set scan_swaps {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains_codec 7
set scan_chain_bus 7
set synchronizer_patterns {*_sync.first_stage*}
set scan_row_height 15.12             ;# rows that a chain crosses in turn
set reset_tree_buffers {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}  ;# codec reset tree by depth
set reset_fanout 8

# POWER GRID
set rail_width 0.44
set m5_strap_width 1.6
set m5_strap_rows 10                  ;# pitch of each net in rows, an even number
set tm1_strap_width 2.2
set tm1_strap_pitch 75.6

# PLACEMENT
set place_density 0.65
set place_seed 1
set place_threads 8
set routing_layers Metal2-Metal5
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# CLOCK TREE
set clock_gate_cell sg13g2_slgcp_1
set engine_gate_pattern {g_engine*_gate.u_cell}
set inferred_gate_pattern {*.clockgate$_*}  ;# gates that synthesis infers
# The tree below the taps is built of buffers up to buf_8, and its leaves of
# buf_2, which keeps the slew limit with eight nearby clock pins and takes
# about a quarter of the internal power of a buf_8.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_leaf_buffer sg13g2_buf_2
set clock_gate_buffer sg13g2_buf_2   ;# behind each clock gate of up to eight registers
set clock_tap_buffer_small sg13g2_buf_4  ;# behind a gate whose registers spread wider
set clock_gate_span_max 100.0          ;# um of half perimeter that a buf_2 drives within 150 ps
set clock_trunk_buffer sg13g2_buf_16
set clock_tap_buffer sg13g2_buf_8
set clock_pad_buffer sg13g2_buf_2
set clock_cluster_size 8              ;# the kit's fanout limit holds on clock nets too
set clock_trunk_layers Metal4-Metal5
# Mean arrival of every branch at the tree stage, slow corner. From the same
# target the final revision's routed tree came out 0.068 ns earlier than the
# base's, and 0.061 ns later with 0.07 ns more (the padding moves in whole
# buffers), so its target is 0.035 ns higher and both give the frame-memory
# controller one mean (run 11, hand-off clock check).
set clock_branch_target [dict get {base 2.45 final 2.485} $revision]
set clock_pad_delay 0.1                ;# first guess for one padding buffer, refined per branch
set clock_pad_step_min 0.05            ;# the least that one padding buffer adds
set clock_pad_round_max 4              ;# padding buffers a branch takes in one round
set sram_clock_lead 0.5               ;# SRAM clock pins ahead of their engine's registers
set sram_clock_buffer sg13g2_buf_8
# The flow's extraction reads setup about 0.25 ns better than the sign-off's
# maximum RC at the slow corner, so repairs keep that much in hand.
set setup_margin 0.3
set hold_margin 0.1                   ;# the SRAM inputs need it at the slow corner
set eco_hold_margin 0.05
set eco_setup_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_buffers {sg13g2_buf_1 sg13g2_buf_2}  ;# what hold repair also takes
set port_buffer sg13g2_buf_4

# ROUTING
# Metal2 and Metal3 keep most of their capacity for the detailed router's
# pin access, which halves its run time on this kit.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 1
