source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc
set_layer_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { string map {\\ ""} [$object getName] }
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0} }

# CELL AREA BY UNIT
# Flops count at the size of their scan twin, which replaces them after the
# floorplan.
set units {
    enc0 {g_engine\[0\].u_encoder.*} enc1 {g_engine\[1\].u_encoder.*} enc2 {g_engine\[2\].u_encoder.*}
    dec0 {g_engine\[0\].u_decoder.*} dec1 {g_engine\[1\].u_decoder.*} dec2 {g_engine\[2\].u_decoder.*}
    merge {u_fm_merge.*} split {u_fm_split.*} distributor {u_distributor.*} collector {u_collector.*}
    ctrl {u_ctrl.*} ahb {u_ahb_regs.*}
}
set swap_area {}
foreach {plain scan} $scan_swaps {
    set master [$db findMaster $scan]
    dict set swap_area $plain [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set unit_area {}
dict for {unit pattern} $units { dict set unit_area $unit 0.0 }
dict set unit_area other 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $swap_area [$master getName]]} { set area [dict get $swap_area [$master getName]] }
    set name [plain_name $inst]
    set owner other
    dict for {unit pattern} $units {
        if {[string match $pattern $name]} { set owner $unit; break }
    }
    dict set unit_area $owner [expr {[dict get $unit_area $owner] + $area}]
    set cell_area [expr {$cell_area + $area}]
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
puts [format "cell area %.0f um2 in %d macros and the units:" $cell_area [llength $macros]]
dict for {unit area} $unit_area { puts [format "  %-12s %9.0f um2" $unit $area] }

