# ============================================================================
# floorplan.tcl  Outline, pipes, ROB macros, regions and pins of zt_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Views, netlist and constraints
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] libraries.tcl]

read_lef $kit(tech_lef)
foreach tag $::env(SLICE_VT) {
    read_lef $kit(cell_lef,$tag)
}
foreach name $kit(macros) {
    read_lef $kit(macro_lef,$name)
}
read_lef $::env(PIPE_LEF)

read_verilog $::env(SLICE_NETLIST)
link_design zt_slice
read_sdc $::env(SLICE_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Blocks and logic found in the netlist
# ----------------------------------------------------------------------------
set pipes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zt_pipe"} {
        lappend pipes [$inst getName]
    }
}
set pipes [lsort $pipes]
if {$pipes ne {u_pipe0 u_pipe1 u_pipe2 u_pipe3}} {
    error "floorplan: expected pipes u_pipe0 to u_pipe3, found {$pipes}"
}
set pipe_master [$db findMaster zt_pipe]
set pipe_width  [microns [$pipe_master getWidth]]
set pipe_height [microns [$pipe_master getHeight]]

# ROB macros by master, listed north to south: the depth halves, then the
# header.
set rob_masters {fakeram_256x64 fakeram7_256x32}
set rob_macros {}
foreach master $rob_masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lappend rob_macros {*}[lsort $found]
}
if {[llength $rob_macros] != 3} {
    error "floorplan: expected 3 ROB macros of $rob_masters, found {$rob_macros}"
}
set column_width 0.0
foreach name $rob_macros {
    set column_width [expr {max($column_width, [microns [[[$block findInst $name] getMaster] getWidth]])}]
}

