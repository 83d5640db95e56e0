source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS)/6_final.def"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : $::env(NETLIST)}]

foreach file [list $layout $netlist] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} { incr ::misses; puts "MISS $text" }
proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# OUTLINE
# The core is about twice as wide as it is high, and the base netlist takes
# the set share of it outside the SRAMs, each flop at the size of its scan
# twin. The placed cells are reported beside it, without fill.
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        set placed_area [expr {$placed_area + [area $master]}]
    }
}
set twins {}
foreach {plain scan} $scan_swaps { dict set twins $plain $scan }
set netlist_area 0.0
set source [open $netlist]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s} $line -> cell]} continue
    if {[dict exists $twins $cell]} { set cell [dict get $twins $cell] }
    set netlist_area [expr {$netlist_area + [area [$db findMaster $cell]]}]
}
close $source
set free [expr {$width * $height - $macro_area}]
set used [expr {100 * $netlist_area / $free}]
puts [format "core %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
puts [format "utilization %.2f%% by the netlist, %.2f%% as placed without fill" $used [expr {100 * $placed_area / $free}]]
# The outline was fixed at RTL freeze from the netlist of that time at the
# set utilization. Clock gating took the hold multiplexers out of later
# netlists, so they fill less of the same outline, and only a netlist that
# has outgrown it is a miss.
if {$used > 100 * $utilization + 1.0} { miss [format "utilization %.2f%% is over %.0f%% by more than 1" $used [expr {100 * $utilization}]] }
if {abs($width / $height - $aspect_ratio) > 0.1 * $aspect_ratio} { miss [format "aspect %.3f is not about %.1f" [expr {$width / $height}] $aspect_ratio] }

# PINS
# Frame-memory write pins on the west half of the north edge and read pins on
# the east half, renderer west, panel east, all else south, each on Metal2
# to Metal5. The supply pins are the TopMetal1 straps.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $boxes]} { miss "port $name has no pin"; continue }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { miss "supply pin $name on [[$box getTechLayer] getName]" }
        }
        continue
    }
    if {[llength $boxes] != 1} { miss "port $name has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { miss "port $name on $layer" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" \
        : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    switch -glob $name {
        fm_wr_* { set expected north; if {$x > $middle} { miss "$name lies on the east half" } }
        fm_rd_* { set expected north; if {$x < $middle} { miss "$name lies on the west half" } }
        rnd_* { set expected west }
        pnl_* { set expected east }
        default { set expected south }
    }
    if {$side ne $expected} { miss "port $name is on the $side side, not $expected" }
    dict incr sides $side
}
puts "signal pins by side: $sides"

# POWER GRID OVER THE ROWS
# Metal5 straps of both nets run across the whole core, each over a rail of
# its own net (VSS on even row boundaries, VDD on odd ones), at the set pitch
# from the first strap to the top of the core, so that no row lies further
# than one pitch from a strap of either net. A strap may stop short of the
# core's east and west edges at the outermost TopMetal1 strap of its net,
# which lies within one TopMetal1 pitch of the edge, where the grid
# generator trims it to the last crossing.
set pitch [expr {round($m5_strap_rows * $row_height * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set spans {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5" || [$box getDY] != round($m5_strap_width * $dbu)} continue
                dict lappend spans [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
        }
    }
    set ys {}
    dict for {y pieces} $spans {
        set slack [expr {round($tm1_strap_pitch * $dbu)}]
        set reach [expr {[$core xMin] + $slack}]
        foreach piece [lsort -integer -index 0 $pieces] {
            if {[lindex $piece 0] > $reach} break
            set reach [expr {max($reach, [lindex $piece 1])}]
        }
        if {$reach >= [$core xMax] - $slack} { lappend ys $y }
    }
    set ys [lsort -integer $ys]
    if {[llength $ys] < 2} { miss "$net_name has [llength $ys] Metal5 straps across the core"; continue }
    foreach y $ys {
        set boundary [expr {($y - [$core yMin]) / double($row_dbu)}]
        set parity [expr {$net_name eq "VSS" ? 0 : 1}]
        if {abs($boundary - round($boundary)) > 1e-6 || round($boundary) % 2 != $parity} {
            miss [format "%s Metal5 strap at %.2f um is not over a %s rail" $net_name [expr {$y / double($dbu)}] $net_name]
        }
    }
    foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
        if {$upper - $lower != $pitch} { miss [format "%s Metal5 straps %.2f um apart at %.2f um" $net_name [expr {($upper - $lower) / double($dbu)}] [expr {$lower / double($dbu)}]] }
    }
    if {[lindex $ys 0] - [$core yMin] > $pitch || [$core yMax] - [lindex $ys end] > $pitch} {
        miss "$net_name Metal5 straps leave rows more than one pitch from a strap at the core edge"
    }
    puts [format "Metal5 straps %s: %d across the core, %.2f um apart, from %.2f to %.2f um" $net_name [llength $ys] \
        [expr {$pitch / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
}
puts "$misses misses"
if {$misses} { exit 1 }
