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
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layer_parasitics
read_spef $results/5_2_route.spef
set_thread_count $place_threads
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MISSES
# Setup and hold of each mode at both corners on the extracted wires, and
# the router's markers. The ECO runs only where one of them fails. Hold
# counts as missed below the ECO's hold margin, because the sign-off's
# minimum RC reads a port's hold up to 0.04 ns lower than this extraction
# (run 6: +0.032 here, -0.007 ns in the sign-off). Setup counts as missed
# below its own margin for the same reason at maximum RC (run 9: +0.043 here,
# -0.011 ns in the sign-off).
proc misses {} {
    set found {}
    foreach sdc [list $::func_sdc $::shift_sdc] mode {func shift} {
        delete_clock [all_clocks]
        read_sdc $sdc
        foreach corner {slow fast} {
            foreach kind {max min} {
                set slack [sta::worst_slack -$kind -corner $corner]
                if {$slack < ($kind eq "min" ? $::eco_hold_margin : $::eco_setup_margin)} { lappend found [format "%s %s %s %.3f" $mode $corner $kind $slack] }
            }
        }
    }
    delete_clock [all_clocks]
    read_sdc $::func_sdc
    return $found
}

# CLOCK SLEW
# Clock nets whose pins pass the aim on the extracted wires at the slow
# corner are reported. The sign-off's maximum RC reads these slews about a
# tenth higher, against the constraints' 0.22 ns. Their drivers are sized
# at the tree stage: upsized here, on the routed layout, they left a net
# elsewhere partly routed with no router marker (run 12).
proc slow_clock_nets {} {
    set found {}
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            set worst 0.0
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $::clock_slew_eco} { dict set found [$net getName] $worst }
        }
    }
    return $found
}

detailed_route -check_only -output_drc $reports/eco_drc_before.rpt
set markers [detailed_route_num_drvs]
set before [misses]
set timing_misses [llength $before]

puts "misses before the ECO: [expr {[llength $before] ? [join $before {; }] : {none}}], router markers $markers"

if {[llength $before] || $markers} {
    # ECO
    # The cells in place are locked, so that only new and resized cells move.
    # Hold is repaired in each mode as before, with a smaller margin because
    # the wires are extracted now, and every net that changed is routed again
    # from what is left of its wires.
    remove_fillers
    set locked [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst getName } else continue }]
    foreach name $locked { [$block findInst $name] setPlacementStatus LOCKED }
    global_route -start_incremental

    # Timing is repaired only where it missed. A repair of hold with nothing
    # missing still pads every narrow endpoint, about 1,000 buffers.
    if {$timing_misses} {
        # Hold cells on paths that now miss setup were placed for an earlier
        # state of the logic. They are taken out and hold is repaired again after
        # setup, which puts back only what the paths need now.
        set late_holds {}
        foreach end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                if {[get_property $pin direction] ne "output" || [get_property $inst ref_name] ni [concat $hold_cells $hold_buffers]} continue
                if {[string match hold* [get_full_name $inst]]} { dict set late_holds [get_full_name $inst] 1 }
            }
        }
        puts "hold cells on late paths: [dict size $late_holds]"
        if {[dict size $late_holds]} { remove_buffers {*}[get_cells [dict keys $late_holds]] }
        repair_timing -setup -setup_margin $setup_margin
        unset_dont_use $hold_cells
        foreach sdc [list $func_sdc $shift_sdc] {
            delete_clock [all_clocks]
            read_sdc $sdc
            repair_timing -hold -hold_margin $eco_hold_margin
        }
        delete_clock [all_clocks]
        read_sdc $func_sdc
        set_dont_use $hold_cells
    }
    adopt_added_cells
    detailed_placement
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    global_route -end_incremental
    lassign [split $routing_layers -] bottom top
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -or_seed $route_seed -verbose 1
    filler_placement $fill_cells
    global_connect
    set markers [detailed_route_num_drvs]
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set after [misses]
set slow_after [slow_clock_nets]
set report [open $reports/eco.rpt w]
puts $report "misses before: [expr {[llength $before] ? [join $before {; }] : {none}}]"
puts $report "misses after: [expr {[llength $after] ? [join $after {; }] : {none}}]"
puts $report "router markers $markers, antenna violations [check_antennas]"
puts $report "clock nets over [format %.2f $clock_slew_eco] ns of slew at slow: [join [lmap {name slew} $slow_after { format "%s %.3f" $name $slew }] {, }]"
close $report
puts [exec cat $reports/eco.rpt]
