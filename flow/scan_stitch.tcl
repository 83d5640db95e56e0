source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/3_1_place.odb
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
proc plain_name {object} { string map {\\ ""} [$object getName] }

# CLOCK OF EACH FLOP
# The clock pin is traced back through buffers and clock gates to its port.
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
set scan_masters [lmap {plain scan} $scan_swaps { $db findMaster $scan }]
set domains {codec_clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ni $scan_masters} continue
    if {[string match spare_* [$inst getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "[plain_name $inst] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed in its chain by the stage that it
# feeds, so that it drives no other flop and never ends a chain.
set followers {}
set followed {}
foreach inst [concat {*}[dict values $domains]] {
    set name [plain_name $inst]
    if {![llength [lmap pattern $synchronizer_patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] getMaster] in $scan_masters} {
            $iterm getInst
        } else continue
    }]
    if {[llength $loads] == 1 && [lindex $loads 0] ne $inst} {
        dict set followers $inst [lindex $loads 0]
        dict set followed [lindex $loads 0] $inst
    }
}

# CHAIN ORDER
# The codec flops are cut into strips of equal count from west to east, one
# chain each. A chain runs north along the west half of its strip and back
# south along the east half, in rows of a few um that it crosses in turn.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc snake {insts upward} {
    global scan_row_height
    set step [expr {round($scan_row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set rows {}
    foreach inst $insts {
        lassign [location $inst] x y
        dict lappend rows [expr {$y / $step}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set sorted [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] -index 0 [dict get $rows $row]]
        lappend order {*}[lmap item $sorted { lindex $item 1 }]
        set east [expr {!$east}]
    }
    return $order
}
proc chain_order {insts} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [location $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [snake $west 1] [snake $east 0]
}
proc strips {insts count} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [location $inst] 0] $inst }]]
    set size [expr {double([llength $by_x]) / $count}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        set from [expr {round($i * $size)}]
        set to [expr {round(($i + 1) * $size) - 1}]
        lappend result [lmap item [lrange $by_x $from $to] { lindex $item 1 }]
    }
    return $result
}
proc leaders {insts} {
    global followed
    lmap inst $insts { if {[dict exists $followed $inst]} continue else { set inst } }
}
proc with_followers {order} {
    global followers
    set result {}
    foreach inst $order {
        lappend result $inst
        while {[dict exists $followers $inst]} {
            set inst [dict get $followers $inst]
            lappend result $inst
        }
    }
    return $result
}
# A chain ends on a register that drives no output port and has a reset.
# On a port's register scan_out would load that port's path, and the timing
# model would see two outputs on one driver. On a register without a reset
# scan_out would be unknown after reset in function, which the four-state
# check of the netlist fails (the handshake data registers, which have no
# reset, ended three codec chains in run 25). Such a register trades places
# with the last one before it that is neither.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
proc drives_port {inst} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match port_* [$load getName]]} { return 1 }
    }
    expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] > 0}
}
proc port_free_end {chain} {
    set last [expr {[llength $chain] - 1}]
    set end [lindex $chain $last]
    if {![drives_port $end] && [has_reset $end]} { return $chain }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {[drives_port $inst] || ![has_reset $inst] || [dict exists $::followers $inst] || [dict exists $::followed $inst]} continue
        set end [lindex $chain $last]
        lset chain $last $inst
        lset chain $index $end
        return $chain
    }
    error "every register of a chain drives a port or has no reset"
}
set chains {}
foreach strip [strips [leaders [dict get $domains codec_clk]] $scan_chains_codec] {
    lappend chains [port_free_end [with_followers [chain_order $strip]]]
}
lappend chains [port_free_end [with_followers [chain_order [leaders [dict get $domains hclk]]]]]

# STITCHING
# Each flop's scan input takes the output of the one before it, the first
# takes scan_in and the last drives scan_out. The tie cells that held the
# scan outputs low go.
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan"]
        $q connect $net
    }
    return [$q getNet]
}
set index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }
    set scan_output [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_output getNet]
    if {$tied ne "NULL"} { $tied setDoNotTouch 0 }
    $scan_output disconnect
    $scan_output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[$tied getFirstOutput] getInst]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    set clock [expr {$index < $scan_chains_codec ? "codec_clk" : "hclk"}]
    set first [plain_name [lindex $chain 0]]
    set last [plain_name [lindex $chain end]]
    puts [format "chain %d on %-9s %5d flops, from %s to %s" $index $clock [llength $chain] $first $last]
    incr index
}

# RESET TREE
# Placement buffers the codec reset as one net of about 5,000 clear pins, and
# later repairs string its buffers from unit to unit, up to 60 deep, which
# cost the farthest clear pins their recovery margin. The buffers are taken
# out and the clear pins get a tree of their own: they are split in halves
# along the longer side into groups of at most eight, level by level, with
# a buffer at the centre of each group's pins. The tree is kept out of the
# later repairs.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
proc reset_root {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc halves {pins} {
    set places [lmap iterm $pins { pin_place $iterm }]
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 0 [lmap iterm $pins place $places { list [lindex $place $axis] $iterm }]] { lindex $pair 1 }]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}
set reset_buffers {}
proc reset_tree {net pins depth} {
    global block db reset_buffers reset_fanout reset_tree_buffers
    if {[llength $pins] <= $reset_fanout} {
        foreach iterm $pins { $iterm disconnect; $iterm connect $net }
        return
    }
    set levels [expr {int(ceil(log([llength $pins]) / log($reset_fanout)))}]
    set count [expr {min($reset_fanout, int(ceil([llength $pins] / pow($reset_fanout, $levels - 1))))}]
    set groups [list $pins]
    while {[llength $groups] < $count} {
        set groups [concat {*}[lmap group $groups { halves $group }]]
    }
    set master [$db findMaster [lindex $reset_tree_buffers [expr {min($depth, [llength $reset_tree_buffers] - 1)}]]]
    foreach group $groups {
        set places [lmap iterm $group { pin_place $iterm }]
        set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $group]))}]
        set name reset_tree_[llength $reset_buffers]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set region [[[lindex $group 0] getInst] getGroup]
        if {$region ne "NULL"} { $region addInst $buffer }
        lappend reset_buffers $buffer
        reset_tree $output $group [expr {$depth + 1}]
    }
}
set roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { dict incr roots [[reset_root $pin] getName] }
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]]
set clears {}
set old_buffers {}
set nets [list $reset_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend clears $iterm
        }
    }
}
foreach iterm $clears {
    $iterm disconnect
    $iterm connect $reset_net
}
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
reset_tree $reset_net $clears 0
detailed_placement
foreach buffer $reset_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
}
$reset_net setDoNotTouch 1
puts "reset tree: [llength $clears] clear pins of [$reset_net getName], [llength $old_buffers] buffers taken out, [llength $reset_buffers] placed"

# TEST CONTROL TREES
# scan_en, test_mode and the resets reach thousands of pins. repair_design
# builds their buffer trees, with the other nets over the fanout limit.
estimate_parasitics -placement
repair_design

write_db $results/3_2_stitch.odb
