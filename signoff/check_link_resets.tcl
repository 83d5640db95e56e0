source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS)/6_final.def"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS)/6_final.spef"}]

foreach file [list $layout $parasitics] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $layout
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $parasitics

set misses 0
proc miss {text} { incr ::misses; puts "MISS $text" }

# CLEAR PATHS
# codec_rst_n clears the register bank's end of the crossings just after an
# hclk edge, through the clear pins of its registers, from the link reset
# synchronizer. The timer leaves paths through clear pins out by default, so
# they are timed here with those arcs on: from the synchronizer's second
# stage, through each clear pin and on to every register input and output
# that follows, within one hclk cycle.
sta::set_preset_clr_arcs_enabled 1
foreach {synchronizer clock} {u_host_link_reset_sync hclk} {
    set stage [get_cells -quiet "$synchronizer.second_stage*"]
    if {[llength $stage] != 1} {
        miss "[llength $stage] cells match $synchronizer.second_stage"
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -from $stage -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set through 0
        set worst {}
        foreach path $paths {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[string match */RESET_B $name] || [string match */SET_B $name]} continue
            incr through
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                miss "$synchronizer to $name has no $delay slack"
                continue
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
            if {$slack < 0} { miss [format "%s to %s %s slack %.3f ns" $synchronizer $name $delay $slack] }
        }
        if {!$through} {
            miss "no path from $synchronizer through a clear pin to a register input ($delay)"
            continue
        }
        puts [format "link reset %-24s %-9s %s: %4d endpoints through clear pins, worst slack %.3f ns at %s" \
            $synchronizer $clock $delay $through {*}$worst]
    }
}
puts "link resets: $misses misses"
if {$misses} { exit 1 }
