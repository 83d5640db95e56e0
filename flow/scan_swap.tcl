source flow/settings.tcl
set results $::env(RESULTS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_1_floorplan.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name, in the same
# region group. The scan input loads the flop's own output until the chains
# are stitched after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {}
foreach {plain scan} $scan_swaps { dict set twins [$db findMaster $plain] [$db findMaster $scan] }
set flops [lmap inst [$block getInsts] { if {[dict exists $twins [$inst getMaster]]} { set inst } else continue }]
foreach flop $flops {
    set name [$flop getName]
    set group [$flop getGroup]
    set nets {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set master [dict get $twins [$flop getMaster]]
    odb::dbInst_destroy $flop
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]
    if {$group ne "NULL"} { $group addInst $scan }
}
puts "scan flops: [llength $flops]"

# CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. Each
# gets scan_en instead, as the engine gates have in the RTL, so that every
# gate is open in shift. Cells that only drove those test enables go.
set gates 0
set tied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} { dict set tied [$net getName] $net }
    $iterm disconnect
    $iterm connect $scan_enable
    incr gates
}
proc unloaded {net} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 0 } }
    expr {![llength [$net getBTerms]]}
}
set removed 0
set nets [dict values $tied]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {![unloaded $net]} continue
        set driver [$net getFirstOutput]
        set inputs {}
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
        lappend next {*}$inputs
    }
    set nets [lsort -unique $next]
}
puts "clock gates given scan_en: $gates, cells removed behind their old test enables: $removed"

write_db $results/2_2_scan.odb
