# ============================================================================
# floorplan.tcl  Outline, depth macros and pins of the pipe
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# ----------------------------------------------------------------------------
# Depth macros, found by their master
# ----------------------------------------------------------------------------
# Each bank holds a low macro (pixels 0 and 1) and a high macro (pixels 2 and
# 3). The instance name carries the bank index and the half.
set macro_master fakeram7_128x64
set name_pattern {bank\D*(\d+).*(lo|hi)}

set columns [dict create lo {} hi {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne $macro_master} {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    }
    if {![regexp $name_pattern [$inst getName] -> bank half]} {
        error "floorplan: no bank and half in [$inst getName]"
    }
    dict lappend columns $half [list $bank $inst]
}
foreach half {lo hi} {
    dict set columns $half [lsort -integer -index 0 [dict get $columns $half]]
}
set banks [llength [dict get $columns lo]]
if {$banks < 1 || [llength [dict get $columns hi]] != $banks} {
    error "floorplan: the low and high macros do not pair into banks"
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width  [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL and no longer follows the netlist's cell
# area, so that a later netlist cannot move it. Its derivation from the
# slice's 5:1 shape and the 52% start is in the specification's floorplan
# section. The core is 3,123 sites by 281 rows (168.642 x 75.87 um) inside a
# margin of eight rows (2.16 um), which is also a whole number of M4 pitches,
# so the macros' M4 pins fall on routing tracks.
set core_sites  3123
set core_rows   281
set macro_gap   [expr {8 * $row_height}]
set die_margin  [expr {8 * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set column_height [expr {$banks * $macro_height + ($banks - 1) * $macro_gap}]
if {$column_height > $core_height} {
    error "floorplan: a column of $banks macros does not fit a core of [format %.2f $core_height] um"
}

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $die_margin}]
set die_uy  [expr {$core_uy + $die_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_ux $die_uy [expr {100 * $utilization}]]

initialize_floorplan -site $kit(site) \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $kit(tracks)

# The partition owns M1 to M6. M1 holds only cell pins and rails, so signals
# route on M2 to M6.
set_routing_layers -signal M2-M6

# ----------------------------------------------------------------------------
# Macro columns on the west and east edges
# ----------------------------------------------------------------------------
# The macros' pins lie on their left edge. The low halves stand mirrored in
# the west column and the high halves upright in the east column, so both
# columns face the logic between them, and a bank's two halves share a height.
# The columns are centred on the core in steps of eight rows, which keeps the
# pins on M4 tracks.
set step [expr {8 * $row_height}]
set column_ly [expr {$core_ly + floor(($core_height - $column_height) / 2 / $step + 1e-6) * $step}]
set west_x $core_lx
set east_x [expr {$core_lx + floor(($core_width - $macro_width) / $site_width + 1e-6) * $site_width}]
foreach half {lo hi} x [list $west_x $east_x] orient {MY R0} {
    foreach entry [dict get $columns $half] {
        lassign $entry bank inst
        set y [expr {$column_ly + $bank * ($macro_height + $macro_gap)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
}

# Rows are cut around the macros. The halo keeps 2 um beside the pin edge clear
# for the router and removes the short rows between stacked macros.
set halo_x [expr {40 * $site_width}]
set halo_y [expr {4 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
# The placer leaves FIRM macros where they are, so a fault here would reach
# the router. Every macro must be fixed, inside the core, on the site and row
# grid, clear of the others, and have its M4 pins on M4 tracks.
set core_box  [$block getCoreArea]
set site_dbu  [$site getWidth]
set row_dbu   [$site getHeight]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
            || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core_box xMin]) % $site_dbu || ([$box yMin] - [$core_box yMin]) % $row_dbu} {
        lappend faults "$name is off the site grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer shape
            if {[$layer getName] ne "M4"} continue
            set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[lsearch -exact -integer -sorted $m4_tracks $centre] < 0} {
                lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
            }
        }
    }
}
if {[llength $faults]} {
    error "floorplan: [llength $faults] macro faults: [lrange $faults 0 9]"
}
puts "floorplan: [llength $boxes] macros legal"

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
# Pins stay on the stretch of each edge between the macro columns.
set span_lx [expr {$core_lx + $macro_width + $halo_x}]
set span_ux [expr {$core_ux - $macro_width - $halo_x}]

proc pins_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Each interface takes a share of its edge in proportion to its pins, in the
# order given, west to east.
proc spread_pins {edge groups span_lx span_ux} {
    set total 0
    foreach group $groups {
        incr total [llength [pins_of $group]]
    }
    set x $span_lx
    foreach group $groups {
        set names [pins_of $group]
        set x_end [expr {$x + ($span_ux - $span_lx) * [llength $names] / double($total)}]
        set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $x]-[format %.3f $x_end]
        set x $x_end
    }
}

# North: the distribution, decision, reorder, commit and pass-mask buses of
# the north strip.
spread_pins top {
    {dist_valid* dist_quad* dist_credit}
    {dec_valid dec_kind* dec_mask* dec_credit}
    {rob_grant rob_data*}
    {cmt_valid cmt_we cmt_data* cmt_credit}
    {pm_valid pm_commit pm_qid* pm_mask* pm_credit}
} $span_lx $span_ux

# South: the write-back and fill buses and the L2 requests of the south
# strip, with clock, reset, scan and control in the middle.
spread_pins bottom {
    {wb_valid wb_data* wb_credit}
    {clk rst_n scan_en scan_in* scan_out* early_enable flush_req flush_ack}
    {fill_valid fill_data* fill_credit}
    {l2q_valid l2q_write l2q_tile* l2q_grant}
} $span_lx $span_ux

place_pins -hor_layers M4 -ver_layers {M3 M5}

write_db $::env(STAGE_OUT)
