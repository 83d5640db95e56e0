source flow/settings.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $results/6_final.def

save_image -resolution 4 $reports/layout_routed.png
