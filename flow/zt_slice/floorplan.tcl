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

# Standard cells. Synthesis keeps the unit's name on registers and macros
# only. The register block's registers, which hold the register file and the
# core-side counters and flush sequencer, are kept apart by name.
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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL at 14,802 sites by 594 rows (799.308 x
# 160.38 um) and no longer follows the netlist's cell area, so that a later
# netlist cannot move it. Its derivation (pipes, channels, strips and a hub
# sized for the top's logic at half density) is in the specification's
# floorplan section:
#   pipes and channels  4 x 172.962 + 3 x 11.934 = 727.65 um
#   height              29.952 south + 80.19 pipe + 50.238 north = 160.38 um
#   hub                 16.72 ROB column + 2.0 halo + top logic = 71.66 um
# The strips carry the long buses, about 820 wires in the north and 600 in
# the south. At 30 and 20 um, where the buses alone would fill about 75% and
# 82% of the M4 and M6 tracks, global routing overflowed along both strips
# once repeaters, bus gates and the top's own logic joined them. At 40 and
# 28 um the distribution bus still detoured to 2.7 times its length, and
# setup missed by 268 ps after repair at global route. At 50 and 30 um the
# same repair leaves under 5 ps.
set die_sites    14802
set die_rows     594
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
puts [format "floorplan: die %.3f x %.3f um, hub %.2f um wide, top logic at %.0f%% of the hub beside the ROB column" \
    $die_width $die_height $hub_width \
    [expr {100 * $logic_area / (($hub_width - $column_width - $halo) * $die_height)}]]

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
# The macros stand in one column flush with the east edge, with their pins
# (M4, west edge in R0) facing the hub logic. The column sits low, so the cb_
# pins get the east edge above it. Two rows between macros keep the supply
# rails of neighbours apart, which their grids would otherwise join by vias.
set column_bottom [expr {round(4.0 / $row_height) * $row_height}]
set macro_gap     [expr {2 * $row_height}]
set y $column_bottom
foreach name [lreverse $rob_macros] {
    set master [[$block findInst $name] getMaster]
    set width  [microns [$master getWidth]]
    place_macro -macro_name $name -location [list [expr {$die_width - $width}] $y] -orientation R0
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
# pins. The hub's units get no region. A hub region that held only the
# units' registers was dropped, because the placer keeps every cell out of a
# region that it does not belong to: the logic between those registers was
# pushed out over u_pipe3 and split between the strips, 100 um apart. Without
# it, placement spreads the hub's logic along the strips west of the ROB
# column, and the hub rows stay nearly empty.
set regs_height [expr {$south_strip - $halo}]
set regs_width  [expr {ceil($regs_area / $density / $regs_height / $site_width) * $site_width}]

set regs_region [odb::dbRegion_create $block regs]
odb::dbBox_create $regs_region 0 0 [expr {round($regs_width * $dbu)}] [expr {round($regs_height * $dbu)}]
foreach inst $regs_cells {
    $regs_region addInst $inst
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins stay on M4 and M5, clear of the rails and the straps of M7 to M9.
set cb_low    [expr {$column_top + $halo}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# The quad, notice, return and L2 pins stand in the middle of the north and
# south edges, over the hub's logic, which placement gathers above the middle
# pipes. At the east end, the distribution bus ran 730 um to u_pipe0, and
# both it and the L2 response missed setup by up to 96 ps at global route.
set bus_west [expr {$die_width / 2.0 - $hub_width / 2.0}]
set bus_east [expr {$die_width / 2.0 + $hub_width / 2.0}]
set_io_pin_constraint -pin_names [port_names {qin_* ntc_* xdr_*}] -region top:$bus_west-$bus_east
set_io_pin_constraint -pin_names [port_names l2_*] -region bottom:$bus_west-$bus_east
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
