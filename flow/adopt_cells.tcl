# CELLS ADDED BY REPAIRS
# A buffer or gate that a repair adds joins the region in which the repair
# put it, so that legalization keeps it there. Left outside every region,
# such cells went to the nearest free row, which can lie a band away, and a
# reset net zigzagged through 50 buffers. Clock tree cells, port buffers and
# fixed cells stay where they are.
proc adopt_added_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [$inst isFixed]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match port_* [$inst getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "cells added by repairs that joined a region: $adopted"
}
