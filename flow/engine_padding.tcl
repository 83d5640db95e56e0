# ENGINE PADDING
# For the margin run of the floorplan, each engine cell is widened by whole
# sites on its right so that the engines take the set share more area. The
# sites are dealt out in name order, so every stage and the floorplan check
# pad the same cells.
set engine_padding [expr {[info exists ::env(ENGINE_PADDING)] ? $::env(ENGINE_PADDING) : 0.0}]
set padded_sites {}
if {$engine_padding > 0} {
    set site_dbu [expr {round($site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set owed 0.0
    set by_sites {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        if {![string match {g_engine*.u_encoder.*} [$inst getName]] && ![string match {g_engine*.u_decoder.*} [$inst getName]]} continue
        if {[[$inst getMaster] isBlock]} continue
        set owed [expr {$owed + $engine_padding * [[$inst getMaster] getWidth] / double($site_dbu)}]
        set sites [expr {int(floor($owed))}]
        if {$sites < 1} continue
        set owed [expr {$owed - $sites}]
        dict set padded_sites [$inst getName] $sites
        dict lappend by_sites $sites $inst
    }
    dict for {sites insts} $by_sites {
        set_placement_padding -instances $insts -right $sites
    }
    puts "engine padding [expr {100 * $engine_padding}]%: [dict size $padded_sites] cells widened"
}
