source flow/settings.tcl
source flow/handoff_corner.tcl
set reports $::env(REPORTS)
set mode $::env(MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(RESULTS)/6_final.odb
read_spef $handoff/${design}_${corner}.spef
set ::clock_tree_built 1
read_sdc $sdc

# CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the registers, which
# the project's constraints take from a reference register. Here that
# arrival is measured at this corner and written into each port delay.
set arrival {}
foreach clock {codec_clk hclk} {
    dict set arrival $clock [mean_clock_arrival $clock]
    puts [format "mean arrival %-9s %.4f ns" $clock [dict get $arrival $clock]]
}
write_sdc -digits 4 $reports/handoff_${mode}_${corner}.sdc

# STAND-ALONE CONSTRAINTS
set source [open $reports/handoff_${mode}_${corner}.sdc]
set target [open $handoff/${design}_${mode}_${corner}.sdc w]
puts $target "# $mode mode at $corner, port delays from the mean clock arrival:"
dict for {clock time} $arrival { puts $target [format "# %s %.4f ns" $clock $time] }
set moved 0
while {[gets $source line] >= 0} {
    if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} continue
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
            $line -> direction delay clock middle ports]} {
        set shift [expr {$direction eq "input" ? [dict get $arrival $clock] : -[dict get $arrival $clock]}]
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $direction [expr {$delay + $shift}] $clock $middle $ports]
        incr moved
    }
    if {[string match "*-reference_pin*" $line]} { error "reference pin left in: $line" }
    puts $target $line
}
close $source
close $target
puts "port delays moved to the mean arrival: $moved"
