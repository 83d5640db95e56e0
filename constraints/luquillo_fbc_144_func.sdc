# CLOCKS
# Each clock is created once only. Redefining a clock drops the port delays
# that refer to it, and the timer fails later on their reference pins.
if {[llength [get_clocks -quiet codec_clk]] == 0} {
    create_clock -name codec_clk -period 6.20 [get_ports codec_clk]
}
if {[llength [get_clocks -quiet hclk]] == 0} {
    create_clock -name hclk -period 20.0 [get_ports hclk]
}
set_clock_uncertainty -setup 0.22 [get_clocks codec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks codec_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# CLOCK TRANSITION
# Every pin of both trees, clock gates included. The register pins' 150 ps
# at the typical corner is 0.22 ns at the slow one, where the limit binds
# (specification, Clock tree).
set_max_transition 0.22 -clock_path [get_clocks {codec_clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan muxes pass functional data and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Each codec budget keeps its released share of the period (frame memory
# 65%, renderer 40.3%, panel 45%), rounded up to 10 ps.
source /opt/signoff/sdc.tcl
set codec_outside [at_mean_arrival codec_clk]
set bus_outside [at_mean_arrival hclk]

# FRAME MEMORY
set fm_inputs [get_ports {fm_wr_ready fm_rd_ready fm_rd_data[*] fm_rd_data_valid}]
set fm_outputs [get_ports {fm_wr_valid fm_wr_addr[*] fm_wr_data[*] fm_rd_valid fm_rd_addr[*]}]
set_input_delay {*}$codec_outside -max 4.04 $fm_inputs
set_input_delay {*}$codec_outside -min 0.0 $fm_inputs
set_output_delay {*}$codec_outside -max 4.04 $fm_outputs
set_output_delay {*}$codec_outside -min 0.0 $fm_outputs

# RENDERER
set rnd_inputs [get_ports {rnd_data[*] rnd_valid rnd_sof}]
set_input_delay {*}$codec_outside -max 2.50 $rnd_inputs
set_input_delay {*}$codec_outside -min 0.0 $rnd_inputs
set_output_delay {*}$codec_outside -max 2.50 [get_ports rnd_ready]
set_output_delay {*}$codec_outside -min 0.0 [get_ports rnd_ready]

# PANEL
set pnl_outputs [get_ports {pnl_data[*] pnl_valid pnl_sof}]
set_input_delay {*}$codec_outside -max 2.80 [get_ports pnl_ready]
set_input_delay {*}$codec_outside -min 0.0 [get_ports pnl_ready]
set_output_delay {*}$codec_outside -max 2.80 $pnl_outputs
set_output_delay {*}$codec_outside -min 0.0 $pnl_outputs

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus_outside -max 9.0 $ahb_inputs
set_input_delay {*}$bus_outside -min 0.0 $ahb_inputs
set_output_delay {*}$bus_outside -max 9.0 $ahb_outputs
set_output_delay {*}$bus_outside -min 0.0 $ahb_outputs

# TEST
# Chains 0 to 6 shift on codec_clk and chain 7 on hclk. Their functional
# budget is half the codec period.
set codec_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set codec_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set codec_test_inputs [concat $codec_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$codec_outside -max 3.10 $codec_test_inputs
set_input_delay {*}$codec_outside -min 0.0 $codec_test_inputs
set_output_delay {*}$codec_outside -max 3.10 $codec_scan_out
set_output_delay {*}$codec_outside -min 0.0 $codec_scan_out
set_input_delay {*}$bus_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# codec_rst_n asserts asynchronously and is released through the reset
# synchronizers. The bound keeps its assertion within one codec cycle.
set_max_delay 6.20 -ignore_clock_latency -from [get_ports codec_rst_n]
set_false_path -hold -from [get_ports codec_rst_n]

# The clocks are asynchronous and every path between them ends in the
# register bank, at a synchronizer's first stage or at a register loaded from
# data that the toggle handshake holds for at least two cycles of the
# receiving clock. One codec cycle bounds the skew between those bits.
set_max_delay 6.20 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks codec_clk]
set_max_delay 6.20 -ignore_clock_latency -from [get_clocks codec_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks codec_clk]
set_false_path -hold -from [get_clocks codec_clk] -to [get_clocks hclk]

# hresetn reaches the codec side only through the synchronizer of the link
# reset. Its bound is the 9 ns that the bus leaves it plus one codec cycle.
set_max_delay 15.20 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks codec_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks codec_clk]
