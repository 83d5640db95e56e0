lassign $argv out top sdc
set sources [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_2P_256x32_c2_bm_bist

# LIBRARIES
# The standard cells come first because the first library sets the units.
# Cells and technology are the layout platform's views, as in the layout and
# the sign-off.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef

# CELLS
# Only flops with a scan twin are used, because the layout swaps the twins in
# after the floorplan. Latches, delay cells and clock gates are left to the
# RTL and the layout.
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name, polarity and place, so the
# sign-off's register comparison and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count 8

# HIERARCHY
# The units stay apart so that each cell name carries its unit's path, which
# the floorplan uses to put every engine in its own region.
set_keep_hierarchy {fbc_distributor fbc_encoder fbc_decoder fbc_fm_merge fbc_fm_split fbc_collector fbc_ctrl fbc_ahb_regs}

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist -flat -paths $out/synth.v
