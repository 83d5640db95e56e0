# CLOCKS
# Each clock is created once only. Redefining a clock drops the port delays
# that refer to it, and the timer fails later on their reference pins.
if {[llength [get_clocks -quiet codec_clk]] == 0} {
    create_clock -name codec_clk -period 40.0 [get_ports codec_clk]
}
if {[llength [get_clocks -quiet hclk]] == 0} {
    create_clock -name hclk -period 40.0 [get_ports hclk]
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
# Scan shift: every flop loads its scan input, every clock gate is open and
# test_mode takes the reset synchronizers out of the reset paths.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set codec_outside [at_mean_arrival codec_clk]
set bus_outside [at_mean_arrival hclk]

# CODEC PORTS
set codec_inputs [get_ports {fm_wr_ready fm_rd_ready fm_rd_data[*] fm_rd_data_valid rnd_data[*] rnd_valid rnd_sof pnl_ready scan_en test_mode}]
set codec_outputs [get_ports {fm_wr_valid fm_wr_addr[*] fm_wr_data[*] fm_rd_valid fm_rd_addr[*] rnd_ready pnl_data[*] pnl_valid pnl_sof}]
set_input_delay {*}$codec_outside -max 10.0 $codec_inputs
set_input_delay {*}$codec_outside -min 0.0 $codec_inputs
set_output_delay {*}$codec_outside -max 10.0 $codec_outputs
set_output_delay {*}$codec_outside -min 0.0 $codec_outputs

# AHB-LITE PORTS
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus_outside -max 10.0 $ahb_inputs
set_input_delay {*}$bus_outside -min 0.0 $ahb_inputs
set_output_delay {*}$bus_outside -max 10.0 $ahb_outputs
set_output_delay {*}$bus_outside -min 0.0 $ahb_outputs

# SCAN CHAINS
# Chains 0 to 6 shift on codec_clk and chain 7 on hclk.
set codec_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set codec_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$codec_outside -max 10.0 $codec_scan_in
set_input_delay {*}$codec_outside -min 0.0 $codec_scan_in
set_output_delay {*}$codec_outside -max 10.0 $codec_scan_out
set_output_delay {*}$codec_outside -min 0.0 $codec_scan_out
set_input_delay {*}$bus_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# codec_rst_n reaches every codec register through the test_mode bypass and
# is held inactive while a chain shifts. The bound keeps its assertion within
# a quarter of the shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports codec_rst_n]
set_false_path -hold -from [get_ports codec_rst_n]

# The clocks stay asynchronous in shift. No chain mixes them, and the paths
# between them are those of the functional crossings in the register bank.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks codec_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks codec_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks codec_clk]
set_false_path -hold -from [get_clocks codec_clk] -to [get_clocks hclk]

# hresetn reaches the codec side only through the synchronizer of the link
# reset. Its bound is its 10 ns input budget plus a quarter of the period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks codec_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks codec_clk]