# OUTLINE
# The outline was set from the base netlist at RTL freeze and is held since.
# The final revision reads the die, the core and every pin from the base's
# routed layout (BASE_DEF) instead.
proc read_base_def {file} {
    set die {}
    set rows {}
    set pins {}
    set source [open $file]
    set in_pins 0
    while {[gets $source line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
            lappend rows [list $x $y [expr {$x + $count * $step}]]
        } elseif {[regexp {^PINS } $line]} {
            set in_pins 1
        } elseif {[regexp {^END PINS} $line]} {
            set in_pins 0
        } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set pin $name
            if {[string match {*SPECIAL*} $line]} { set pin "" }
        } elseif {$in_pins && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            dict set pins $pin shape [list $layer $x1 $y1 $x2 $y2]
        } elseif {$in_pins && $pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
            if {$orient ne "N"} { error "base pin $pin has orientation $orient" }
            dict set pins $pin at [list $x $y]
            set pin ""
        }
    }
    close $source
    if {![llength $die] || ![llength $rows] || ![dict size $pins]} { error "$file holds no outline, rows or pins" }
    set core [list [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
        [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]] [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]] + round($::row_height * $::dbu)}]]
    return [list $die $core $pins]
}
set base_def [expr {[info exists ::env(BASE_DEF)] ? $::env(BASE_DEF) : ""}]
if {$base_def ne ""} {
    lassign [read_base_def $base_def] die core base_pins
    lassign [lmap value $die { expr {$value / double($dbu)} }] - - die_width die_height
    lassign [lmap value $core { expr {$value / double($dbu)} }] core_margin_x core_margin_y core_x1 core_y1
    set core_width [expr {$core_x1 - $core_margin_x}]
    set core_height [expr {$core_y1 - $core_margin_y}]
    puts "outline from $base_def"
} else {
    set die_width [expr {$core_width + 2 * $core_margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
set sram_area [expr {[llength $macros] * $macro_width * $macro_height}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%% outside the SRAMs" \
    $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height - $sram_area)}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROWS OF THE FLOORPLAN
# From the south: strip, decoder R/B SRAMs (FS), decoder band, decoder G SRAMs
# (N), encoder R/B SRAMs (FS), encoder band, encoder G SRAMs (N), strip. The
# bands take their cells at the band density and the strips share the rest.
set x0 $core_margin_x
set y0 $core_margin_y
set encoder_area [expr {[dict get $unit_area enc0] + [dict get $unit_area enc1] + [dict get $unit_area enc2] + [dict get $unit_area distributor]}]
set decoder_area [expr {[dict get $unit_area dec0] + [dict get $unit_area dec1] + [dict get $unit_area dec2] + [dict get $unit_area collector]}]
set north_area [expr {[dict get $unit_area merge] + [dict get $unit_area split]}]
set south_area [expr {[dict get $unit_area ctrl] + [dict get $unit_area ahb] + [dict get $unit_area other]}]
set pin_row [snap [expr {$macro_height + $halo_pin_side}] $row_height]
set back_row [snap [expr {$macro_height + $halo_other_side}] $row_height]
set sram_rows [expr {2 * $pin_row + 2 * $back_row + 2 * $halo_pin_side}]
set region_share [expr {1.0 - 1.0 / $region_free_rows}]
set north_strip [snap [expr {$north_area / ($strip_density * $region_share * $core_width)}] $row_height]
set south_strip [snap [expr {$south_area / ($south_strip_density * $region_share * $core_width) + $halo_other_side}] $row_height]
set bands [expr {$core_height - $sram_rows - $north_strip - $south_strip}]

# Each band also takes the channels between the SRAM columns on its side of
# the middle of the SRAM rows, so both bands gain the same channel area. The
# split between the bands evens out their densities.
set channel [expr {floor(($core_width - 3 * $macro_width) / 2 / $site_width) * $site_width}]
set channel_width [expr {$channel - 2 * $halo_other_side}]
set channel_height [expr {$pin_row + $back_row + $halo_pin_side}]
set channel_area [expr {2 * $channel_width * $channel_height}]
set encoder_band [snap [expr {($encoder_area * ($bands * $core_width + $channel_area) - $decoder_area * $channel_area) \
    / ($core_width * ($encoder_area + $decoder_area))}] $row_height]
set decoder_band [expr {$bands - $encoder_band}]
puts [format "rows from the south: strip %.2f, decoder band %.2f, encoder band %.2f, strip %.2f um" \
    $south_strip $decoder_band $encoder_band $north_strip]
foreach {band area height} [list encoder $encoder_area $encoder_band decoder $decoder_area $decoder_band] {
    puts [format "%s band with its channels: %.1f%% of the rows in its regions" $band \
        [expr {100 * $area / (($height * $core_width + $channel_area) * $region_share)}]]
}
set dec_rb_y [expr {$y0 + $south_strip}]
set decoder_band_y [expr {$dec_rb_y + $pin_row}]
set dec_g_y [expr {$decoder_band_y + $decoder_band + $halo_pin_side}]
set enc_rb_y [expr {$dec_g_y + $back_row}]
set encoder_band_y [expr {$enc_rb_y + $pin_row}]
set enc_g_y [expr {$encoder_band_y + $encoder_band + $halo_pin_side}]
set north_strip_y [expr {$enc_g_y + $back_row}]

# SRAMS
# Each engine is a sandwich: its G SRAM above with the pins facing down and
# its R/B SRAM below, mirrored so that its pins face up, both over its band.
set column_x [list $x0 [expr {$x0 + $macro_width + $channel}] [expr {$x0 + $core_width - $macro_width}]]
set column_x [lmap x $column_x { expr {floor($x / $site_width) * $site_width} }]
set macro_by_name {}
foreach inst $macros { dict set macro_by_name [plain_name $inst] $inst }
set sandwich {
    encoder u_ram_g  enc_g_y  R0
    encoder u_ram_rb enc_rb_y MX
    decoder u_ram_g  dec_g_y  R0
    decoder u_ram_rb dec_rb_y MX
}
foreach engine {0 1 2} {
    foreach {unit ram row orient} $sandwich {
        set found [dict keys $macro_by_name "*g_engine\\\[$engine\\\].u_$unit.*$ram.u_macro"]
        if {[llength $found] != 1} { error "expected one SRAM for engine $engine $unit $ram, found [llength $found]" }
        set found [lindex $found 0]
        set inst [dict get $macro_by_name $found]
        set x [lindex $column_x $engine]
        place_macro -macro_name [$inst getName] -location [list $x [set $row]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "  %-50s %-3s at %8.2f %8.2f" $found $orient $x [set $row]]
    }
}

# KEEP-OUTS
# The pin edge of each SRAM keeps a wider margin for the pin access and the
# tie cells.
cut_rows
foreach inst $macros {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set below [um [expr {$pins_down ? $halo_pin_side : $halo_other_side}]]
    set above [um [expr {$pins_down ? $halo_other_side : $halo_pin_side}]]
    set side [um $halo_other_side]
    odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $below}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + $above}]
}
# REGIONS
# Every unit has a region of its own, sized from its cell area so that all
# regions of a band are equally dense. The encoder band holds, from the west,
# the distributor and engines 0 to 2, and the decoder band engines 0 to 2 and
# the collector, each region with the part of the channels that lies over
# its span. The strips hold the frame-memory units (north) and the control
# and register bank (south). The placer closes a region to all cells outside
# its group, so one row in every few stays outside the regions for the clock
# tree and the buffers of later repairs.
proc add_region {name boxes patterns {free_rows ""}} {
    global block row_height
    set region_free_rows [expr {$free_rows eq "" ? $::region_free_rows : $free_rows}]
    set region [odb::dbRegion_create $block $name]
    set area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        set rows [expr {int(round(($top - $bottom) / $row_height))}]
        for {set row 0} {$row < $rows} {incr row $region_free_rows} {
            set last [expr {min($row + $region_free_rows - 1, $rows)}]
            if {$last <= $row} continue
            odb::dbBox_create $region [um $left] [um [expr {$bottom + $row * $row_height}]] \
                [um $right] [um [expr {$bottom + $last * $row_height}]]
            set area [expr {$area + ($right - $left) * ($last - $row) * $row_height}]
        }
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { $group addInst $inst; incr count; break }
        }
    }
    puts [format "  region %-12s %6d cells in %.0f um2" [$region getName] $count $area]
}

