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
# after the floorplan. Latches and delay cells are left to the RTL and the
# layout. The only clock gate is the one with a test enable, which the layout
# ties to scan_en.
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_lgcp_1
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

# CLOCK GATING
# Registers that hold through a multiplexer get a clock gate on their enable
# instead, four to eight registers a gate, so that each gate drives its
# registers without a buffer under the fanout limit of eight (specification,
# Power). Port registers stay on the ungated tree, so that their arrival can
# be held near the mean: they are found as the layout's clock check finds
# them, from the budgeted ports.
set budgeted [get_ports {fm_* rnd_* pnl_* h* irq}]
set port_registers {}
foreach cell [concat \
    [get_fanin -to [get_ports $budgeted -filter "direction == output"] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports $budgeted -filter "direction == input"] -endpoints_only -only_cells]] {
    if {[get_property $cell ref_name] eq "register"} { lappend port_registers [regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] ""] }
}
set port_registers [lsort -unique $port_registers]
set file [open $out/port_registers.txt w]
puts $file [join $port_registers \n]
close $file
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except $port_registers

synthesize -stages $out/stages
write_register_record $out/registers.tsv
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist -flat -paths $out/synth.v
