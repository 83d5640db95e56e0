source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_3_pdn.odb
read_sdc $func_sdc
set_layer_parasitics
set_thread_count $place_threads
source flow/engine_padding.tcl

set_routing_layers -signal $routing_layers -clock $routing_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Each unit's cells stay in their region's box.
global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/3_1_place.odb
