source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set start $::env(CHANGE_START)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $results/6_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS ROUTED AGAIN AND SPARES TAKEN
# The change's start and result are compared net by net as DEF text. A net
# whose statement differs was routed again, by the change or by the router
# beside it, and a spare with a pin that moved between nets was taken.
proc def_nets {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text $first]
    if {$first < 0 || $last < 0} { error "$path holds no NETS section" }
    set nets {}
    foreach statement [split [string range $text $first+1 $last] ";"] {
        if {[regexp {^\s*-\s+(\S+)} $statement -> name]} { dict set nets $name $statement }
    }
    return $nets
}
proc connections {statement} {
    regexp {^[^+]*} $statement head
    lmap {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] { list $inst $pin }
}

set before [def_nets $start/6_final.def]
set after [def_nets $results/6_final.def]
set rerouted {}
set taken {}
dict for {name statement} $after {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    if {$old eq $statement} continue
    if {[$block findNet $name] eq "NULL"} { error "net $name of the DEF is not in the layout" }
    lappend rerouted $name
    set old_pins [connections $old]
    set new_pins [connections $statement]
    foreach pin [concat $old_pins $new_pins] {
        set inst [lindex $pin 0]
        if {[string match spare_* $inst] && ($pin ni $old_pins || $pin ni $new_pins)} { dict set taken $inst 1 }
    }
}
set taken [dict keys $taken]
if {![llength $rerouted]} { error "$results/6_final.def routes no net other than its start does" }
if {![llength $taken]} { error "no spare of $results/6_final.def changed its nets" }
set names [open $reports/change_image.rpt w]
puts $names "nets routed again: [llength $rerouted]"
foreach name [lsort $rerouted] { puts $names "  $name" }
puts $names "spares taken: [llength $taken]"
foreach name [lsort $taken] { puts $names "  $name" }
close $names
puts "nets routed again: [llength $rerouted], spares taken: [llength $taken]"

# PICTURE
# The final's layout is drawn dim: no routing, supply grid, fill or cell
# shapes, only the cells' outlines and grey unit names. Highlights are drawn
# whatever the layer controls say, so the change stands out on top. The
# south strip's name goes to its east end, clear of the register bank, and
# the legend into the south-east SRAM.
set region_names {
    distributor {west distributor}  enc0 {middle "encoder 0"}  enc1 {middle "encoder 1"}
    enc2 {middle "encoder 2"}  dec0 {middle "decoder 0"}  dec1 {middle "decoder 1"}
    dec2 {middle "decoder 2"}  collector {middle collector}  merge {middle "frame-memory merge"}
    split {middle "frame-memory split"}  south {east "control and registers"}
}
set net_group 1
set spare_group 4
set legend ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$legend eq "" || [$box yMin] < [$legend yMin] || ([$box yMin] == [$legend yMin] && [$box xMin] > [$legend xMin])} {
        set legend $box
    }
}
set legend_x [expr {([$legend xMin] + [$legend xMax]) / 2.0 / $dbu}]
set legend_y [expr {([$legend yMin] + [$legend yMax]) / 2.0 / $dbu}]

gui::show {
    foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} {Shape Types/Routing/Segments} {Shape Types/Routing/Vias}} {
        gui::set_display_controls $control visible false
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
            gui::set_display_controls Layers/[$layer getName] visible false
        }
    }

    foreach region [$block getRegions] {
        lassign [dict get $region_names [$region getName]] place text
        set boxes [$region getBoundaries]
        set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu)}]
        set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu)}]
        set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2.0 / $dbu}]
        switch $place {
            west { gui::add_label [expr {$x1 + 5}] $y $text "left center" gray 12 }
            east { gui::add_label [expr {$x2 - 5}] $y $text "right center" gray 12 }
            default { gui::add_label [expr {($x1 + $x2) / 2}] $y $text center gray 12 }
        }
    }
    gui::add_label $legend_x [expr {$legend_y + 34}] "[llength $rerouted] nets routed again" center yellow 11
    gui::add_label $legend_x [expr {$legend_y - 34}] "[llength $taken] spare cells taken" center red 11

    foreach name $rerouted { gui::highlight_net $name $net_group }
    foreach name $taken { gui::highlight_inst $name $spare_group }
    save_image -resolution 4 $reports/layout_routed.png
} false
