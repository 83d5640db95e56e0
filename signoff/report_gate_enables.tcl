source flow/settings.tcl
set parasitics $::env(GATE_SPEF_DIR)
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib]

# CLOCK GATE ENABLES
# Setup and hold at every clock gate's enable, at each corner with the
# sign-off's parasitics of that corner and in each mode, one corner a
# session as the sign-off times them.
set corner $::env(CORNER)
set libs [dict get [list slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs] $corner]
set spef $parasitics/$corner.spef
foreach file [list $::env(RESULTS)/6_final.def $spef] {
    if {![file exists $file]} { puts "MISS $file is missing"; exit 1 }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $libs { read_liberty $lib }
read_def $::env(RESULTS)/6_final.def
set ::clock_tree_built 1
read_spef $spef
set pins [get_pins -hierarchical */GATE]
if {[llength $pins] < 100} { puts "MISS only [llength $pins] clock gate enables were found"; exit 1 }
foreach sdc [list $func_sdc $shift_sdc] mode {func shift} {
    if {$mode eq "shift"} { delete_clock [all_clocks] }
    read_sdc $sdc
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
    puts [format "gate enables %-5s %-16s %d pins, setup %+.3f ns, hold %+.3f ns" $mode $corner [llength $pins] $setup $hold]
}
