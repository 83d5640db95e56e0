source flow/settings.tcl
set reports $::env(REPORTS)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS)/3_3_place.def"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set report [open $reports/check_floorplan.rpt w]

proc plain_name {object} { string map {\\ ""} [$object getName] }
proc note {text} { puts $::report $text }
proc miss {text} { incr ::misses; puts $::report "MISS $text" }
proc box_area {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# SETTINGS
foreach {name value} [list utilization [dict get {base 0.51 final 0.53 grade144 0.53} $layout_revision] aspect_ratio 2.0] {
    if {[set $name] != $value} { miss "setting $name is [set $name], not $value" }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [concat [split $routing_layers -] $pin_layer_vertical $pin_layer_horizontal] {
    if {$layer ni $allowed} { miss "setting names $layer for signals" }
}

# OUTLINE AND UTILIZATION
# Utilization is that of the synthesized netlist, with each flop at the size
# of its scan twin, over the core outside the SRAMs. Placement drops the
# netlist's buffers and adds its own, so the placed figure is reported beside
# it.
set twins {}
foreach {plain scan} $scan_swaps { dict set twins $plain $scan }
set netlist_area 0.0
set source [open $::env(NETLIST)]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s} $line -> cell]} continue
    if {[dict exists $twins $cell]} { set cell [dict get $twins $cell] }
    set master [$db findMaster $cell]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $source
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set placed_area [expr {$placed_area + $area}]
    }
}
set free [expr {[box_area $core] - $macro_area}]
set used [expr {100 * $netlist_area / $free}]
note [format "core %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
note [format "utilization %.2f%% by the netlist, %.2f%% as placed" $used [expr {100 * $placed_area / $free}]]
# The outline was fixed at RTL freeze from the netlist of that time. Clock
# gating took the hold multiplexers out of later netlists, so only a netlist
# that has outgrown the set figure is a miss.
if {$used > 100 * $utilization + 1.0} { miss [format "utilization %.2f%% is over %.0f%% by more than 1" $used [expr {100 * $utilization}]] }
if {abs($width / $height - $aspect_ratio) > 0.1 * $aspect_ratio} { miss [format "aspect %.3f is not about %.1f" [expr {$width / $height}] $aspect_ratio] }

# DENSITY BY REGION
# Each region's cell area over the area of its boxes. In the margin run the
# engine cells count with their padding.
source flow/engine_padding.tcl
set site_dbu [expr {round($site_width * $dbu)}]
set region_area {}
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[dict exists $padded_sites [$inst getName]]} { incr width [expr {[dict get $padded_sites [$inst getName]] * $site_dbu}] }
    dict set region_area [$group getName] [expr {([dict exists $region_area [$group getName]] ? [dict get $region_area [$group getName]] : 0.0) \
        + double($width) * [$master getHeight] / $dbu / $dbu}]
}
note [format "%-12s %10s %10s %8s" region cells_um2 boxes_um2 density]
foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] { set area [expr {$area + [box_area $box]}] }
    set name [$region getName]
    set cells [expr {[dict exists $region_area $name] ? [dict get $region_area $name] : 0.0}]
    set density [expr {100 * $cells / $area}]
    note [format "%-12s %10.0f %10.0f %7.1f%%" $name $cells $area $density]
    if {$density > 100 * $region_density_max} { miss [format "region %s density %.1f%% is over %.0f%%" $name $density [expr {100 * $region_density_max}]] }
}
# Tie cells by region, the SRAM ones fixed outside every region.
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set group [$inst getGroup]
    dict incr ties [expr {$group eq "NULL" ? "outside" : [$group getName]}]
}
note "tie cells: [join [lmap {name count} $ties { list $name $count }] {, }]"
foreach name {distributor enc0 enc1 enc2 dec0 dec1 dec2 collector merge split south} {
    if {[$block findRegion $name] eq "NULL"} { miss "region $name is missing" }
}

