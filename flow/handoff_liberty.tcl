source flow/settings.tcl
source flow/handoff_corner.tcl
set reports $::env(REPORTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(RESULTS)/6_final.odb
read_spef $handoff/${design}_${corner}.spef

# MODEL CONSTRAINTS
# The driving cells are left out, since the model would otherwise count the
# clock port's driver into every arc.
set source [open $handoff/${design}_func_${corner}.sdc]
set target [open $reports/handoff_model_${corner}.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $reports/handoff_model_${corner}.sdc

write_timing_model -library_name ${design}_${corner} -cell_name $design $handoff/${design}_${corner}.lib
