source flow/settings.tcl

# INPUTS
# A routed layout with one corner's parasitics, or a stage's database with
# the placement estimate, and a functional SDC, which may be another
# grade's than the layout was built for.
set corner $::env(CORNER)
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib]
set libs [dict get [list slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs] $corner]
set sdc $::env(CLASS_SDC)
set database [expr {[info exists ::env(CLASS_DB)] ? $::env(CLASS_DB) : ""}]
set spef [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set inputs [list $sdc]
if {$database eq ""} { lappend inputs $::env(RESULTS)/6_final.def $spef }
foreach file [concat $inputs $database] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}
if {$database ne ""} {
    foreach lib $libs { read_liberty $lib }
    read_db $database
    set_layer_parasitics
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    foreach lib $libs { read_liberty $lib }
    read_def $::env(RESULTS)/6_final.def
}
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# CLASSES
# Each failing endpoint goes to the first class that matches. Port classes
# look at the start or end point, the rest at the register or pin names.
proc path_class {start end start_clock end_clock} {
    if {[string match */GATE $end]} { return "clock-gate enables" }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return "crossings" }
    if {[regexp {^fm_(wr|rd)_ready$} $start]} { return "frame-memory ready fan-back" }
    if {[regexp {^fm_} $start]} { return "frame-memory port in" }
    if {[regexp {^fm_} $end]} { return "frame-memory port out" }
    if {[regexp {^rnd_} $start] || [regexp {^rnd_} $end]} { return "renderer port" }
    if {[regexp {^pnl_} $start] || [regexp {^pnl_} $end]} { return "panel port" }
    if {[string match *u_macro* $start]} { return "SRAM read" }
    if {[string match *u_macro* $end]} { return "SRAM write" }
    if {[regexp {u_loop_g\.pre_|\.g_diagonal|\.g_use_left} $end]} { return "G loop, predictor stage" }
    if {[regexp {u_loop_rb\.pre_|\.rb_diagonal|\.rb_use_left} $end]} { return "R/B loop, predictor stage" }
    if {[string match *u_loop_g.* $end]} { return "G loop" }
    if {[string match *u_loop_rb.* $end]} { return "R/B loop" }
    if {[string match u_ctrl.* $start] && ![string match u_ctrl.* $end]} { return "control across the die" }
    if {[string match *u_rate_control* $end]} { return "rate control" }
    if {[string match *u_unpacker* $end]} { return "unpackers" }
    if {[string match *u_packer* $end]} { return "packers" }
    if {[string match *u_group_builder* $end]} { return "group builders" }
    if {[string match *u_window_* $end]} { return "line windows" }
    if {[string match u_fm_merge* $end]} { return "frame-memory merge" }
    if {[string match u_fm_split* $end]} { return "frame-memory split" }
    return "other"
}

# FAILING ENDPOINTS
set limit [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 200000}]
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
set total 0
array set count {}
array set worst {}
array set worst_end {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]
    set class [path_class $start $end $start_clock $end_clock]
    incr total
    if {![info exists count($class)]} {
        set count($class) 0
        set worst($class) $slack
        set worst_end($class) $path_end
        set tns($class) 0.0
    }
    incr count($class)
    set tns($class) [expr {$tns($class) + $slack}]
    set group [regsub -all {\[[0-9]+\]} [regsub {\$.*} $end {}] {}]
    set group_start [regsub -all {\[[0-9]+\]} [regsub {\$.*} $start {}] {}]
    set key "$class|$group_start -> $group"
    if {![info exists groups($key)]} { set groups($key) [list 0 $slack] }
    lset groups($key) 0 [expr {[lindex $groups($key) 0] + 1}]
}

# REPORT
puts "failing setup endpoints at $corner under [file tail $sdc]: $total"
puts [format "%-28s %8s %9s %10s" class endpoints "WNS ns" "TNS ns"]
foreach class [lsort [array names count]] {
    puts [format "%-28s %8d %+9.3f %+10.1f" $class $count($class) $worst($class) $tns($class)]
}
puts "\nregister groups by class (start -> end: endpoints, worst slack)"
foreach key [lsort [array names groups]] {
    lassign [split $key |] class pair
    puts [format "  %-24s %s: %d, %+.3f" $class $pair {*}$groups($key)]
}
foreach class [lsort [array names count]] {
    puts "\nWORST PATH: $class"
    set path_end $worst_end($class)
    report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
