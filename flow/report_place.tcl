source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/3_3_place.odb
read_sdc $func_sdc
set_layer_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETUP AT THE SLOW CORNER
# The SDC sets the 5% derates and the specification's uncertainties.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -to [all_outputs] -digits 3 >> $reports/place_setup.rpt
report_checks -path_delay max -from [all_inputs] -digits 3 >> $reports/place_setup.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# UTILIZATION BY REGION
# Standard cells over the free rows of each region, and over the core outside
# the SRAMs.
proc box_area {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])} }
set macro_area 0.0
set cell_area 0.0
set region_cells {}
set region_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    set group [$inst getGroup]
    set name [expr {$group eq "NULL" ? "outside" : [$group getName]}]
    dict incr region_cells $name
    dict set region_area $name [expr {([dict exists $region_area $name] ? [dict get $region_area $name] : 0.0) + $area}]
}
set core_area [box_area [$block getCoreArea]]
set report [open $reports/place_summary.rpt w]
puts $report [format "setup wns %.3f ns, tns %.3f ns" $wns $tns]
puts $report [format "core %.2f x %.2f um, utilization %.2f%% outside the SRAMs" \
    [expr {[[$block getCoreArea] dx] / double($dbu)}] [expr {[[$block getCoreArea] dy] / double($dbu)}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] { set area [expr {$area + [box_area $box]}] }
    set name [$region getName]
    puts $report [format "region %-8s %6d cells, density %.1f%%" $name [dict get $region_cells $name] \
        [expr {100 * [dict get $region_area $name] / $area}]]
}
puts $report [format "outside    %6d cells, %.0f um2" [dict get $region_cells outside] [expr {[dict get $region_area outside] / $dbu / $dbu}]]

# SPARE CELLS
# By cluster region (the register bank's clusters as bank) and by kind.
set spare_regions {}
set spare_kinds {}
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> region]} continue
    set master [$inst getMaster]
    dict incr spare_regions $region
    dict incr spare_kinds [$master getName]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "spare cells %d, %.0f um2, %.2f%% of the standard-cell area" [tcl::mathop::+ {*}[dict values $spare_regions]] \
    $spare_area [expr {100 * $spare_area * $dbu * $dbu / $cell_area}]]
puts $report "spare cells by region: [join [lmap {name count} $spare_regions { set _ "$name $count" }] {, }]"
puts $report "spare cells by kind: [join [lmap {name count} [lsort -stride 2 $spare_kinds] { set _ "[string map {sg13g2_ {}} $name] $count" }] {, }]"
close $report
puts [exec cat $reports/place_summary.rpt]
