source flow/settings.tcl
source flow/adopt_cells.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results/3_3_place.odb
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc plain_name {object} { string map {\\ ""} [$object getName] }
proc um {value} { expr {round($value * $::dbu)} }
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
# Half the perimeter of the box around some loads, in um.
proc span {iterms} {
    set xs [lmap iterm $iterms { lindex [center [$iterm getInst]] 0 }]
    set ys [lmap iterm $iterms { lindex [center [$iterm getInst]] 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc loads {net} { lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue } }
proc is_gate {inst} { expr {[[$inst getMaster] getName] eq $::clock_gate_cell} }
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# The clock pins that a net reaches through buffers and clock gates.
proc sink_pins {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[sink_pins [[$inst findITerm X] getNet]]
        } elseif {[is_gate $inst]} {
            lappend found {*}[sink_pins [[$inst findITerm GCLK] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc sta_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc arrival {iterm} { get_property [sta_pin $iterm] arrival_max_rise }
# Spare flops behind their closed gates get no clock and are left out.
proc mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [arrival $iterm]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

# A clock buffer at a given place that takes the given loads off their net.
# Its net must not share its name, or parasitic files confuse the two.
proc add_clock_buffer {name master input loads x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $kept
    }
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

# PORT BUFFERS
# Every port that switches meets a buffer of its own, which later repairs
# keep. Ports that already have one keep it. The port stays on the net of
# its own name and the cells inside move to a new one, because a netlist
# joins a net of a port's name to the port.
set port_buffers 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in {codec_clk hclk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        [[lindex $iterms 0] getInst] setDoNotTouch 1
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [um 5])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [um $row_height])}]
    set name port_[string map {[ _ ] ""} [plain_name $bterm]]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
    set inner [odb::dbNet_create $block ${name}_core]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# SRAM CLOCK PINS
# The SRAM clock pins leave their engine's gated clock before the tree is
# built and join it again afterwards, so that the builder does not balance
# them against the engine's registers.
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set sram_gate {}
foreach inst $macros {
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        dict set sram_gate $inst [[[$iterm getNet] getFirstOutput] getInst]
        $iterm disconnect
    }
}

# SUB-ROOTS
# Each engine clock gate and each slot gate of the split moves to the centre
# of its registers, where the tree below it starts.
set gates [lmap inst [$block getInsts] { if {[is_gate $inst]} { set inst } else continue }]
foreach gate $gates {
    if {[$gate isFixed]} continue
    lassign [centroid [loads [[$gate findITerm GCLK] getNet]]] x y
    $gate setLocation [um $x] [um $y]
}

# LEVELS AND CHANNELS
# The SRAM rows divide the die into four levels from the south: the south
# strip, the decoder band, the encoder band and the north strip. The two
# channels between the SRAM columns carry the trunks north.
set rows [lsort -unique -integer [lmap inst $macros { [$inst getBBox] yMin }]]
set columns [lsort -unique -integer [lmap inst $macros { [$inst getBBox] xMin }]]
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set south_top [expr {([lindex $rows 0] + $macro_height) / double($dbu)}]
set decoder_top [expr {([lindex $rows 1] + $macro_height + [lindex $rows 2]) / 2.0 / $dbu}]
set encoder_top [expr {([lindex $rows 3] + $macro_height) / double($dbu)}]
set channel_x [list [expr {([lindex $columns 0] + $macro_width + [lindex $columns 1]) / 2.0 / $dbu}] \
    [expr {([lindex $columns 1] + $macro_width + [lindex $columns 2]) / 2.0 / $dbu}]]
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
proc level {y} {
    expr {$y < $::south_top ? "south" : $y < $::decoder_top ? "decoder" : $y < $::encoder_top ? "encoder" : "north"}
}
proc side {x} { expr {$x < $::middle_x ? "west" : "east"} }
puts [format "levels at %.1f, %.1f and %.1f um, channels at %.1f and %.1f um" \
    $south_top $decoder_top $encoder_top {*}$channel_x]

# TRUNK
# The root buffer stands at the clock pin on the south edge. It drives the
# taps of the south strip and one spine up each channel, on the upper
# layers. Each spine drives the engine gates on its side directly, and for
# each level a tap for the registers and a tap for the other clock gates
# there, each placed at the centre of its loads.
set clock_net [[$block findBTerm codec_clk] getNet]
set pin_box [[lindex [[$block findBTerm codec_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + $row_height}]
set root [add_clock_buffer clock_root $clock_trunk_buffer $clock_net [loads $clock_net] $root_x $root_y]
set root_net [[$root findITerm X] getNet]
proc is_engine_gate {inst} { expr {[is_gate $inst] && [string match $::engine_gate_pattern [plain_name $inst]]} }
# Each spine is a chain of three buffers, one at the foot of each level,
# each driving its level and the next. One buffer for the whole channel
# left about 350 ps of slew at the far end of its wire.
# The root drives one trunk buffer for each half of the die, halfway to its
# channel, which drives that half's spine and south taps. One root net to
# all four left up to 0.25 ns of slew at its far ends.
set trunks {}
foreach name {west east} x $channel_x {
    set trunk [add_clock_buffer clock_trunk_$name $clock_trunk_buffer $root_net {} [expr {($root_x + $x) / 2.0}] $root_y]
    dict set trunks $name [[$trunk findITerm X] getNet]
}
set spines {}
set spine_feet [list [expr {([lindex $rows 0] + $macro_height / 2.0) / $dbu}] $decoder_top $encoder_top]
foreach name {west east} x $channel_x {
    set input [dict get $trunks $name]
    foreach band {decoder encoder north} y $spine_feet {
        set spine_loads {}
        foreach iterm [loads $root_net] {
            lassign [center [$iterm getInst]] ix iy
            if {[level $iy] eq $band && [side $ix] eq $name} { lappend spine_loads $iterm }
        }
        set spine [add_clock_buffer clock_spine_${name}_$band $clock_trunk_buffer $input $spine_loads $x $y]
        dict set spines ${name}_$band $spine
        set input [[$spine findITerm X] getNet]
    }
}
# The gates of the merge's storage and the split's slots each drive a tree of
# their own, while an inferred gate drives one buffer, so the two kinds take
# separate taps: on one tap the inferred gates' registers came out 0.4 ns
# ahead of the tap's mean.
proc load_kind {inst} {
    if {![is_gate $inst]} { return registers }
    # A spare gate is a sink among the registers near it, so that a short
    # leaf reaches it wherever its cluster stands.
    if {[string match spare_* [plain_name $inst]]} { return registers }
    expr {[string match $::inferred_gate_pattern [plain_name $inst]] ? "gates" : "storage"}
}

# The south strip spans the whole die, so its taps are split at the middle:
# one tap for its whole width left up to 0.31 ns of slew at the far loads.
set taps {}
proc add_taps {prefix net levels {sides {""}}} {
    global taps clock_tap_buffer clock_trunk_buffer clock_tap_span_max
    foreach band $levels {
        foreach half $sides {
            foreach kind {registers gates storage} {
                set tap_loads {}
                foreach iterm [loads $net] {
                    set inst [$iterm getInst]
                    if {[is_engine_gate $inst] || [string match clock_spine_* [$inst getName]]} continue
                    if {[load_kind $inst] ne $kind} continue
                    lassign [center $inst] x y
                    if {$half ne "" && [side $x] ne $half} continue
                    if {[level $y] eq $band} { lappend tap_loads $iterm }
                }
                if {![llength $tap_loads]} continue
                set place [expr {$half eq "" ? $band : "${band}_$half"}]
                set name [expr {$kind eq "registers" ? "${prefix}$place" : "${prefix}${place}_$kind"}]
                set master [expr {[span $tap_loads] > $clock_tap_span_max ? $clock_trunk_buffer : $clock_tap_buffer}]
                dict set taps $name [add_clock_buffer clock_tap_$name $master $net $tap_loads {*}[centroid $tap_loads]]
            }
        }
    }
}
# Each half of the south strip gets a buffer of its own at the centre of its
# loads, which drives that half's taps, so that the root net stays short.
foreach half {west east} {
    set half_loads {}
    foreach iterm [loads $root_net] {
        set inst [$iterm getInst]
        if {[string match clock_trunk_* [$inst getName]]} continue
        lassign [center $inst] x y
        if {[level $y] eq "south" && [side $x] eq $half} { lappend half_loads $iterm }
    }
    if {![llength $half_loads]} continue
    set south [add_clock_buffer clock_south_$half $clock_trunk_buffer [dict get $trunks $half] $half_loads {*}[centroid $half_loads]]
    add_taps "" [[$south findITerm X] getNet] south $half
}
dict for {name spine} $spines {
    lassign [split $name _] side band
    add_taps ${side}_ [[$spine findITerm X] getNet] [list $band]
}
dict for {name spine} $spines {
    set spine_net [[$spine findITerm X] getNet]
    puts [format "spine %-13s drives %s" $name [join [lmap iterm [loads $spine_net] { plain_name [$iterm getInst] }] ", "]]
    if {[llength [loads $spine_net]] > $clock_cluster_size} { error "spine $name drives more than $clock_cluster_size loads" }
}
puts "root drives [join [lmap iterm [loads $root_net] { plain_name [$iterm getInst] }] {, }]"

# ENGINE BRANCHES
# Below each engine gate hang the engine's own registers and the clock gates
# that synthesis put in front of the engine's held registers. Each kind moves
# onto a tap of its own, so that the two form branches that are padded apart:
# the registers behind an inner gate would otherwise lag the engine's own
# registers by the inner gate's delay (specification, Clock tree).
proc engine_name {gate} {
    string map {[ "" ] "" g_engine engine u_ "" _gate ""} [join [lrange [split [plain_name $gate] .] 0 1] _]
}
set engine_nets {}
set engine_drives {}
foreach gate $gates {
    if {![is_engine_gate $gate]} continue
    set net [[$gate findITerm GCLK] getNet]
    lappend engine_nets [$net getName]
    foreach kind {registers gates} {
        set tap_loads [lmap iterm [loads $net] { if {[is_gate [$iterm getInst]] == ($kind eq "gates")} { set iterm } else continue }]
        if {![llength $tap_loads]} continue
        set name "[engine_name $gate]_$kind"
        set master [expr {[span $tap_loads] > $clock_tap_span_max ? $clock_trunk_buffer : $clock_tap_buffer}]
        dict set taps $name [add_clock_buffer clock_tap_$name $master $net $tap_loads {*}[centroid $tap_loads]]
    }
    # The gate's own output reached 154 to 227 ps with the taps and SRAM
    # buffers on it, over the tree's slew limit, so it drives one buffer.
    set drive [add_clock_buffer clock_engine_[engine_name $gate] $clock_engine_buffer $net [loads $net] {*}[center $gate]]
    dict set engine_drives $gate [[$drive findITerm X] getNet]
}
detailed_placement

# TREES BELOW THE TAPS AND GATES
# Only the nets below the trunk get a tree, each balanced in itself. The
# branches are evened out afterwards.
set tree_nets [lmap {name tap} $taps { [[$tap findITerm X] getNet] getName }]

# An engine gate drives its two taps and, later, its SRAM buffers, and gets
# no tree. A gate with no more registers than a clock buffer may drive gets
# one small buffer beside it, since the gate's own output is too weak for
# the clock slew limit.
set gate_buffers 0
set gate_drives 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {[$net getName] in $engine_nets} continue
    set gate_loads [loads $net]
    if {[llength $gate_loads] > $clock_cluster_size} {
        # A gate's own output is too weak for the root of the tree below it
        # (up to 0.30 ns of slew), and a buf_8 beside it still left 0.21 ns
        # at the leaves of the widest trees. A small buffer takes the gate's
        # load and a large one drives the tree.
        set drive [add_clock_buffer clock_drive_[incr gate_drives] $clock_gate_drive_buffer $net $gate_loads {*}[center $gate]]
        set drive_net [[$drive findITerm X] getNet]
        set root [add_clock_buffer clock_drive_${gate_drives}_root $clock_gate_root_buffer $drive_net [loads $drive_net] {*}[center $gate]]
        lappend tree_nets [[[$root findITerm X] getNet] getName]
        continue
    }
    set master [expr {[span $gate_loads] > $clock_gate_span_max ? $clock_tap_buffer_small : $clock_gate_buffer}]
    add_clock_buffer clock_leaf_[incr gate_buffers] $master $net $gate_loads {*}[center $gate]
}
puts "clock gates with a buffer of their own: $gate_buffers, gates with a tree below a buffer: $gate_drives"

# The trees below the storage gates are built first, with buf_4 leaves. They
# are the deepest and widest of the tree, their gates are open in under 1%
# of the cycles, and with buf_2 leaves their last registers reached 3.02 ns.
set storage_nets [lmap gate $gates {
    if {[is_engine_gate $gate] || [load_kind $gate] ne "storage"} continue
    set net [[$gate findITerm GCLK] getNet]
    set drive [[lindex [loads $net] 0] getInst]
    if {![string match clock_drive_* [$drive getName]]} continue
    set drive [$drive findITerm X]
    set root [[[lindex [loads [$drive getNet]] 0] getInst] findITerm X]
    if {$root ne "NULL" && [[$root getNet] getName] in $tree_nets} { [$root getNet] getName } else continue
}]
clock_tree_synthesis -clk_nets $storage_nets -sink_clustering_size $clock_cluster_size \
    -buf_list $clock_buffers -sink_clustering_buffer $clock_tap_buffer_small -max_slew $clock_slew_aim -no_timing
clock_tree_synthesis -clk_nets [lmap name $tree_nets { if {$name ni $storage_nets} { set name } else continue }] \
    -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer -no_timing
# hclk runs at 50 MHz and spans the south strip, so its tree takes the same
# aim as the storage trees. Its root buffer stands at the pin, as codec_clk's
# does: left to the tree builder, the port drove 1 mm of wire to two
# branches and reached 0.245 ns at the slow corner (run 25).
set bus_net [[$block findBTerm hclk] getNet]
set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set bus_root [add_clock_buffer clock_root_hclk $clock_trunk_buffer $bus_net [loads $bus_net] \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + $row_height}]]
clock_tree_synthesis -clk_nets [[[$bus_root findITerm X] getNet] getName] -sink_clustering_size $clock_cluster_size \
    -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer -max_slew $clock_slew_aim -no_timing

