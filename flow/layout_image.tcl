source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $results/3_3_place.def

save_image -resolution 3 $reports/layout_placed.png
