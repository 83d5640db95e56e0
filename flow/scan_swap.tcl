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

write_db $results/2_2_scan.odb
