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
read_sdc $shift_sdc
read_spef $parasitics

set misses 0
proc miss {text} { incr ::misses; puts "MISS $text" }

# SCAN ENABLE AND TEST MODE TREES
# Both modes hold scan_en and test_mode by case analysis, so neither tree is
# timed there. Here the case analysis is lifted in shift mode, and each port
# is timed with its 10 ns input budget to every register, gate and reset pin
# that it reaches within the 40 ns shift cycle. The bound is set on the port
# itself, ahead of the bounds between the clocks, because each port serves
# registers of both clocks and the tester drives it from the shift cycle.
set shift_period 40.0
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_max_delay $shift_period -from [get_ports $port]
    set loads [get_fanout -from [get_ports $port] -endpoints_only]
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $loads] || ![llength $paths]} { miss "$port reaches no timed endpoint"; continue }
    set path [lindex $paths 0]
    set arrival [get_property $path arrival]
    set slack [get_property $path slack]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    puts [format "%-10s %6d endpoints, tree delay %.3f ns to %s, slack %+.3f ns against the shift cycle" \
        $port [llength $loads] [expr {$arrival - $start}] [get_full_name [get_property $path endpoint]] $slack]
    if {$slack < 0} { miss [format "%s tree misses the shift cycle by %.3f ns" $port [expr {-$slack}]] }
    set_case_analysis 1 [get_ports $port]
}
puts "$misses misses"
exit [expr {$misses > 0}]
