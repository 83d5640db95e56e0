source flow/settings.tcl
source flow/handoff_corner.tcl
set mode $::env(MODE)
set constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
set layout $::env(RESULTS)/6_final.def
set parasitics_dir [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne "" ? $::env(SPEF_DIR) : "build/signoff/$design-$revision/parasitics"}]
set parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "$parasitics_dir/$corner.spef"}]

foreach file [list $layout $parasitics] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $corner_libs { read_liberty $lib }
read_def $layout
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics

# LIMITS
# The clock path limits as the timer holds them, taken from the constraints
# that it writes back, so that the SDC stays the one place that sets them.
set written $::env(REPORTS)/check_clock_slew_${mode}_$corner.sdc
write_sdc $written
set source [open $written]
set limits {}
while {[gets $source line] >= 0} {
    if {![regexp {^set_max_transition\s.*-clock_path} $line]} continue
    if {![regexp {\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value names]} {
        puts "MISS unread limit: $line"
        exit 1
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
    }
}
close $source
set unlimited [lmap clock {codec_clk hclk} { if {[dict exists $limits $clock]} continue; set clock }]
if {[llength $unlimited]} {
    puts "MISS no clock path transition limit for [join $unlimited { and }] in $constraints"
    exit 1
}

set misses 0
proc miss {text} { incr ::misses; puts "MISS $text" }

# CLOCK NETWORK
# Every pin on a net that a clock reaches through buffers, inverters, gates
# and muxes, drivers and loads alike, down to the register and SRAM clock
# pins.
set registers [llength [all_registers -clock_pins]]
set checked {}
foreach clock {codec_clk hclk} {
    set limit [dict get $limits $clock]
    set count 0
    set worst {0 none}
    foreach net [sta::find_clk_nets [get_clocks $clock]] {
        set found [get_nets -quiet [$net getName]]
        if {[llength $found] != 1} {
            miss "clock net [$net getName] is not found by name"
            continue
        }
        set pins [get_pins -of_objects $found]
        foreach port [$net getBTerms] { lappend pins [get_ports [$port getName]] }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $checked $clock,$name]} continue
            dict set checked $clock,$name 1
            incr count
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
            if {$slew > $limit} { miss [format "%s slew %.3f ns over %.3f ns (%s, %s, %s)" $name $slew $limit $clock $mode $corner] }
        }
    }
    puts [format "clock slew %-5s %-16s %-9s %6d pins, worst %.3f ns at %s, limit %.3f ns" \
        $mode $corner $clock $count {*}$worst $limit]
}

# REGISTERS
# Each clocked register and SRAM clock pin must be among the pins above.
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        set name [get_full_name $pin]
        if {![dict exists $checked [get_name $clock],$name]} { miss "$name is clocked by [get_name $clock] but was not reached" }
    }
}

set total [dict size $checked]
if {$total < $registers} { miss "only $total clock network pins were found for $registers register clock pins" }
puts [format "clock slew %-5s %-16s %d pins, %d register clock pins, %d misses" $mode $corner $total $registers $misses]
if {$misses} { exit 1 }
