source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS)/6_final.def"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(RESULTS)/6_final.spef"}]
set insertion_max 3.0                 ;# at every register and SRAM clock pin, slow corner
set port_skew_max 0.3                 ;# port registers against the mean of their clock's registers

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
proc arrival {pin} { get_property $pin arrival_max_rise }

# INSERTION DELAY
# The latest rising arrival at each register clock pin and each SRAM clock
# pin, from the clock port at time zero.
set clock_pins {}
foreach clock {codec_clk hclk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] { dict set clock_pins [get_full_name $pin] $clock }
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ne $macro_master} continue
    foreach name {A_CLK B_CLK} { dict set clock_pins "[get_full_name $cell]/$name" codec_clk }
}
if {[dict size $clock_pins] < 1000} { miss "only [dict size $clock_pins] clock pins were found" }
# Spare flops sit behind spare clock gates whose enable is tied low, so in
# function no clock reaches them. Every other clock pin must have one.
set latest {}
set arrivals {}
set spares 0
dict for {name clock} $clock_pins {
    set time [arrival [get_pins $name]]
    if {[string match spare_* $name] && ($time eq "" || abs($time) > 1e9)} { incr spares; continue }
    if {$time eq "" || abs($time) > 1e9} { miss "$name has no clock arrival"; continue }
    dict set arrivals $name $time
    if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} { dict set latest $clock [list $time $name] }
    if {$time > $insertion_max} { miss [format "%s at %.3f ns, over %.1f ns" $name $time $insertion_max] }
}
dict for {clock worst} $latest {
    puts [format "insertion delay %-9s %.3f ns at %s" $clock {*}$worst]
}
puts "spare flops behind closed gates, not clocked in function: $spares"

# PORT REGISTERS
# Registers that launch to an output or capture from an input of a budgeted
# interface, against the mean arrival at all registers of their clock.
set ports [get_ports {fm_* rnd_* pnl_* h* irq}]
set port_registers {}
foreach pin [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
}
foreach pin [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
}
set means {}
foreach clock {codec_clk hclk} {
    set times [lmap {name time} $arrivals { if {[dict get $clock_pins $name] eq $clock && ![string match *_CLK $name]} { set time } else continue }]
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set checked {}
set worst {}
foreach cell $port_registers {
    set name "[get_full_name $cell]/CLK"
    if {[dict exists $checked $name] || ![dict exists $arrivals $name]} continue
    set clock [dict get $clock_pins $name]
    set off [expr {[dict get $arrivals $name] - [dict get $means $clock]}]
    dict set checked $name $off
    if {![dict exists $worst $clock] || abs($off) > abs([lindex [dict get $worst $clock] 0])} { dict set worst $clock [list $off $name] }
    if {abs($off) > $port_skew_max} { miss [format "%s is %+.3f ns off the mean of %s" $name $off $clock] }
}
if {[dict size $checked] < 100} { miss "only [dict size $checked] port registers were found" }
dict for {clock off} $worst {
    puts [format "port registers %-9s mean %.3f ns, worst %+.3f ns at %s" $clock [dict get $means $clock] {*}$off]
}
puts "[dict size $checked] port registers, [dict size $arrivals] clock pins, $misses misses"
if {$misses} { exit 1 }
