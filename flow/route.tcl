source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers

# FILL
# Plain fill cells only, placed before the detailed route. Decap cells break
# the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $route_seed -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# The database is written before extraction, which drops the router's patches.
write_db $results/5_2_route.odb

# TIMING ON EXTRACTED WIRES
# Each mode is read with its own clocks. A clock that stays defined keeps its
# period, because the constraints create each clock only once.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
set report [open $reports/route.rpt w]
foreach sdc [list $func_sdc $shift_sdc] mode {func shift} {
    delete_clock [all_clocks]
    read_sdc $sdc
    foreach corner {slow fast} {
        puts $report [format "%-5s %-5s setup wns %7.3f ns, tns %9.3f ns, hold wns %7.3f ns, tns %9.3f ns" $mode $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}
delete_clock [all_clocks]
read_sdc $func_sdc
puts $report "router markers $markers, antenna violations $antennas"
close $report
puts [exec cat $reports/route.rpt]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/route_hold.rpt