# The span of each region along its band follows from the area that the band
# and its channels offer up to each point from the west.
proc band_cuts {x0 x1 band_height channels channel_height areas} {
    set total [tcl::mathop::+ {*}$areas]
    set offered [expr {($x1 - $x0) * $band_height}]
    foreach span $channels { set offered [expr {$offered + ([lindex $span 1] - [lindex $span 0]) * $channel_height}] }
    set cuts [list $x0]
    set sum 0.0
    foreach area [lrange $areas 0 end-1] {
        set sum [expr {$sum + $area}]
        set wanted [expr {$offered * $sum / $total}]
        set x $x0
        set got 0.0
        set edges [lsort -real [concat $x1 [join $channels]]]
        foreach edge $edges {
            set height $band_height
            foreach span $channels {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set height [expr {$band_height + $channel_height}] }
            }
            if {$edge <= $x} continue
            if {$got + ($edge - $x) * $height >= $wanted} {
                set x [expr {$x + ($wanted - $got) / $height}]
                break
            }
            set got [expr {$got + ($edge - $x) * $height}]
            set x $edge
        }
        lappend cuts [expr {round($x / $::site_width) * $::site_width}]
    }
    lappend cuts $x1
    return $cuts
}
proc region_boxes {left right band_bottom band_top channels channel_rows} {
    set boxes [list [list $left $band_bottom $right $band_top]]
    foreach span $channels {
        set from [expr {max($left, [lindex $span 0])}]
        set to [expr {min($right, [lindex $span 1])}]
        if {$to - $from < 10 * $::site_width} continue
        foreach rows $channel_rows { lappend boxes [list $from [lindex $rows 0] $to [lindex $rows 1]] }
    }
    return $boxes
}
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set middle_x [expr {$x0 + $core_width / 2}]
set channels {}
foreach engine {0 1} {
    lappend channels [list [expr {[lindex $column_x $engine] + $macro_width + $halo_other_side}] \
        [expr {[lindex $column_x [expr {$engine + 1}]] - $halo_other_side}]]
}
set encoder_units {distributor enc0 enc1 enc2}
set decoder_units {dec0 dec1 dec2 collector}
set unit_patterns {
    distributor {u_distributor.*} collector {u_collector.*}
    enc0 {g_engine\[0\].u_encoder.*} enc1 {g_engine\[1\].u_encoder.*} enc2 {g_engine\[2\].u_encoder.*}
    dec0 {g_engine\[0\].u_decoder.*} dec1 {g_engine\[1\].u_decoder.*} dec2 {g_engine\[2\].u_decoder.*}
}
set encoder_cuts [band_cuts $x0 $x1 $encoder_band $channels $channel_height [lmap unit $encoder_units { dict get $unit_area $unit }]]
set decoder_cuts [band_cuts $x0 $x1 $decoder_band $channels $channel_height [lmap unit $decoder_units { dict get $unit_area $unit }]]
set encoder_channel_rows [list [list $enc_rb_y $encoder_band_y] [list [expr {$encoder_band_y + $encoder_band}] $north_strip_y]]
set decoder_channel_rows [list [list $dec_rb_y $decoder_band_y] [list [expr {$decoder_band_y + $decoder_band}] $enc_rb_y]]
foreach unit $encoder_units left [lrange $encoder_cuts 0 end-1] right [lrange $encoder_cuts 1 end] {
    add_region $unit [region_boxes $left $right $encoder_band_y [expr {$encoder_band_y + $encoder_band}] $channels $encoder_channel_rows] \
        [list [dict get $unit_patterns $unit]]
}
foreach unit $decoder_units left [lrange $decoder_cuts 0 end-1] right [lrange $decoder_cuts 1 end] {
    add_region $unit [region_boxes $left $right $decoder_band_y [expr {$decoder_band_y + $decoder_band}] $channels $decoder_channel_rows] \
        [list [dict get $unit_patterns $unit]]
}
set merge_x [expr {$x0 + $core_width * [dict get $unit_area merge] / $north_area}]
add_region merge [list [list $x0 $north_strip_y $merge_x $y1]] {u_fm_merge.*}
add_region split [list [list $merge_x $north_strip_y $x1 $y1]] {u_fm_split.*}
add_region south [list [list $x0 $y0 $x1 [expr {$dec_rb_y - $halo_other_side}]]] {u_ctrl.* u_ahb_regs.*} $south_free_rows

