source flow/settings.tcl
source flow/handoff_corner.tcl
# The timer's reading of gates whose inputs carry one signal is set as the
# sign-off's timer reads them, by the hook that the build names (the
# hand-off timing section of the tools' README). The step fails without it.
source $::env(TIMING_HOOK)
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

# PORT TRANSITION
# The model writer holds every input other than the one that it measures at
# the design's maximum transition, which is otherwise the library's 2.5 ns.
# Where a gate joins several inputs, that slew put up to 11 ps on the setup
# arcs. The limit is twice the slowest transition that the interface's
# sg13g2_buf_4 gives at a pin (0.15 ns at hclk, slow corner), and the model
# carries it as every pin's max_transition.
set_max_transition 0.3 [current_design]

write_timing_model -library_name ${design}_${corner} -cell_name $design $handoff/${design}_${corner}.lib
