source flow/settings.tcl
source flow/adopt_cells.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Setup and hold are repaired on the global routes, hold in each mode as
# after the tree, and the routes of the nets that changed follow.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
foreach sdc [list $func_sdc $shift_sdc] {
    delete_clock [all_clocks]
    read_sdc $sdc
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin
}
delete_clock [all_clocks]
read_sdc $func_sdc
set_dont_use $hold_cells
adopt_added_cells
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
adopt_added_cells
detailed_placement
global_connect
check_placement
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]

# REPORTS
estimate_parasitics -global_routing
set report [open $reports/global_route.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %7.3f ns, tns %9.3f ns, hold wns %7.3f ns, tns %9.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report "antenna violations $antennas"
close $report
puts [exec cat $reports/global_route.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/grt_hold.rpt

write_db $results/5_1_grt.odb