# PINS
# Ports are placed by query along their edges. Each list is spread evenly
# over its span, in the order given.
# The final revision copies every pin shape of the base as it stands.
if {$base_def ne ""} {
    dict for {name pin} $base_pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "base pin $name is not a port of this netlist" }
        lassign [dict get $pin shape] layer_name left bottom right top
        lassign [dict get $pin at] x y
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        $bpin setPlacementStatus FIRM
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $base_pins [$bterm getName]]} { error "port [$bterm getName] has no pin in the base" }
    }
    puts "pins from the base: [dict size $base_pins]"
} else {
    proc place_along {names edge from to} {
        global pin_layer_vertical pin_layer_horizontal die_width die_height
        set count [llength $names]
        set step [expr {($to - $from) / max($count, 1)}]
        set index 0
        foreach name $names {
            set at [expr {$from + ($index + 0.5) * $step}]
            switch $edge {
                north { set layer $pin_layer_vertical; set location [list $at $die_height] }
                south { set layer $pin_layer_vertical; set location [list $at 0] }
                west { set layer $pin_layer_horizontal; set location [list 0 $at] }
                east { set layer $pin_layer_horizontal; set location [list $die_width $at] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }
    proc ports {args} {
        set names {}
        foreach pattern $args {
            set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
            if {![llength $matched]} { error "no port matches $pattern" }
            lappend names {*}$matched
        }
        return $names
    }
    set fm_write [ports fm_wr_valid fm_wr_ready fm_wr_addr* fm_wr_data*]
    set fm_read [ports fm_rd_valid fm_rd_ready fm_rd_data_valid fm_rd_addr* fm_rd_data*]
    place_along $fm_write north $x0 $middle_x
    place_along $fm_read north $middle_x $x1
    place_along [ports rnd_valid rnd_sof rnd_ready rnd_data*] west $encoder_band_y [expr {$encoder_band_y + $encoder_band}]
    place_along [ports pnl_valid pnl_sof pnl_ready pnl_data*] east $decoder_band_y [expr {$decoder_band_y + $decoder_band}]

    # The clocks enter at the south centre with the AHB-Lite port on either
    # side. The scan pins of each codec chain sit under the strip of the die that
    # the chain covers, and those of the chain that meets the centre move beside
    # the AHB-Lite pins, as do those of the hclk chain.
    set ahb_in [ports hsel hready htrans* hwrite hsize* haddr* hwdata* hresetn]
    set ahb_out [ports hreadyout hresp irq hrdata*]
    set span 250.0
    place_along $ahb_in south [expr {$middle_x - $span}] [expr {$middle_x - 30}]
    place_along [ports codec_clk hclk] south [expr {$middle_x - 30}] [expr {$middle_x + 30}]
    place_along [concat [ports codec_rst_n scan_en test_mode] $ahb_out] south [expr {$middle_x + 30}] [expr {$middle_x + $span}]
    set strip [expr {$core_width / $scan_chains_codec}]
    for {set chain 0} {$chain < $scan_chains_codec} {incr chain} {
        set center [expr {$x0 + ($chain + 0.5) * $strip}]
        if {abs($center - $middle_x) < $span + 20} { set center [expr {$middle_x - $span - 20}] }
        place_along [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {$center - 10}] [expr {$center + 10}]
    }
    place_along [list "scan_in\[$scan_chain_bus\]" "scan_out\[$scan_chain_bus\]"] south \
        [expr {$middle_x + $span + 10}] [expr {$middle_x + $span + 30}]
}

# TIE CELLS
# Synthesis ties each constant through one tie cell and trees of buffers.
# These are replaced by tie cells that drive at most the set number of pins
# each. The SRAM pins are grouped along the pin edge and their tie cells are
# fixed just outside the keep-out and marked so that repairs leave them.
# Other tied pins are grouped by name and left to the placer.
proc tied_pins {net} {
    set pins {}
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        lappend pins $bterm
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst getFirstOutput] getNet]
            lappend pins {*}[tied_pins $next]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $next
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}
proc tie_groups {pins} {
    set groups {}
    for {set i 0} {$i < [llength $pins]} {incr i $::tie_loads_max} {
        lappend groups [lrange $pins $i [expr {$i + $::tie_loads_max - 1}]]
    }
    return $groups
}
set tie_index 0
set tie_places {}
set tie_masters [list [$db findMaster sg13g2_tiehi] [$db findMaster sg13g2_tielo]]
set ties [lmap inst [$block getInsts] { if {[$inst getMaster] in $tie_masters} { set inst } else continue }]
foreach tie $ties {
    set output [$tie getFirstOutput]
    set net [$output getNet]
    set by_macro {}
    set loose {}
    foreach iterm [tied_pins $net] {
        if {[$iterm getTypeName] eq "dbBTerm"} {
            lappend loose [list [$iterm getName] $iterm]
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend by_macro [$inst getName] [list [lindex [$iterm getAvgXY] 1] $iterm]
        } else {
            lappend loose [list [plain_name $inst] $iterm]
        }
    }
    set groups {}
    dict for {macro pins} $by_macro {
        foreach group [tie_groups [lsort -integer -index 0 $pins]] { lappend groups [list $macro [lmap pin $group { lindex $pin 1 }]] }
    }
    foreach group [tie_groups [lsort -index 0 $loose]] { lappend groups [list {} [lmap pin $group { lindex $pin 1 }]] }
    foreach group $groups {
        lassign $group macro iterms
        set cell [odb::dbInst_create $block [$tie getMaster] "tie_[incr tie_index]"]
        set tied [odb::dbNet_create $block "tie_net_$tie_index"]
        [$cell findITerm [[$output getMTerm] getName]] connect $tied
        foreach iterm $iterms {
            if {[$iterm getTypeName] eq "dbITerm"} { $iterm disconnect }
            $iterm connect $tied
        }
        if {$macro ne ""} {
            dict lappend tie_places $macro [list $cell $iterms]
            $cell setDoNotTouch 1
            $tied setDoNotTouch 1
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
set row_orient {}
foreach row [$block getRows] { dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient] }
dict for {macro ties} $tie_places {
    set inst [$block findInst $macro]
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    if {$pins_down} {
        set rows [expr {floor(([$box yMin] - [um $halo_pin_side] - [um $y0]) / double([um $row_height])) - 1}]
    } else {
        set rows [expr {ceil(([$box yMax] + [um $halo_pin_side] - [um $y0]) / double([um $row_height]))}]
    }
    set y [expr {[um $y0] + int($rows) * [um $row_height]}]
    set next [$box xMin]
    foreach tie [lsort -integer -index 2 [lmap tie $ties {
        lassign $tie cell iterms
        set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
        list $cell $iterms [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }]] {
        lassign $tie cell iterms x
        set width [[$cell getMaster] getWidth]
        set x [expr {max($next, $x - $width / 2)}]
        set x [expr {round(ceil(($x - [um $x0]) / double([um $site_width]))) * [um $site_width] + [um $x0]}]
        $cell setOrient [dict get $row_orient $y]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        set next [expr {$x + $width}]
    }
}
puts "tie cells: $tie_index"

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
