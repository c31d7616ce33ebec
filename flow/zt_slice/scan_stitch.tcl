# ============================================================================
# scan_stitch.tcl  The top's four scan chains, stitched by location
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(STAGE_IN)

set block [ord::get_db_block]

# The top's chains are scan_in[16] to [19]. The lowest takes the ctl_clk
# flops alone, so that no chain changes clock and no lockup latch is needed.
set control_chain 16
set core_chains   {17 18 19}

# ----------------------------------------------------------------------------
# Free the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties the top's scan outputs low until the chains exist. Each port
# leaves its tie net, and the logic that then drives nothing goes.
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_dead_logic $input
        }
    }
    odb::dbNet_destroy $net
}

foreach chain [concat $control_chain $core_chains] {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        remove_dead_logic $net
    }
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# Each clock port's net is followed through buffers, inverters and clock
# gates to the flops that it clocks.
proc clocked_flops {port} {
    upvar #0 block block
    set flops {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set flops [$inst getName] 1
            }
        }
    }
    return $flops
}

set core_clocked    [clocked_flops clk]
set control_clocked [clocked_flops ctl_clk]

set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set name [$inst getName]
    set on_core    [dict exists $core_clocked $name]
    set on_control [dict exists $control_clocked $name]
    if {$on_core == $on_control} {
        error "scan_stitch: $name is clocked by [expr {$on_core ? {both clocks} : {neither clock}}]"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$on_core} {
        lappend core_flops [list $inst $x $y]
    } else {
        lappend control_flops [list $inst $x $y]
    }
}
if {[llength $control_flops] == 0 || [llength $core_flops] < [llength $core_chains]} {
    error "scan_stitch: [llength $core_flops] clk and [llength $control_flops] ctl_clk scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The clk flops are cut by x into three stripes of equal count, one chain
# each, west to east. A chain runs up the west half of its stripe and down
# the east half, so that it starts and ends near the south edge. Within a
# half it snakes through horizontal bands 5.4 um high.
set band 5.4

proc snake {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc out_and_back {flops band} {
    set middle [expr {[llength $flops] / 2}]
    return [concat \
        [snake [lrange $flops 0 [expr {$middle - 1}]] $band 1] \
        [snake [lrange $flops $middle end] $band 0]]
}

set orders [dict create]
dict set orders $control_chain [out_and_back [lsort -real -index 1 $control_flops] $band]

set by_x  [lsort -real -index 1 $core_flops]
set total [llength $by_x]
set count [llength $core_chains]
set index 0
foreach chain $core_chains {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    dict set orders $chain [out_and_back [lrange $by_x $first $last] $band]
    incr index
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s %12s  %-40s %s" chain clock flops wire_um first last]

dict for {chain order} $orders {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }

    set wire 0.0
    set last_x {}
    foreach flop $order {
        lassign $flop inst x y
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous

        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        if {$last_x ne {}} {
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous

    set clock [expr {$chain == $control_chain ? "ctl_clk" : "clk"}]
    puts $report [format "%-6d %-8s %7d %12.1f  %-40s %s" $chain $clock [llength $order] $wire \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Every scan flop on a chain and on scan_en
# ----------------------------------------------------------------------------
foreach flop [concat $core_flops $control_flops] {
    set inst [lindex $flop 0]
    foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName]/$pin is open"
        }
    }
}
puts "scan_stitch: [llength $core_flops] clk and [llength $control_flops] ctl_clk scan flops on\
    [dict size $orders] chains"

write_db $::env(STAGE_OUT)
