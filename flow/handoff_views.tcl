source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set handoff $results/handoff
file mkdir $handoff

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The obstructions are redrawn around the pins afterwards, so the tool's
# abstract is kept in the reports only.
write_abstract_lef -bloat_occupied_layers $reports/handoff_abstract.lef

# PIN PLACEMENT
# One row per pin shape, in microns. A signal pin is named by the die edge
# that it touches; the supply straps lie over the block and are named by net.
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                set edge over
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            lappend rows [list $name $edge [[$box getTechLayer] getName] \
                [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                [um [$box getDX]] [um [$box getDY]]]
        }
    }
}
set table [open $handoff/${design}_pins.csv w]
puts $table "port,edge,layer,x_um,y_um,width_um,height_um"
foreach row [lsort -index 0 -dictionary [lsort -index 3 -real [lsort -index 4 -real $rows]]] {
    puts $table [join $row ,]
}
close $table
puts "pin shapes: [llength $rows]"

# PARASITICS
# The kit's rules hold a single model, so each corner takes model 0 and the
# three files carry the same wires under the corner's name.
foreach {corner model} {slow_1p08V_125C 0 typ_1p20V_25C 0 fast_1p32V_m40C 0} {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $handoff/${design}_${corner}.spef
}