# Standard cells. Synthesis names every cell by its unit. The register
# block's cells, which hold the register file and the core-side counters and
# flush sequencer, are kept apart by name.
set regs_patterns {}
foreach unit $::env(SLICE_REGS) {
    lappend regs_patterns "$unit\[./\]*"
}
set regs_cells {}
set regs_area  0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$inst getName]
    set in_regs 0
    foreach pattern $regs_patterns {
        if {[string match $pattern $name]} {
            set in_regs 1
        }
    }
    if {$in_regs} {
        lappend regs_cells $inst
        set regs_area [expr {$regs_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
if {![llength $regs_cells]} {
    error "floorplan: no cells of $::env(SLICE_REGS) in the netlist"
}

# The reorder buffer's cells, logic included, which synthesis names by their
# unit
set rob_cells {}
set rob_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match u_rob.* [$inst getName]]} continue
    lappend rob_cells $inst
    set rob_area [expr {$rob_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $rob_cells] < 4000} {
    error "floorplan: only [llength $rob_cells] cells of u_rob in the netlist"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen at 14,441 sites by 571 rows (779.814 x 154.17 um) and
# does not follow the netlist, so that a later netlist cannot move it. Its
# derivation is in the specification's floorplan section:
#   pipes and channels  4 x 172.962 + 3 x 11.934 = 727.65 um
#   east end            2.0 halo + 31.44 reorder buffer + 2.0 halo + 16.72
#                       ROB macros = 52.16 um
#   height              29.952 south + 80.19 pipe + 44.028 north = 154.17 um
# The reorder buffer's column holds its 2,172 um2 of cells at 45% over the
# core height. In the north strip, where placement had put it in release
# 1.0, its logic overflowed the horizontal tracks by 2,000 to 3,000 and its
# head path lost up to 245 ps to detours at global route. The north strip
# then carries the buses, the distributor and the pass-mask merge, about
# 1,140 wires at its busiest cut, and the south strip the fill, write-back
# and request buses and the L2 arbiter, about 850.
set die_sites    14441
set die_rows     571
set pipe_frozen  {172.962 80.19}
set channel_max  12.0
set halo         2.0
set density      0.5

if {abs($pipe_width - [lindex $pipe_frozen 0]) > 1e-3 || abs($pipe_height - [lindex $pipe_frozen 1]) > 1e-3} {
    error "floorplan: the pipe view is [format %.3f $pipe_width] x [format %.3f $pipe_height] um, not the frozen $pipe_frozen"
}

# Blocks stand on the top's track grid, x on the common pitch of M3 and M5
# (0.036 and 0.048 um), where the pipe's pins are, and y on the common pitch
# of M4 and M6, so that their pins meet the top's tracks.
set x_grid 0.144
set y_grid 0.192
set die_width   [expr {$die_sites * $site_width}]
set die_height  [expr {$die_rows * $row_height}]
set south_strip [expr {round(30.0 / $y_grid) * $y_grid}]
set north_strip [expr {$die_height - $south_strip - $pipe_height}]

set pipe_x [list 0.0]
foreach index {1 2 3} {
    set west [lindex $pipe_x end]
    lappend pipe_x [expr {floor(($west + $pipe_width + $channel_max) / $x_grid) * $x_grid}]
}
set hub_x     [expr {[lindex $pipe_x end] + $pipe_width}]
set hub_width [expr {$die_width - $hub_x}]
puts [format "floorplan: die %.3f x %.3f um, %.2f um east of the pipes, %.2f um between u_pipe3 and the ROB column" \
    $die_width $die_height $hub_width [expr {$hub_width - $column_width}]]

# The core leaves one row free along the north and south edges. The grid's
# via stacks on the outermost rails would otherwise stand on the M5 pins of
# those edges, which the router reported as shorts.
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
    -site $kit(site)
source $kit(tracks)

# ----------------------------------------------------------------------------
# Pipes
# ----------------------------------------------------------------------------
# Every partition stands upright with its bus pins on the north edge, so the
# copies are placed in a row without mirroring.
foreach index {0 1 2 3} x $pipe_x {
    place_macro -macro_name u_pipe$index -location [list $x $south_strip] -orientation R0 -exact
    [$block findInst u_pipe$index] setPlacementStatus FIRM
}

set channels {}
foreach index {1 2 3} {
    set west [[[$block findInst u_pipe[expr {$index - 1}]] getBBox] xMax]
    set east [[[$block findInst u_pipe$index] getBBox] xMin]
    lappend channels [microns [expr {$east - $west}]]
}
if {[tcl::mathfunc::max {*}$channels] > $channel_max} {
    error "floorplan: channels {$channels} exceed $channel_max um"
}
set pipes_west [microns [[[$block findInst u_pipe0] getBBox] xMax]]
set pipes_east [microns [[[$block findInst u_pipe3] getBBox] xMin]]

# ----------------------------------------------------------------------------
# ROB macros
# ----------------------------------------------------------------------------
# The macros stand in one column at the east edge, with their pins (M4, west
# edge in R0) in one line facing the reorder buffer's logic, so the narrower
# header macro stands flush with the column's west edge. The column sits
# low, so the cb_ pins get the east edge above it. Two rows between macros keep the supply
# rails of neighbours apart, which their grids would otherwise join by vias.
set column_bottom [expr {round(4.0 / $row_height) * $row_height}]
set macro_gap     [expr {2 * $row_height}]
set y $column_bottom
foreach name [lreverse $rob_macros] {
    set master [[$block findInst $name] getMaster]
    set width  [microns [$master getWidth]]
    place_macro -macro_name $name -location [list [expr {$die_width - $column_width}] $y] -orientation R0
    set y [expr {$y + [microns [$master getHeight]] + $macro_gap}]
}
set column_top [expr {$y - $macro_gap}]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows left in the channels are removed, so no top logic stands between
# partitions and the channels carry wires only.
set channel_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y_low [microns [$box yMin]]
    if {$y_low < $south_strip || $y_low >= $south_strip + $pipe_height} continue
    if {[microns [$box xMin]] > $pipes_west && [microns [$box xMax]] < $pipes_east} {
        odb::dbRow_destroy $row
        incr channel_rows
    }
}
puts "floorplan: $channel_rows row pieces removed from the channels"

set tap_cell TAPCELL_ASAP7_75t_[lindex $::env(SLICE_VT) 0]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The register block goes to the west end of the south strip, beside the AXI
# pins, and the reorder buffer to its column. A region holds a unit's logic
# as well as its registers, because the placer keeps every cell out of a
# region that it does not belong to: a region of registers alone pushed the
# logic between them out, 100 um apart. The other hub units get no region and
# stand where their wires pull them.
set regs_height [expr {$south_strip - $halo}]
set regs_width  [expr {ceil($regs_area / $density / $regs_height / $site_width) * $site_width}]

set regs_region [odb::dbRegion_create $block regs]
odb::dbBox_create $regs_region 0 0 [expr {round($regs_width * $dbu)}] [expr {round($regs_height * $dbu)}]
foreach inst $regs_cells {
    $regs_region addInst $inst
}

# The reorder buffer stands beside its macros, over the whole height east of
# u_pipe3. Synthesis names its cells, logic included, by the unit.
set rob_x_low  [expr {$hub_x + $halo}]
set rob_x_high [expr {$die_width - $column_width - $halo}]
set rob_region [odb::dbRegion_create $block rob]
odb::dbBox_create $rob_region [expr {round($rob_x_low * $dbu)}] [expr {round($row_height * $dbu)}] \
    [expr {round($rob_x_high * $dbu)}] [expr {round(($die_height - $row_height) * $dbu)}]
foreach inst $rob_cells {
    $rob_region addInst $inst
}
set rob_density [expr {$rob_area / (($rob_x_high - $rob_x_low) * ($die_height - 2 * $row_height))}]
puts [format "floorplan: u_rob %d cells, %.0f um2, in %.2f x %.2f um at %.1f%%" [llength $rob_cells] $rob_area \
    [expr {$rob_x_high - $rob_x_low}] [expr {$die_height - 2 * $row_height}] [expr {100 * $rob_density}]]
if {$rob_density > 0.45} {
    error "floorplan: the reorder buffer fills its column to [format %.1f%% [expr {100 * $rob_density}]], over the 45% that the outline was sized for"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins stay on M4 and M5, clear of the rails and the straps of M7 to M9.
# The cb_ pins keep 6 um above the macro column. At 2 um the router left
# end-of-line markers on the lowest ones, hemmed in by the macros' grid.
set cb_low    [expr {$column_top + 3 * $halo}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The quad pins stand over the distributor and the L2 pins under the L2
# arbiter, each centred on the mean x of the pipe pins that its unit serves.
# The return and notice pins stand over the reorder buffer's column.
proc field_centre {patterns} {
    upvar #0 block block pipe_x pipe_x pipe_master pipe_master
    set sum 0.0
    set count 0
    foreach mterm [$pipe_master getMTerms] {
        set name [regsub {\[[0-9]+\]$} [$mterm getName] {}]
        if {$name ni $patterns} continue
        set box [$mterm getBBox]
        foreach x $pipe_x {
            set sum [expr {$sum + $x + ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
set pin_half 72.0
set dist_centre [field_centre dist_quad]
set l2_centre   [field_centre {fill_data wb_data l2q_tile}]
puts [format "floorplan: pins centred at %.1f (quads) and %.1f (L2) um" $dist_centre $l2_centre]
proc pin_range {centre half} {
    upvar #0 die_width die_width
    set low  [expr {max($centre - $half, 0.0)}]
    set high [expr {min($centre + $half, $die_width)}]
    return $low-$high
}
set_io_pin_constraint -pin_names [port_names qin_*] -region top:[pin_range $dist_centre $pin_half]
set_io_pin_constraint -pin_names [port_names {ntc_* xdr_*}] -region top:$rob_x_low-[expr {$die_width - 1.0}]
set_io_pin_constraint -pin_names [port_names l2_*] -region bottom:[pin_range $l2_centre $pin_half]
set_io_pin_constraint -pin_names [port_names {cb_* rst_n}] -region right:$cb_low-$die_height
set_io_pin_constraint -pin_names [port_names {axi_* ctl_clk ctl_rst_n}] -region left:0-$south_strip

# Each pipe's chains enter and leave on the south edge under the pipe's own
# scan pins, and the top's chains and scan_en beside the hub, so no scan wire
# runs along the outline.
set scan_west Inf
set scan_east -Inf
foreach mterm [$pipe_master getMTerms] {
    if {![string match scan_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set scan_west [expr {min($scan_west, [microns [$box xMin]])}]
    set scan_east [expr {max($scan_east, [microns [$box xMax]])}]
}
set scan_margin 2.0
proc chain_pins {index} {
    set names {}
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}
foreach index {0 1 2 3} x $pipe_x {
    set_io_pin_constraint -pin_names [chain_pins $index] \
        -region bottom:[expr {$x + $scan_west - $scan_margin}]-[expr {$x + $scan_east + $scan_margin}]
}
set_io_pin_constraint -pin_names [concat scan_en [chain_pins 4]] -region bottom:[expr {$hub_x - 6.0}]-$hub_x

# rst_n enters beside its two registers in the hub. One resets the hub's own
# units nearby, and the other drives the pipes and the register block, which
# its copy reaches in one cycle like any bus.
# clk enters at the middle of the north edge, so the trunk runs at most half
# the length to either end and the insertion delay that OCV scales stays
# short. ctl_clk enters beside the register block, its only sinks.
set clock_x [expr {round($die_width / 2.0 / $x_grid) * $x_grid}]
set_io_pin_constraint -pin_names clk -region top:[expr {$clock_x - 2.0}]-[expr {$clock_x + 2.0}]
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Outline record
# ----------------------------------------------------------------------------
set record [open $::env(REPORT_DIR)/outline.rpt w]
puts $record [format "%-24s %10s %10s" item width_um height_um]
puts $record [format "%-24s %10.3f %10.3f" pipe $pipe_width $pipe_height]
foreach index {1 2 3} width $channels {
    puts $record [format "%-24s %10.3f %10s" "channel $index" $width -]
}
puts $record [format "%-24s %10.3f %10.3f" "pipes and channels" $hub_x $pipe_height]
puts $record [format "%-24s %10.3f %10.3f" "north strip" $die_width $north_strip]
puts $record [format "%-24s %10.3f %10.3f" "south strip" $die_width $south_strip]
puts $record [format "%-24s %10.3f %10.3f" hub [expr {$die_width - $hub_x}] $die_height]
puts $record [format "%-24s %10.3f %10.3f" "ROB column" $column_width [expr {$column_top - $column_bottom}]]
puts $record [format "%-24s %10.3f %10.3f" "register region" $regs_width $regs_height]
puts $record [format "%-24s %10.3f %10.3f" die $die_width $die_height]
puts $record [format "%-24s %10.3f" "aspect ratio" [expr {$die_width / $die_height}]]
puts $record [format "%-24s %10.1f" "top logic area um2" $logic_area]
puts $record [format "%-24s %10.1f" "register area um2" $regs_area]
close $record

write_db $::env(STAGE_OUT)
