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
# The platform's RC settings give Via1 to Via4 2 ohm a cut, a tenth of the
# kit's 20 ohm that the sign-off's extraction takes. The clock trees read
# about 0.1 ns early with them, so every stage puts the kit's value back.
proc set_layer_parasitics {} {
    source $::platform/setRC.tcl
    foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 20.0E-3 }
}
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set func_sdc [dict get {base constraints/luquillo_fbc_func.sdc final constraints/luquillo_fbc_func.sdc
    final_eco1 constraints/luquillo_fbc_func.sdc grade144 constraints/luquillo_fbc_144_func.sdc} $revision]
set shift_sdc constraints/luquillo_fbc_shift.sdc
set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
# The final revision's engines fill the same outline to about 53%. The speed
# grade is the final revision with its late change, laid out again in that
# outline at 161.28 MHz.
set layout_revision [dict get {base base final final final_eco1 final grade144 grade144} $revision]   ;# a late change keeps its layout's
set utilization [dict get {base 0.51 final 0.53 grade144 0.53} $layout_revision]   ;# cell area over the core outside the SRAMs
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
# The south strip's free rows also take the port buffers of 109 pins, the
# reset logic and the buffers of its long nets. With one in eight, those
# went 200 um north into the decoder band and shift mode missed its reset
# bound by up to 3.3 ns.
set south_free_rows 4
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

# SPARE CELLS
# Clusters of spare cells for later metal-only changes (specification,
# Spare cells and late changes). A standard cluster sits in every region,
# one for about every 30,000 um2 of the region's cells, twice as many
# in the south strip. Its two flops hang behind a spare clock gate that is
# held closed. The register bank gets clusters of its own on hclk.
set spare_logic_per_cluster 30000.0
set spare_density_scale {south 2.0}
set spare_cluster {
    flop sg13g2_sdfrbpq_1 2  xor2 sg13g2_xor2_1 1  xnor2 sg13g2_xnor2_1 1
    nand4 sg13g2_nand4_1 1  nor4 sg13g2_nor4_1 1  nand3 sg13g2_nand3_1 1  nor3 sg13g2_nor3_1 1
    nand2 sg13g2_nand2_1 2  nor2 sg13g2_nor2_1 2  inv sg13g2_inv_1 3
    aoi21 sg13g2_a21oi_1 1  oai21 sg13g2_o21ai_1 1  aoi22 sg13g2_a22oi_1 1  mux2 sg13g2_mux2_1 1
    buf sg13g2_buf_2 1  diode sg13g2_antennanp 1
}
# A 16-bit compare of two bank registers takes 17 XNOR2. With five a
# cluster, the two clusters beside the drop count held ten, and final_eco1
# reached 350 um north for the rest and missed setup by 0.32 ns (run 25).
set spare_bank_clusters 4
set spare_bank_cluster {
    flop sg13g2_sdfrbpq_1 6  xor2 sg13g2_xor2_1 4  xnor2 sg13g2_xnor2_1 8
    nand4 sg13g2_nand4_1 2  nor4 sg13g2_nor4_1 2  nand3 sg13g2_nand3_1 2  nor3 sg13g2_nor3_1 2
    nand2 sg13g2_nand2_1 3  nor2 sg13g2_nor2_1 3  inv sg13g2_inv_1 4
    aoi21 sg13g2_a21oi_1 1  oai21 sg13g2_o21ai_1 1  aoi22 sg13g2_a22oi_1 1  mux2 sg13g2_mux2_1 1
    and2 sg13g2_and2_1 1  or2 sg13g2_or2_1 1  buf sg13g2_buf_2 1  diode sg13g2_antennanp 2
}
set spare_bank_pattern {u_ahb_regs.*}
set spare_top_region south              ;# spares start from its upper rows, clear of the pins
set spare_gate_cell sg13g2_slgcp_1
set spare_fanout_buffer sg13g2_buf_2     ;# takes a change's loads off a net at the fanout limit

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
set clock_tap_span_max 1400.0          ;# um of half perimeter of its registers past which a tap is a buf_16
set clock_engine_buffer sg13g2_buf_8   ;# beside each engine gate, which drives it alone
set clock_gate_drive_buffer sg13g2_buf_4  ;# beside a gate with a tree below it, which it drives alone
set clock_gate_root_buffer sg13g2_buf_16  ;# behind that buffer, the root of the tree
# Below the storage gates the tree builder aims under the constraints'
# 0.22 ns, as the sign-off's maximum RC adds about a tenth to the flow's
# slews there. Those gates are open in under 1% of the cycles, so the larger
# buffers cost little; on the running trees the same aim took 1.6 mW more.
set clock_slew_aim 0.18
# Estimated slow-corner slew at which the tree stage grows a clock driver.
# The hclk root's routed slew came out 0.05 ns over its estimate.
set clock_slew_tree {codec_clk 0.17 hclk 0.14}
# Placement-estimated slow-corner slew within which the tree stage takes a
# driver of the running trees one size smaller, to save its internal power.
set clock_slew_downsize {codec_clk 0.15 hclk 0.12}
set clock_downsizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set clock_upsizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_pad_buffer sg13g2_buf_2
set clock_cluster_size 8              ;# the kit's fanout limit holds on clock nets too
set clock_trunk_layers Metal4-Metal5
# Mean arrival of every branch at the tree stage, slow corner. The sign-off's
# parasitics put the latest register 0.55 ns after this mean in release 1.1
# (maximum RC and the kit's via resistance), so the target leaves the
# insertion delay about 50 ps under its 3.0 ns limit. The final revision's
# routed tree came out 0.067 ns later than the base's from a target
# 0.035 ns higher, so its target is 0.02 ns lower, and both give the
# frame-memory controller one mean.
set clock_branch_target [dict get {base 2.37 final 2.35 grade144 2.35} $layout_revision]
set clock_pad_delay 0.1                ;# first guess for one padding buffer, refined per branch
set clock_pad_step_min 0.05            ;# the least that one padding buffer adds
set clock_pad_round_max 4              ;# padding buffers a branch takes in one round
set sram_clock_lead [dict get {base 0.5 final 0.5 grade144 0.5} $layout_revision]   ;# SRAM clock pins ahead of their engine's registers
set sram_clock_buffer sg13g2_buf_8
# The flow's extraction reads setup about 0.25 ns better than the sign-off's
# maximum RC at the slow corner, so repairs keep that much in hand.
set setup_margin 0.3
set hold_margin 0.1                   ;# the SRAM inputs need it at the slow corner
set eco_hold_margin 0.05
set eco_setup_margin 0.1
set clock_slew_eco 0.19                 ;# extracted slow-corner slew reported after routing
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
