source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set start $::env(CHANGE_START)

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $start/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
set_routing_layers -signal $routing_layers -clock $clock_trunk_layers

source $::env(CHANGE_DELTA)
source $::env(CHANGE_BINDING)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc plain_name {object} { string map {\\ ""} [$object getName] }
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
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

# REGISTERS, PORTS AND SPARES
# Registers are found by their RTL name, the part of the cell name before
# the register suffix. A spare is free while its output is open, and a spare
# flop while its data pin is tied.
set registers {}
set pool {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        set master [[$inst getMaster] getName]
        if {$master eq $antenna_cell} {
            if {[[$inst findITerm A] getNet] eq "NULL"} { dict lappend pool $master $inst }
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            set data [[$inst findITerm D] getNet]
            if {$data ne "NULL" && [string match spare_* [[[$data getFirstOutput] getInst] getName]]} {
                dict lappend pool flop [list $inst [clock_port [[$inst findITerm CLK] getNet]]]
            }
        } elseif {[[$inst getFirstOutput] getNet] eq "NULL"} {
            dict lappend pool $master $inst
        }
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        dict set registers [lindex [split $name \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start layout" }
    dict get $::registers $name
}
proc port_buffer {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { error "port $name has no buffer of its own" }
    [lindex $iterms 0] getInst
}
proc nearest {candidates x y} {
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
proc take_spare {master x y} {
    if {![dict exists $::pool $master] || ![llength [dict get $::pool $master]]} { error "no free spare $master" }
    set inst [nearest [dict get $::pool $master] $x $y]
    dict set ::pool $master [lsearch -all -inline -not -exact [dict get $::pool $master] $inst]
    return $inst
}

# NEW REGISTERS
# Each takes the nearest free spare flop whose clock traces to the port of
# its model register's clock, and the model's reset net.
set flops {}
dict for {name model_name} $change_registers {
    set model [register $model_name]
    set clock [clock_port [[$model findITerm CLK] getNet]]
    set candidates [lmap entry [dict get $pool flop] { if {[lindex $entry 1] eq $clock} { lindex $entry 0 } else continue }]
    if {![llength $candidates]} { error "no free spare flop on $clock for $name" }
    set flop [nearest $candidates {*}[center $model]]
    dict set pool flop [lmap entry [dict get $pool flop] { if {[lindex $entry 0] eq $flop} continue else { set entry } }]
    dict set flops $name [list $flop $model $clock]
}

# NETS OF THE CHANGE
# Inputs are resolved before anything is reconnected, so that a port's old
# driver is still on the port buffer's input.
set nets {}
dict for {input source} $change_inputs {
    lassign $source kind name
    switch $kind {
        register { set net [[[register $name] findITerm Q] getNet] }
        port { set net [[[port_buffer $name] findITerm X] getNet] }
        before { set net [[[port_buffer $name] findITerm A] getNet] }
        new { set net [[[lindex [dict get $flops $name] 0] findITerm Q] getNet] }
        default { error "unknown source $kind of $input" }
    }
    if {$net eq "NULL"} { error "$input: no net on $kind $name" }
    dict set nets $input $net
}
foreach input $delta_inputs {
    if {![dict exists $nets $input]} { error "input $input of the change is not bound" }
}
foreach {target value} [concat {*}$delta_assigns] {
    if {![dict exists $nets $value]} { error "assign of $target from an unbound net $value" }
    dict set nets $target [dict get $nets $value]
}

# MAPPING
# Cells are mapped in the order given, each onto the nearest free spare of
# its kind to the cells that drive its inputs.
set mapped {}
set placed_nets {}
proc anchor {pins} {
    global nets placed_nets flops change_registers
    set xs {}
    set ys {}
    foreach {pin net} $pins {
        if {[dict exists $placed_nets $net]} {
            lassign [dict get $placed_nets $net] x y
        } elseif {[dict exists $nets $net]} {
            set driver [[dict get $nets $net] getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [center [$driver getInst]] x y
        } else continue
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        foreach {name entry} $flops { lassign [center [lindex $entry 0]] x y; lappend xs $x; lappend ys $y }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach cell $delta_cells {
    lassign $cell name master pins
    set spare [take_spare $master {*}[anchor $pins]]
    dict set mapped $name $spare
    foreach {pin net} $pins {
        if {[[[$spare getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} { dict set placed_nets $net [center $spare] }
    }
}

# CONNECTIONS
# A spare's pins leave their tie nets for the change's nets. The nets of
# both kinds are routed again.
set touched {}
# Spares, their tie nets and the tree are held against repairs, so each
# hold is lifted while a pin moves and set again after.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [concat [list $inst $net] [expr {$old eq "NULL" ? {} : [list $old]}]] {
        if {[$object isDoNotTouch]} { $object setDoNotTouch 0; lappend held $object }
    }
    if {$old ne "NULL"} { dict set ::touched [$old getName] $old }
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach object $held { $object setDoNotTouch 1 }
}
proc change_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block "change_[string map {[ _ ] {}} $name]"]
        dict set nets $name $net
    }
    dict get $nets $name
}
foreach cell $delta_cells {
    lassign $cell name master pins
    set spare [dict get $mapped $name]
    foreach {pin net} $pins {
        set iterm [$spare findITerm $pin]
        if {[$iterm isInputSignal] && [dict exists $change_inputs $net]} {
            move_pin $iterm [dict get $nets $net]
        } else {
            move_pin $iterm [change_net $net]
        }
    }
}
dict for {output destination} $change_outputs {
    lassign $destination kind name
    set net [change_net $output]
    switch $kind {
        port { move_pin [[port_buffer $name] findITerm A] $net }
        new { move_pin [[lindex [dict get $flops $name] 0] findITerm D] $net }
        default { error "unknown destination $kind of $output" }
    }
}
# A new register's reset joins the leaf of its model's reset tree that lies
# nearest and still has room under the fanout limit.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend found {*}[tree_nets [[[$iterm getInst] getFirstOutput] getNet]]
        }
    }
    return $found
}
proc load_count {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
dict for {name entry} $flops {
    lassign $entry flop model clock
    set root [[$model findITerm RESET_B] getNet]
    while {[set driver [$root getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set leaves {}
    foreach net [tree_nets $root] {
        if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL" || [load_count $net] >= $clock_cluster_size} continue
        if {![llength [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "RESET_B"} { set iterm } else continue }]]} continue
        lappend leaves $net
    }
    if {![llength $leaves]} { error "no leaf of the reset of $name has room" }
    lassign [center $flop] x y
    set best ""
    foreach net $leaves {
        set driver [$net getFirstOutput]
        set place [expr {$driver eq "NULL" ? [list $x $y] : [center [$driver getInst]]}]
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set high [[$flop findITerm RESET_B] getNet]
    move_pin [$flop findITerm RESET_B] $best

    # A spare flop behind a spare gate is clocked once that gate's enable
    # leaves its tie-low net for the tie-high that held the flop's reset.
    set clock_driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    while {$clock_driver ne "NULL" && [is_buffer [$clock_driver getInst]]} {
        set clock_driver [[[[$clock_driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set gate [expr {$clock_driver eq "NULL" ? "NULL" : [$clock_driver getInst]}]
    if {$gate ne "NULL" && [string match spare_* [plain_name $gate]] && [[$gate getMaster] getName] eq $spare_gate_cell} {
        set tie [expr {$high eq "NULL" ? "NULL" : [$high getFirstOutput]}]
        if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
            error "[plain_name $flop] had its reset on no tie-high, so [plain_name $gate] can't be opened"
        }
        move_pin [$gate findITerm GATE] $high
    }
}

# FANOUT
# A net that the change takes past the kit's fanout limit hands the
# change's loads to a spare buffer beside them.
set fanout_buffers 0
dict for {name net} $touched {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set loads [concat $loads [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set bterm } else continue }]]
    if {[llength $loads] <= $clock_cluster_size} continue
    set moved [lmap iterm $loads { if {[string match spare_* [[$iterm getInst] getName]]} { set iterm } else continue }]
    # The buffer takes enough loads to bring the net back to the limit with
    # itself as a load, old ones too where the change brings too few.
    set needed [expr {[llength $loads] - $clock_cluster_size + 1}]
    foreach iterm $loads {
        if {[llength $moved] >= $needed} break
        if {$iterm in $moved || [$iterm getTypeName] ne "dbITerm" || [$iterm getSigType] eq "CLOCK"} continue
        lappend moved $iterm
    }
    set xs [lmap iterm $moved { lindex [center [$iterm getInst]] 0 }]
    set ys [lmap iterm $moved { lindex [center [$iterm getInst]] 1 }]
    set buffer [take_spare $spare_fanout_buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set buffered [odb::dbNet_create $block "change_fanout_[incr fanout_buffers]"]
    move_pin [$buffer findITerm A] $net
    move_pin [$buffer getFirstOutput] $buffered
    foreach iterm $moved { move_pin $iterm $buffered }
    lappend mapped fanout_$fanout_buffers $buffer
}

# ROUTING
# Only the nets that the change touched lose their wires, and the router
# takes them again. Cells, fill and the other wires' guides stay.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc reroute {nets} {
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $::routing_layers -] bottom top
    detailed_route -output_drc $::reports/change_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -or_seed $::route_seed -verbose 1
}
reroute $touched

# ANTENNAS
# A metal-only change cannot add a diode. A net that breaks the rule takes
# the nearest spare diode and is routed again.
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/change_antennas_$round.rpt]
    if {!$violations} break
    # Each failing gate pin that the report names takes the diode nearest to
    # it, on its net.
    set failing {}
    set pins {}
    set net ""
    set report [open $reports/change_antennas_$round.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set failing [$net getName] $net }
        } elseif {$net ne "" && $net ne "NULL" && [regexp {^\s*(\S+)/(\S+)\s*\(} $line -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} { lappend pins [list $net $inst] }
        }
    }
    close $report
    if {![dict size $failing]} { error "antenna violations that the report names no net of" }
    dict for {name net} $failing {
        set near [lsearch -all -inline -index 0 -exact $pins $net]
        set inst [expr {[llength $near] ? [lindex $near 0 1] : [[$net getFirstOutput] getInst]}]
        set diode [take_spare $antenna_cell {*}[center $inst]]
        move_pin [$diode findITerm A] $net
        incr diodes
    }
    reroute $failing
}
if {[check_antennas] > 0} { error "antenna violations remain after three rounds of spare diodes" }

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set report [open $reports/change.rpt w]
set kinds {}
dict for {name spare} $mapped { dict incr kinds [[$spare getMaster] getName] }
dict for {name entry} $flops { dict incr kinds "[[[lindex $entry 0] getMaster] getName] on [lindex $entry 2]" }
puts $report "spares taken: [dict size $mapped] cells and [dict size $flops] flops, $fanout_buffers fanout buffers, $diodes diodes"
dict for {kind count} $kinds { puts $report [format "  %-32s %3d" $kind $count] }
dict for {name entry} $flops {
    lassign $entry flop model clock
    puts $report [format "  register %-14s on %s, clock %s, beside %s" $name [plain_name $flop] $clock [plain_name $model]]
}
puts $report "nets routed again: [dict size $touched]"
# The worst slack at the change's endpoints at one corner. A pin's slack
# property is the worst of all corners, so the paths are found per corner.
proc endpoint_slack {endpoints kind corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -corner $corner -to $endpoints -group_path_count 1000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no $kind path to the change's endpoints at the $corner corner" }
    return $worst
}
set change_misses {}
set endpoints [concat [lmap {name entry} $flops { get_pins "[[lindex $entry 0] getName]/D" }] \
    [lmap {output destination} $change_outputs { if {[lindex $destination 0] eq "port"} { get_ports [lindex $destination 1] } else continue }]]
foreach sdc [list $func_sdc $shift_sdc] mode {func shift} {
    delete_clock [all_clocks]
    read_sdc $sdc
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        set new_setup [endpoint_slack $endpoints max $corner]
        set new_hold [endpoint_slack $endpoints min $corner]
        puts $report [format "%-5s %-5s setup wns %7.3f, hold wns %7.3f ns; the change's endpoints: setup %7.3f, hold %7.3f ns" \
            $mode $corner $setup $hold $new_setup $new_hold]
        if {min($new_setup, $new_hold) < 0} { lappend change_misses "$mode $corner" }
    }
}
delete_clock [all_clocks]
read_sdc $func_sdc
puts $report "router markers [detailed_route_num_drvs], antenna violations [check_antennas]"
close $report
puts [exec cat $reports/change.rpt]
report_checks -path_delay max -to $endpoints -group_path_count 10 -digits 3 > $reports/change_setup.rpt
report_checks -path_delay min -to $endpoints -group_path_count 10 -digits 3 > $reports/change_hold.rpt
if {[llength $change_misses]} { error "the change's endpoints miss setup or hold in [join $change_misses {, }]" }
