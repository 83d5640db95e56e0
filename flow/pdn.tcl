source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_2_scan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps north to south, which are the block's
# supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
    -spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}] -offset $tm1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps run east to west over each SRAM, across its Metal4 supply
# pins, and join the TopMetal1 straps above. They stop at the SRAM's edges,
# because the stacks from the Metal1 rails to TopMetal1 cannot pass a Metal5
# strap of the other net.
define_pdn_grid -name sram -macro -cells $macro_master -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
