# ============================================================================
# regions.tcl  Region membership of cells before each legalization
# ============================================================================

# The detailed placer keeps every cell that belongs to no region off the
# regions' rows. Cells that placement, repair or the clock tree put inside a
# region's box therefore join that region before each legalization, so that
# they stay where they stand instead of being pushed out past its edge.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry region x_low y_low x_high y_high
            if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
                $region addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined cells joined the region that they stand in"
}