# FANOUT
# The tree builder can leave the root of a small tree driving more than
# eight loads. Such a net gets one more level: its loads are split in halves
# along the longer side until each group fits, and each group gets a buffer
# at its centre.
proc halves {iterms} {
    set axis [expr {[span_x $iterms] >= [span_y $iterms] ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap iterm $iterms { list [lindex [center [$iterm getInst]] $axis] $iterm }]]
    set middle [expr {[llength $sorted] / 2}]
    list [lmap pair [lrange $sorted 0 [expr {$middle - 1}]] { lindex $pair 1 }] [lmap pair [lrange $sorted $middle end] { lindex $pair 1 }]
}
proc span_x {iterms} {
    set xs [lmap iterm $iterms { lindex [center [$iterm getInst]] 0 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}
}
proc span_y {iterms} {
    set ys [lmap iterm $iterms { lindex [center [$iterm getInst]] 1 }]
    expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc tree_drivers {net} {
    set found [list $net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[tree_drivers [[$inst findITerm X] getNet]]
        } elseif {[is_gate $inst]} {
            lappend found {*}[tree_drivers [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}
set fanout_buffers 0
foreach port {codec_clk hclk} {
    foreach net [tree_drivers [[$block findBTerm $port] getNet]] {
        set net_loads [loads $net]
        if {[llength $net_loads] <= $clock_cluster_size} continue
        set groups [list $net_loads]
        while {[llength $groups] < int(ceil([llength $net_loads] / double($clock_cluster_size)))} {
            set groups [concat {*}[lmap group $groups { halves $group }]]
        }
        foreach group $groups {
            add_clock_buffer clock_fanout_[incr fanout_buffers] $clock_tap_buffer $net $group {*}[centroid $group]
        }
    }
}
puts "clock nets split for fanout: $fanout_buffers buffers"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK POWER
# The tree builder drives many nets of the running trees with a buf_8 where
# a smaller buffer keeps the slew aim: in the first spare-cell layouts 246
# leaf and 219 inner buf_8 left 0.05 ns of slew at their pins (median, slow
# corner, sign-off parasitics) and drew 7.6 mW. Each driver that the tree
# builder or the fanout split placed is tried one size smaller, and kept
# where every pin of its net stays within the aim on the placement
# estimate. Its input load falls, so the nets above only gain. The storage
# branches keep their sizes and their delay, from their taps down: they are
# the latest branches and set the padding target, and their gates are open
# in under 1% of the cycles.
proc tree_buffers {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found [$inst getName] {*}[tree_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
set storage_buffers [dict create]
set storage_roots $storage_nets
dict for {name tap} $taps {
    if {[string match *_storage $name]} { lappend storage_roots [[[$tap findITerm X] getNet] getName] }
}
foreach name $storage_roots {
    foreach buffer [tree_buffers [$block findNet $name]] { dict set storage_buffers $buffer 1 }
}
proc worst_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set downsized_count [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set downsized 0
    foreach clock [all_clocks] {
        set aim [dict get $clock_slew_downsize [get_name $clock]]
        foreach net [sta::find_clk_nets $clock] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {![string match clkbuf_* $name] && ![string match clock_fanout_* $name]} continue
            if {[dict exists $storage_buffers $name]} continue
            set master [[$inst getMaster] getName]
            if {![dict exists $clock_downsizes $master]} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster [dict get $clock_downsizes $master]]
            if {[worst_net_slew $net] > $aim} {
                $inst swapMaster [$db findMaster $master]
                $inst setDoNotTouch $kept
                continue
            }
            $inst setDoNotTouch $kept
            dict incr downsized_count "$master to [dict get $clock_downsizes $master]"
            incr downsized
        }
    }
    puts "clock power, round $round: $downsized drivers one size smaller"
    if {!$downsized} break
}
dict for {change count} $downsized_count { puts "  $change: $count" }
detailed_placement
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM gets a buffer beside its engine's gate, fed from the gate's
# output, so that it is clocked ahead of the engine's registers by about the
# depth of the tree below the gate. The early clock leaves the read path
# more time and takes part of the SRAM input hold. The buffers join before
# the branches are balanced, because they load the gates.
set sram_buffers {}
set sram_index 0
dict for {inst gate} $sram_gate {
    set gated [expr {[dict exists $engine_drives $gate] ? [dict get $engine_drives $gate] : [[$gate findITerm GCLK] getNet]}]
    set buffer [add_clock_buffer clock_sram_[incr sram_index] $sram_clock_buffer $gated {} {*}[center $gate]]
    foreach pin {A_CLK B_CLK} { [$inst findITerm $pin] connect [[$buffer findITerm X] getNet] }
    dict set sram_buffers $inst $buffer
}
estimate_parasitics -placement

# BRANCHES
# A branch is a tap with the registers below it, through clock gates. Each
# starts at the input pin that a padding buffer goes in front of.
set branches {}
dict for {name tap} $taps {
    dict set branches $name [list [$tap findITerm A] [sink_pins [[$tap findITerm X] getNet]]]
}
proc report_branches {title} {
    global branches
    puts $title
    set means {}
    dict for {name branch} $branches {
        lassign $branch input sinks
        set mean [mean_arrival $sinks]
        dict set means $name $mean
        puts [format "  %-22s %5d registers, mean %.3f ns" $name [llength $sinks] $mean]
    }
    return $means
}
set means [report_branches "branches after the tree:"]

# BALANCE
# Branches that arrive early get buffers in front of their input, as many as
# the gap to the latest branch holds. Each round learns the delay of a
# buffer on each branch.
set pad_index 0
proc pad {iterm count} {
    global pad_index clock_pad_buffer
    lassign [center [$iterm getInst]] x y
    for {set i 0} {$i < $count} {incr i} {
        add_clock_buffer clock_pad_[incr pad_index] $clock_pad_buffer [$iterm getNet] [list $iterm] $x $y
    }
}
# Both revisions pad their branches to one set arrival, so that the chip's
# frame-memory controller sees the same clock from either. A branch that is
# later by itself raises the target and is named.
set latest [tcl::mathfunc::max {*}[dict values $means]]
set target [expr {max($clock_branch_target, $latest)}]
if {$latest > $clock_branch_target} {
    puts [format "WARNING branches reach %.3f ns before padding, over the target of %.3f ns" $latest $clock_branch_target]
}
puts [format "padding target %.3f ns" $target]
set step {}
for {set round 1} {$round <= 6} {incr round} {
    set added {}
    dict for {name branch} $branches {
        set delay [expr {[dict exists $step $name] ? [dict get $step $name] : $clock_pad_delay}]
        set count [expr {min(round(($target - [dict get $means $name]) / $delay), $clock_pad_round_max)}]
        if {$count < 1} continue
        pad [lindex $branch 0] $count
        dict set added $name $count
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    set before $means
    set means [report_branches "branches after round $round of padding:"]
    dict for {name count} $added {
        set gain [expr {([dict get $means $name] - [dict get $before $name]) / $count}]
        # A first buffer can gain less than one further, as it also takes
        # the load of the branch's input off the net above; a step below the
        # least that a buffer adds is not learned.
        if {$gain > $clock_pad_step_min} { dict set step $name $gain }
    }
}

# SRAM LEAD
# Where an SRAM still leads its engine by more than the set lead, padding
# buffers go in front of its buffer.
dict for {inst buffer} $sram_buffers {
    set gate [dict get $sram_gate $inst]
    set engine_mean [mean_arrival [sink_pins [[$gate findITerm GCLK] getNet]]]
    set clock_pin [$inst findITerm A_CLK]
    set delay $clock_pad_delay
    for {set round 1} {$round <= 4} {incr round} {
        set now [arrival $clock_pin]
        set count [expr {round(($engine_mean - $sram_clock_lead - $now) / $delay)}]
        if {$count < 1} break
        pad [$buffer findITerm A] $count
        estimate_parasitics -placement
        set gain [expr {([arrival $clock_pin] - $now) / $count}]
        if {$gain > 0.01} { set delay $gain }
    }
    puts [format "SRAM %-45s %.3f ns, engine mean %.3f ns, lead %.3f ns" [plain_name $inst] \
        [arrival $clock_pin] $engine_mean [expr {$engine_mean - [arrival $clock_pin]}]]
}

# CLOCK SLEW
# A tree net whose pins pass the aim on the placement estimate gets its
# driver one size larger, before routing. A buffer behind a clock gate grows
# only where the gate's own output stays within the aim with the larger
# input. One enable can gate registers of two units up to 1.2 mm apart, and
# a dense strip can push a drive's root buffer 190 um from the gate, so
# those buffers need the size (run 25). Upsizing on the routed layout left a
# neighbouring net partly routed (run 12).
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach clock [all_clocks] {
        set aim [dict get $clock_slew_tree [get_name $clock]]
        foreach net [sta::find_clk_nets $clock] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $clock_upsizes $master]} continue
            if {[worst_net_slew $net] <= $aim} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster [dict get $clock_upsizes $master]]
            set input [[$inst findITerm A] getNet]
            set feed [$input getFirstOutput]
            if {$feed ne "NULL" && [is_gate [$feed getInst]] && [worst_net_slew $input] > $aim} {
                $inst swapMaster [$db findMaster $master]
                $inst setDoNotTouch $kept
                continue
            }
            $inst setDoNotTouch $kept
            puts [format "clock driver %s: %s to %s" [$inst getName] $master [[$inst getMaster] getName]]
            incr upsized
        }
    }
    if {!$upsized} break
    detailed_placement
}

# The tree is kept as built: later repairs leave its cells and nets alone.
proc clock_cells {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found $inst {*}[clock_cells [[$inst findITerm X] getNet]]
        } elseif {[is_gate $inst]} {
            lappend found $inst {*}[clock_cells [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}
set tree_cells [concat [clock_cells [[$block findBTerm codec_clk] getNet]] [clock_cells [[$block findBTerm hclk] getNet]]]
foreach inst $tree_cells {
    $inst setDoNotTouch 1
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
}
puts "clock tree cells: [llength $tree_cells]"
detailed_placement
global_connect

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_latency -digits 3

# SETUP
repair_design
repair_timing -setup -setup_margin $setup_margin
adopt_added_cells
detailed_placement

# HOLD
# Hold is repaired at both corners, in each mode in turn: the functional
# paths with the functional constraints and the scan paths with the shift
# constraints, whose case analysis enables them. Delay cells are allowed here
# alone.
unset_dont_use $hold_cells
foreach sdc [list $func_sdc $shift_sdc] {
    delete_clock [all_clocks]
    read_sdc $sdc
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin
    adopt_added_cells
    detailed_placement
}
delete_clock [all_clocks]
read_sdc $func_sdc
set_dont_use $hold_cells
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $reports/cts.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %7.3f ns, tns %9.3f ns, hold wns %7.3f ns, tns %9.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}] }
}
puts $report [format "cell area %.0f um2, clock tree cells %d" $area [llength $tree_cells]]
close $report
puts [exec cat $reports/cts.rpt]
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold.rpt

# CLOCK GATE ENABLES
# A gate's clock arrives ahead of its registers' by the gate and its buffer,
# which its enable loses from the cycle. The lead of each gate and the
# latest enables are reported before routing.
set leads {}
set enable_slacks {}
foreach gate $gates {
    set sinks [sink_pins [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    lappend leads [expr {[mean_arrival $sinks] - [arrival [$gate findITerm CLK]]}]
    lappend enable_slacks [get_property [sta_pin [$gate findITerm GATE]] slack_max]
}
set leads [lsort -real $leads]
set report [open $reports/cts_gates.rpt w]
puts $report [format "clock gates %d, lead of the registers over the gate's clock %.3f to %.3f ns, median %.3f ns" \
    [llength $leads] [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]]]
puts $report [format "enable slack at the slow corner: worst %.3f ns, %d enables under 0.5 ns" \
    [tcl::mathfunc::min {*}$enable_slacks] [llength [lmap slack $enable_slacks { if {$slack < 0.5} { set slack } else continue }]]]
close $report
puts [exec cat $reports/cts_gates.rpt]
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */GATE] -group_path_count 5 -digits 3 >> $reports/cts_gates.rpt

write_db $results/4_1_cts.odb
