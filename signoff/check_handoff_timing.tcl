source flow/settings.tcl
source flow/handoff_corner.tcl
# The timer's reading of gates whose inputs carry one signal is set as the
# sign-off's timer reads them, by the hook that the build names (the
# hand-off timing section of the tools' README). The step fails without it.
source $::env(TIMING_HOOK)
set reports $::env(REPORTS)
set netlist $handoff/${design}.v
set parasitics $handoff/${design}_${corner}.spef
set constraints $handoff/${design}_func_${corner}.sdc
foreach file [list $netlist $parasitics $constraints] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}

# FLAT DESIGN
# The routed netlist is linked from the corner's Liberty alone. The driving
# cells are left out as for the model, and so are the exceptions with -to or
# -through, which the model cannot carry.
foreach lib $corner_libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $parasitics
set source [open $constraints]
set target [open $reports/check_handoff_${corner}.sdc w]
set skipped {}
set statement ""
while {[gets $source line] >= 0} {
    append statement $line "\n"
    if {[string index $line end] eq "\\"} continue
    if {[string match set_driving_cell* $statement]} {
        set statement ""
        continue
    }
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)} $statement] && [regexp -- {-to|-through} $statement]} {
        lappend skipped [string map {"\\\n" ""} [string trim $statement]]
        set statement ""
        continue
    }
    puts -nonewline $target $statement
    set statement ""
}
close $source
close $target
read_sdc $reports/check_handoff_${corner}.sdc
foreach line $skipped { puts "not in the model: $line" }

# PORT FIGURES
# Setup and hold at an input are the data delay from the port to each
# register, less or plus the register's clock arrival, with the library
# margin, which is the form the model gives them. Clock-to-output is the arrival at the output with
# the clock edge at the clock port.
set table [open $reports/check_handoff_${corner}.csv w]
puts $table "port,arc,clock,edge,value_ns,path"
proc clock_arrival {pin kind} {
    set time [get_property $pin arrival_${kind}_rise]
    if {$time eq "" || abs($time) > 1e9} { error "no clock arrival at [get_full_name $pin]" }
    return $time
}
set clocks [get_ports {codec_clk hclk}]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {codec_clk hclk}} continue
    foreach edge {rise fall} {
        foreach kind {max min} arc {setup hold} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay $kind -group_path_count 100000 -endpoint_path_count 1] {
                set clock [get_property $end endpoint_clock]
                set clock_pin [get_property $end endpoint_clock_pin]
                if {$clock eq "" || $clock_pin eq ""} continue
                set clock [get_name $clock]
                set points [get_property $end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set margin [expr {[$end margin] * 1e9}]
                if {$arc eq "setup"} {
                    set value [expr {$data + $margin - [clock_arrival $clock_pin min]}]
                } else {
                    set value [expr {[clock_arrival $clock_pin max] + $margin - $data}]
                }
                if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $value [get_full_name [get_property $end endpoint]]]
                }
            }
            dict for {clock figure} $worst {
                puts $table [format "%s,%s,%s,%s,%.5f,%s" $name $arc $clock $edge {*}$figure]
            }
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach kind {max min} arc {output_max output_min} {
            foreach end [find_timing_paths -${edge}_to $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $end startpoint_clock]
                if {$clock eq ""} continue
                puts $table [format "%s,%s,%s,%s,%.5f,%s" $name $arc [get_name $clock] $edge \
                    [get_property $end arrival] [get_full_name [get_property $end startpoint]]]
            }
        }
    }
}
close $table

# INSERTION DELAY
foreach clock {codec_clk hclk} {
    set times [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] { get_property $pin arrival_max_rise }]
    puts [format "insertion delay %-9s %.3f to %.3f ns at %d clock pins" $clock \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
