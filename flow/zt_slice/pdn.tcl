# ============================================================================
# pdn.tcl  Top power grid and bump feed points of zt_slice
# ============================================================================

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap pattern
# ----------------------------------------------------------------------------
# VDD and VSS straps on M7 alternate 2.7 um apart, and on M8 3 um apart. The
# analysis at the top draws each pipe's current at the middle of its narrow M6
# pin straps, and with M7 and M8 at twice these pitches the drop there was
# 3.2% against the top's 2%. The M7 pattern puts a strap on the middle of the
# narrowest ROB macro, whose own grid spans only its supply pins, so that
# both nets cross it, and the straps then clear the east edge by about 1.5
# um. With the pair centred on the macro instead, a strap stood 0.1 um from
# the edge, and its via stack hemmed in the cb_ pins there, which the router
# left with end-of-line markers. Offsets give strap centres.
set m7_pitch 5.4
set m7_width 0.544
set narrowest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {fakeram_256x64 fakeram7_256x32}} continue
    if {$narrowest eq "" || [$master getWidth] < [[$narrowest getMaster] getWidth]} {
        set narrowest $inst
    }
}
set box [$narrowest getBBox]
set narrow_centre [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set m7_offset [expr {fmod($narrow_centre, $m7_pitch)}]

set macro_low  [expr {double([$box xMin]) / $dbu}]
set macro_high [expr {double([$box xMax]) / $dbu}]
set crossing {}
set last 0.0
for {set index 0} {$m7_offset + $index * $m7_pitch / 2 < $die_width} {incr index} {
    set centre [expr {$m7_offset + $index * $m7_pitch / 2}]
    if {$centre - $m7_width / 2 >= $macro_low && $centre + $m7_width / 2 <= $macro_high} {
        lappend crossing [expr {$index % 2}]
    }
    set last $centre
}
if {[llength [lsort -unique $crossing]] < 2} {
    error "pdn: the M7 straps do not cross [$narrowest getName] with both nets"
}
set clearance [expr {$die_width - $last - $m7_width / 2}]
if {$clearance < 0.5} {
    error [format "pdn: an M7 strap stands %.3f um from the east edge" $clearance]
}

# M9 straps alternate every 6.25 um, so a bump pad of 16 um always covers a
# strap of its own net.
set m9_pitch 12.5
set m9_width 1.6
set m9_offset [expr {$m9_pitch / 2}]

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6       -pitch 6.0       -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Cut pitches of 0.08 (V6) and 0.114 (V8) keep the via arrays within the
# sign-off deck's spacing, which is wider than the technology LEF's.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Pipes
# ----------------------------------------------------------------------------
# Each pipe brings its own grid up to M6 straps, which the top's M7 crosses.
define_pdn_grid -name pipes -macro -cells {^zt_pipe$} -voltage_domains CORE
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch 0.08

# ----------------------------------------------------------------------------
# ROB macros
# ----------------------------------------------------------------------------
# Supply pins are M4 rails across each macro, picked up by M5 and M6 straps
# over it. The grid spans the supply pins rather than the outline, so it stops
# short of the east edge and makes no pins there.
define_pdn_grid -name rob -macro -cells {^fakeram_256x64$ ^fakeram7_256x32$} \
    -voltage_domains CORE -grid_over_pg_pins -starts_with POWER
add_pdn_stripe -grid rob -layer M5 -width 0.12  -pitch 2.16 -offset 0.54
add_pdn_stripe -grid rob -layer M6 -width 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid rob -layers {M4 M5}
add_pdn_connect -grid rob -layers {M5 M6}
add_pdn_connect -grid rob -layers {M6 M7} -cut_pitch 0.08

pdngen -dont_add_pins -failed_via_report $::env(REPORT_DIR)/pdn_failed_vias.rpt

# Every pipe, macro and tap must reach the straps of its net. The grid has no
# pins, because the bumps feed it.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals \
        -error_file $::env(REPORT_DIR)/grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Bumps of 16 um stand on a 25 um grid in rows 50 um apart, VDD and VSS in a
# checkerboard, so each rail's bumps are 50 um apart along a row. Each feeds
# the M9 straps of its net under it at four points.
set pad_half 8.0
set m9_centres [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set centre [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
            if {$centre ni [dict get $m9_centres $name]} {
                dict lappend m9_centres $name $centre
            }
        }
    }
}

# The columns are centred on the outline, on the M9 strap grid. From x =
# 6.25 um the last column stood 23.6 um from the east edge, where the reorder
# buffer's macros and its densest logic are, and that corner dropped 2.61% on
# VDD in the sign-off of commit 5bd865d. The checkerboard starts with VDD at
# the ends of the outer rows, because a VDD bump covers one strap of its net
# and a VSS bump two.
set columns [expr {int(($die_width - 2 * $pad_half) / 25.0) + 1}]
set centred [expr {($die_width - 25.0 * ($columns - 1)) / 2}]
set first_column [expr {$m9_offset + $m9_pitch * round(($centred - $m9_offset) / $m9_pitch)}]
set sources [dict create VDD {} VSS {}]
foreach row {-1 0 1} {
    set bump_y [expr {$die_height / 2 + 50.0 * $row}]
    for {set column 0} {$first_column + 25.0 * $column <= $die_width - $pad_half} {incr column} {
        set bump_x [expr {$first_column + 25.0 * $column}]
        if {$bump_x < $pad_half} continue
        set net [expr {($column + $row + 1) % 2 == 0 ? "VDD" : "VSS"}]
        foreach x [dict get $m9_centres $net] {
            if {abs($x - $bump_x) > $pad_half - $m9_width / 2} continue
            foreach dy {-6.0 -2.0 2.0 6.0} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
            }
        }
    }
}

# The feed points go to sign-off as a file of its own, which is committed
# beside the configuration and compared with this one by make signoff.
set toml [open $::env(REPORT_DIR)/power_sources.toml w]
puts $toml "# [string repeat = 76]"
puts $toml "# zt_slice.power.toml  Bump feed points of the slice grid"
puts $toml "# [string repeat = 76]"
puts $toml "# Written by flow/zt_slice/pdn.tcl from the power grid. Do not edit."
puts $toml ""
puts $toml "\[power\]"
foreach net {VDD VSS} {
    puts $toml "sources.$net = \["
    puts $toml "    [join [dict get $sources $net] ",\n    "]"
    puts $toml "\]"
}
close $toml
puts [format "pdn: bump columns from x = %.2f um, %d VDD and %d VSS feed points" $first_column \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

write_db $::env(STAGE_OUT)