# SRAMS
# Twelve SRAMs in three columns: G SRAMs facing south (R0), R/B SRAMs facing
# north (MX), in the order encoder G, encoder R/B, decoder G, decoder R/B from
# the north, each inside the core, on the manufacturing grid and fixed.
if {[llength $macros] != 12} { miss "[llength $macros] SRAMs, not 12" }
set rows {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {![regexp {g_engine\[(\d)\]\.u_(encoder|decoder)\..*u_ram_(g|rb)\.u_macro} $name -> engine unit ram]} {
        miss "SRAM $name is not one of the engines' line buffers"
        continue
    }
    set expected [expr {$ram eq "g" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { miss "$name is [$inst getOrient], not $expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { miss "$name is off the manufacturing grid" }
    dict set rows $unit$ram $engine [list [$box xMin] [$box yMin]]
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} { miss "$name overlaps [plain_name $other]" }
    }
    note [format "SRAM %-48s %-3s at %9.2f %9.2f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set previous ""
foreach row {encoderg encoderrb decoderg decoderrb} {
    if {![dict exists $rows $row] || [dict size [dict get $rows $row]] != 3} { miss "row $row does not hold three SRAMs"; continue }
    set ys [lsort -unique [lmap {engine place} [dict get $rows $row] { lindex $place 1 }]]
    set xs [lmap engine {0 1 2} { lindex [dict get $rows $row $engine] 0 }]
    if {[llength $ys] != 1} { miss "row $row is not aligned" }
    if {$xs ne [lsort -integer $xs]} { miss "row $row is not in engine order from the west" }
    if {$previous ne "" && [lindex $ys 0] >= $previous} { miss "row $row is not below the row before it" }
    set previous [lindex $ys 0]
}

# KEEP-OUTS
# A hard blockage covers each SRAM and its margins, and no cell lies in it.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set needed [list [expr {[$box xMin] - round($halo_other_side * $dbu)}] \
        [expr {[$box yMin] - round(($pins_down ? $halo_pin_side : $halo_other_side) * $dbu)}] \
        [expr {[$box xMax] + round($halo_other_side * $dbu)}] \
        [expr {[$box yMax] + round(($pins_down ? $halo_other_side : $halo_pin_side) * $dbu)}]]
    set covered 0
    foreach keepout $hard {
        if {[$keepout xMin] <= [lindex $needed 0] && [$keepout yMin] <= [lindex $needed 1] \
            && [$keepout xMax] >= [lindex $needed 2] && [$keepout yMax] >= [lindex $needed 3]} { set covered 1 }
    }
    if {!$covered} { miss "[plain_name $inst] has no keep-out of its margins" }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $hard {
        if {[overlaps $box $keepout]} { miss "[plain_name $inst] lies in a keep-out"; break }
    }
}

# PINS
# Frame-memory write pins on the west half of the north edge and read pins on
# the east half, renderer west, panel east, all else south. Signal pins stay
# on Metal2 to Metal5.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { miss "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { miss "port $name has [llength $bpins] pins"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { miss "port $name on $layer" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" : $x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : "inside"}]
    switch -glob $name {
        fm_wr_* { set expected north; if {$x > $middle} { miss "$name lies on the east half" } }
        fm_rd_* { set expected north; if {$x < $middle} { miss "$name lies on the west half" } }
        rnd_* { set expected west }
        pnl_* { set expected east }
        default { set expected south }
    }
    if {$side ne $expected} { miss "port $name is on the $side side, not $expected" }
}

# TOPMETAL2
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                miss "[$net getName] has a wire on TopMetal2"
                break
            }
        }
    }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through scan inputs, buffers
# aside, on one clock: chains 0 to 6 on codec_clk and chain 7 on hclk. Every
# scan flop is in one chain, and a synchronizer's first stage is followed by
# the stage that it feeds.
set scan_masters [lmap {plain scan} $scan_swaps { $db findMaster $scan }]
proc next_scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [$inst getMaster] in $::scan_masters} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[next_scan_inputs [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst getFirstOutput] getNet] $port]} { return 1 }
        }
    }
    return 0
}
proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
    }
    return ""
}
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < $scan_chains_codec ? "codec_clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next [next_scan_inputs $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { miss "chain $chain forks after [llength $length] flops"; break }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} { miss "chain $chain meets [plain_name $inst] twice"; break }
        dict set chained $inst $chain
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} { miss "chain $chain holds [plain_name $inst], not on $clock" }
        if {$last ne "" && [llength [lmap pattern $synchronizer_patterns { if {[string match $pattern [plain_name $last]]} { set pattern } else continue }]]} {
            if {[[$last findITerm Q] getNet] ne [[$inst findITerm D] getNet]} { miss "chain $chain leaves the synchronizer stage [plain_name $last] for another flop" }
        }
        set last $inst
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} { miss "chain $chain does not end at scan_out\[$chain\]" }
    if {$last ne "" && [llength [lmap pattern $synchronizer_patterns { if {[string match $pattern [plain_name $last]]} { set pattern } else continue }]]} {
        miss "chain $chain ends on the synchronizer stage [plain_name $last]"
    }
    note [format "chain %d on %-9s %5d flops" $chain $clock $length]
}
# Spare flops behind a closed spare gate stay out of the chains with their
# scan input on a tie cell of their cluster.
set loose 0
set spares 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ni $scan_masters || [dict exists $chained $inst]} continue
    set scan_input [[$inst findITerm SCD] getNet]
    set tie [expr {$scan_input eq "NULL" ? "NULL" : [$scan_input getFirstOutput]}]
    if {[string match spare_* [$inst getName]] && $tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
        incr spares
    } else {
        incr loose
    }
}
note "spare flops outside the chains, scan input tied low: $spares"
if {$loose} { miss "$loose scan flops are in no chain" }

note "$misses misses"
close $report
puts [exec cat $reports/check_floorplan.rpt]
if {$misses} { exit 1 }
