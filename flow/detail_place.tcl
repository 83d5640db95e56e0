source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/3_2_stitch.odb
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
source flow/engine_padding.tcl

# LEGALIZATION
source flow/adopt_cells.tcl
adopt_added_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Spare cells stay where they are from here on.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
}
puts "spare cells fixed: $fixed"

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
write_verilog $results/3_3_place.v
