# ============================================================================
# scan_stitch.tcl  Four scan chains of the pipe, stitched by location
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set chains 4

# ----------------------------------------------------------------------------
# Free the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out low until the chains exist. Each port leaves its tie
# net, and the logic that then drives nothing goes.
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

for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        remove_dead_logic $net
    }
}

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: only $total scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut by x into four stripes of equal count, one chain each,
# west to east. A chain runs up the west half of its stripe and down the east
# half, so that it starts and ends near the scan pins on the south edge.
# Within a half it snakes through horizontal bands 5.4 um high.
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

set by_x [lsort -real -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $by_x $first $last]
    set middle [expr {[llength $stripe] / 2}]
    lappend orders [concat \
        [snake [lrange $stripe 0 [expr {$middle - 1}]] $band 1] \
        [snake [lrange $stripe $middle end] $band 0]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %12s  %-40s %s" chain flops wire_um first last]

for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }

    set wire 0.0
    set last_x {}
    foreach flop [lindex $orders $chain] {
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

    set order [lindex $orders $chain]
    puts $report [format "%-6d %7d %12.1f  %-40s %s" $chain [llength $order] $wire \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Every scan flop on a chain and on scan_en
# ----------------------------------------------------------------------------
foreach flop $flops {
    set inst [lindex $flop 0]
    foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "scan_stitch: [$inst getName]/$pin is open"
        }
    }
}
puts "scan_stitch: $total scan flops on $chains chains"

write_db $::env(STAGE_OUT)
