source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $results/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![llength [$block getRegions]]} { error "$results/6_final.def holds no unit regions" }

# UNIT COLOURS
# Each unit region gets a highlight group, the same for the encoder and the
# decoder of one engine. Groups 5 and 6 are dark and take white labels. The
# distributor's name is wider than its region, so its label starts at the
# region's west end and runs into encoder 0.
set region_style {
    distributor {4 black west distributor}
    enc0        {0 black middle "encoder 0"}
    enc1        {1 black middle "encoder 1"}
    enc2        {2 black middle "encoder 2"}
    dec0        {0 black middle "decoder 0"}
    dec1        {1 black middle "decoder 1"}
    dec2        {2 black middle "decoder 2"}
    collector   {4 black middle collector}
    merge       {5 white middle "frame-memory merge"}
    split       {3 black middle "frame-memory split"}
    south       {6 white middle "control and registers"}
}
set sram_group 7

# PICTURE
# Highlights and display controls work only inside the GUI, so the offscreen
# GUI runs this script and closes again. The supply grid, the routing and the
# fill cells are hidden, which leaves the SRAMs, the placed cells and the pins.
gui::show {
    foreach region [$block getRegions] {
        lassign [dict get $region_style [$region getName]] group colour place text
        foreach cells [$region getGroups] {
            foreach inst [$cells getInsts] { gui::highlight_inst [$inst getName] $group }
        }
        set boxes [$region getBoundaries]
        set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        set y [expr {($y1 + $y2) / 2.0 / $dbu}]
        if {$place eq "west"} {
            gui::add_label [expr {$x1 / double($dbu) + 5}] $y $text "left center" $colour 12
        } else {
            gui::add_label [expr {($x1 + $x2) / 2.0 / $dbu}] $y $text center $colour 12
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { gui::highlight_inst [$inst getName] $sram_group }
    }

    foreach control {Nets/Power Nets/Ground {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}} {
        gui::set_display_controls $control visible false
    }
    save_image -resolution 4 $reports/layout_routed.png
} false
