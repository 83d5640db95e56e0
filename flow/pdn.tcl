source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_2_scan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps east to west and TopMetal1 straps north to
# south, which are the block's supply pins. Each Metal5 strap lies over a
# Metal1 rail of its own net, so no stack of the other net passes through it.
# VSS rails sit on even row boundaries and VDD rails on odd ones, so with a
# pitch of an even number of rows and the VDD straps half a pitch (an odd
# number of rows) above the VSS straps, both nets fall on their own rails.
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set m5_strap_pitch [expr {$m5_strap_rows * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {2 * $row_height}] \
    -starts_with GROUND
# The TopMetal1 straps, VSS first, are centred on the core so that both
# edges keep the same margin.
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set half_pitch [expr {$tm1_strap_pitch / 2}]
set tm1_strap_offset [expr {round(($core_width - floor(($core_width - $tm1_strap_width) / $half_pitch) * $half_pitch) / 2 * 100) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -spacing [expr {$half_pitch - $tm1_strap_width}] -offset $tm1_strap_offset -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4 -max_rows 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The core's Metal5 straps pass over each SRAM, whose supply pins run north
# to south on Metal4, and join them where they cross.
define_pdn_grid -name sram -macro -cells $macro_master -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# RAIL TAPS UNDER THE METAL5 STRAPS
# The grid generator joins a rail to the Metal5 strap that runs along it by a
# single via array. That array is replaced by stacks at every TopMetal1 strap
# of the net, as on the other rails, so that no rail is fed from one point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack [lmap name {via1_2 via2_3 via3_4 via4_5} {
    $block findVia "${name}_[expr {round($tm1_strap_width * $dbu)}]_[expr {round($rail_width * $dbu)}]_1_5_410_410"
}]
if {"" in $stack} { error "rail tap: the grid has no stack via of [expr {round($tm1_strap_width * $dbu)}] by [expr {round($rail_width * $dbu)}]" }
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set columns {}
    set swire [lindex [$net getSWires] 0]
    foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $layer {
            Metal1 { dict lappend rails $y [list [$box xMin] [$box xMax]] }
            Metal5 { if {[$box getDY] == round($m5_strap_width * $dbu)} { lappend straps $y } }
            TopMetal1 { lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
    }
    set removed 0
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} continue
        if {[string match {via[1-4]_[2-5]_*_1_4_410_410} [$via getName]]} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    set added 0
    foreach y [lsort -unique -integer $straps] {
        if {![dict exists $rails $y]} continue
        foreach x [lsort -unique -integer $columns] {
            foreach span [dict get $rails $y] {
                lassign $span left right
                if {$x - $left < $tm1_strap_width * $dbu || $right - $x < $tm1_strap_width * $dbu} continue
                foreach via $stack { odb::dbSBox_create $swire $via $x $y STRIPE }
                incr added
            }
        }
    }
    puts "rail taps $net_name: $added stacks added, $removed single arrays removed"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
