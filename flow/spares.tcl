# SPARE CELLS
# Sourced by the placement stage after global placement. Each cluster is
# dropped at the centre of a share of its region's cells and joins that
# region's group, so legalization keeps it inside. Every input is tied
# through tie cells of the cluster, every output stays open. Flops behind a
# spare gate get no clock in either mode's timing, so their scan inputs are
# tied too and they stay out of the chains: in a chain each left the scan
# input of the flop after it unconstrained. The bank's flops are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set codec_clock [[$block findBTerm codec_clk] getNet]
set bus_clock [[$block findBTerm hclk] getNet]

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

set spare_count 0
set spare_area 0.0
proc add_spare {name master_name group x y} {
    global block db spare_count spare_area
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
    incr spare_count
    set spare_area [expr {$spare_area + [cell_area $inst]}]
    return $inst
}

# Tie cells of one level, at most tie_loads_max pins each.
proc tie_pins {prefix master_name pins group x y} {
    global block tie_loads_max
    set index 0
    for {set first 0} {$first < [llength $pins]} {incr first $tie_loads_max} {
        set tie [add_spare ${prefix}$index $master_name $group $x $y]
        set net [odb::dbNet_create $block ${prefix}${index}_net]
        [$tie getFirstOutput] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_loads_max - 1}]] { $iterm connect $net }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr index
    }
}

proc add_cluster {name contents group x y clock} {
    global block db scan_enable spare_gate_cell
    set low {}
    set high {}
    set held {}
    if {[lindex $clock 0] eq "gated"} {
        set gate [add_spare ${name}_gate $spare_gate_cell $group $x $y]
        set gated [odb::dbNet_create $block ${name}_gclk]
        $gated setSigType CLOCK
        [$gate findITerm CLK] connect [lindex $clock 1]
        [$gate findITerm SCE] connect $scan_enable
        [$gate findITerm GCLK] connect $gated
        lappend low [$gate findITerm GATE]
        set clock $gated
    }
    set lows [list ${name}_gate_tielo $low]
    foreach {kind master count} $contents {
        for {set k 0} {$k < $count} {incr k} {
            set inst [add_spare ${name}_${kind}_$k $master $group $x $y]
            if {$kind ne "flop"} { lappend held $inst }
            if {$kind eq "diode"} continue
            set low {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock }
                    SCE { $iterm connect $scan_enable }
                    SCD { if {[info exists gate]} { lappend low $iterm } }
                    RESET_B { lappend high $iterm }
                    default { lappend low $iterm }
                }
            }
            lappend lows ${name}_${kind}_${k}_tielo $low
        }
    }
    # Each spare's low inputs get a tie cell of their own, so that a tie net
    # joins the pins of one cell and a change that takes the spare frees its
    # whole tie net. Shared among eight pins of several cells, tie routes
    # crossed themselves on Metal2 at a via, where the sign-off's extraction
    # dropped a segment of one net in each of two layouts (run 16).
    foreach {prefix pins} $lows {
        if {[llength $pins]} { tie_pins $prefix sg13g2_tielo $pins $group $x $y }
    }
    tie_pins ${name}_tiehi sg13g2_tiehi $high $group $x $y
    foreach inst $held { $inst setDoNotTouch 1 }
}

# The south strip's lower rows hold the port buffers and the fan-out to the
# south pins, so its spares start from its upper rows.
proc top_rows {group} {
    set top 0
    foreach box [[$group getRegion] getBoundaries] { set top [expr {max($top, [$box yMax])}] }
    expr {$top - round(2 * $::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# STANDARD CLUSTERS
# A region's cells are cut into strips of equal count from west to east and
# each strip's centre takes one cluster, so clusters follow the logic.
set report {}
foreach group [$block getGroups] {
    set region [$group getName]
    set insts [lmap inst [$group getInsts] { if {[string match spare_* [$inst getName]]} continue else { set inst } }]
    if {![llength $insts]} continue
    set area 0.0
    foreach inst $insts { set area [expr {$area + [cell_area $inst]}] }
    set scale [expr {[dict exists $spare_density_scale $region] ? [dict get $spare_density_scale $region] : 1.0}]
    set clusters [expr {max(1, round($scale * $area / $spare_logic_per_cluster))}]
    # In an engine the spare gates hang below the engine's own gate, like
    # the gates that synthesis put there.
    set source $codec_clock
    if {[regexp {^(enc|dec)([0-9])$} $region -> kind engine]} {
        set unit [dict get {enc encoder dec decoder} $kind]
        set engine_gate [$block findInst "g_engine\\\[$engine\\\].u_${unit}_gate.u_cell"]
        if {$engine_gate eq "NULL"} { error "no clock gate of engine $engine's $unit" }
        set source [[$engine_gate findITerm GCLK] getNet]
    }
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre [list $inst]] 0] $inst }]]
    set size [expr {double([llength $by_x]) / $clusters}]
    for {set n 0} {$n < $clusters} {incr n} {
        set strip [lmap item [lrange $by_x [expr {round($n * $size)}] [expr {round(($n + 1) * $size) - 1}]] { lindex $item 1 }]
        lassign [centre $strip] x y
        if {$region eq $spare_top_region} { set y [top_rows $group] }
        add_cluster spare_${region}_$n $spare_cluster $group $x $y [list gated $source]
    }
    dict set report $region [list $clusters $area]
}

# REGISTER BANK CLUSTERS
# The bank spreads along the south strip, so it is cut into strips like a
# region and each strip's centre takes a cluster on hclk with no gate. A
# change of the bank finds flops of its own clock within about 100 um.
set bank [lmap inst [$block getInsts] { if {[string match $spare_bank_pattern [$inst getName]]} { set inst } else continue }]
set south [[lindex $bank 0] getGroup]
set by_x [lsort -integer -index 0 [lmap inst $bank { list [lindex [centre [list $inst]] 0] $inst }]]
set size [expr {double([llength $by_x]) / $spare_bank_clusters}]
set bank_places {}
for {set n 0} {$n < $spare_bank_clusters} {incr n} {
    set strip [lmap item [lrange $by_x [expr {round($n * $size)}] [expr {round(($n + 1) * $size) - 1}]] { lindex $item 1 }]
    set place [list [lindex [centre $strip] 0] [top_rows $south]]
    add_cluster spare_bank_$n $spare_bank_cluster $south {*}$place $bus_clock
    lappend bank_places $place
}

global_connect
dict for {region entry} $report {
    lassign $entry clusters area
    puts [format "spare clusters in %-12s %3d for %9.0f um2" $region $clusters $area]
}
set dbu [$block getDbUnitsPerMicron]
puts "spare clusters of the register bank: [join [lmap place $bank_places { format (%.1f,%.1f) {*}[lmap value $place { expr {$value / double($dbu)} }] }] {, }] um"
puts [format "spare cells: %d, %.0f um2" $spare_count $spare_area]
