source flow/settings.tcl
source flow/handoff_corner.tcl
set netlist $handoff/${design}.v
set parasitics $handoff/${design}_${corner}.spef
set constraints $handoff/${design}_func_${corner}.sdc
foreach file [list $netlist $parasitics $constraints] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}

# STATED ARRIVAL
# The hand-off constraints open with the mean arrival that their port delays
# were moved to.
set stated ""
set source [open $constraints]
while {[gets $source line] >= 0 && [string match "#*" $line]} {
    regexp {^# codec_clk ([0-9.]+) ns$} $line -> stated
}
close $source
if {$stated eq ""} { puts "MISS $constraints states no codec_clk arrival"; exit 1 }

# FLAT DESIGN
foreach lib $corner_libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $parasitics
read_sdc $constraints

# CLOCK ARRIVALS
# The latest rising arrival at every codec_clk register, without the SRAM
# clock pins and the spare flops behind closed gates, as the layout's clock
# check takes it.
set arrivals {}
set unread {}
foreach pin [all_registers -clock [get_clocks codec_clk] -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *_CLK $name]} continue
    set time [get_property $pin arrival_max_rise]
    if {[string match spare_* $name] && ($time eq "" || abs($time) > 1e9)} continue
    if {$time eq "" || abs($time) > 1e9} { lappend unread $name; continue }
    dict set arrivals $name $time
}
foreach name [lrange $unread 0 9] { puts "MISS $name has no clock arrival" }
if {[llength $unread]} { puts "MISS [llength $unread] register clock pins have no clock arrival"; exit 1 }
if {[dict size $arrivals] < 1000} { puts "MISS only [dict size $arrivals] codec_clk register clock pins were found"; exit 1 }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# PORT REGISTERS
# Registers that launch to an output or capture from an input of a budgeted
# interface, as the layout's clock check finds them.
set ports [get_ports {fm_* rnd_* pnl_* h* irq}]
set port_registers {}
foreach pin [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
}
foreach pin [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only] {
    if {![get_property $pin is_port]} { lappend port_registers [get_cells -of_objects $pin] }
}
set offsets {}
foreach cell $port_registers {
    set name "[get_full_name $cell]/CLK"
    if {[dict exists $arrivals $name]} { dict set offsets $name [expr {[dict get $arrivals $name] - $mean}] }
}
if {[dict size $offsets] < 100} { puts "MISS only [dict size $offsets] codec_clk port registers were found"; exit 1 }
set worst [lindex [lsort -real -decreasing -index 0 [lmap {name off} $offsets { list [expr {abs($off)}] $off $name }]] 0]

puts [format "codec_clk mean %.4f ns at %d register clock pins" $mean [dict size $arrivals]]
puts [format "codec_clk stated %.4f ns" $stated]
puts [format "port registers %d, worst %+.4f ns at %s" [dict size $offsets] {*}[lrange $worst 1 2]]
