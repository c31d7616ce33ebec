# ============================================================================
# congestion.tcl  Global-route overflow map of the slice
# ============================================================================

source $::env(KIT_TCL)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The placed DEF gives the die and the fixed pipes and macros, which are
# all that the map draws besides the overflow.
read_lef $kit(tech_lef)
foreach tag $::env(SLICE_VT) {
    read_lef $kit(cell_lef,$tag)
}
foreach name $kit(macros) {
    read_lef $kit(macro_lef,$name)
}
read_lef $::env(PIPE_LEF)
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

set blocks {}
set pipes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    lappend blocks $corners
    if {[[$inst getMaster] getName] eq "zt_pipe"} {
        lappend pipes $corners
    }
}
set pipes [lsort -real -index 0 $pipes]

proc place_of {x y} {
    upvar #0 pipes pipes
    if {$x > [lindex $pipes end 2]} {
        return hub
    }
    if {$y > [lindex $pipes 0 3]} {
        return north
    }
    if {$y < [lindex $pipes 0 1]} {
        return south
    }
    foreach box $pipes {
        if {$x >= [lindex $box 0] && $x <= [lindex $box 2]} {
            return pipes
        }
    }
    return channels
}

# ----------------------------------------------------------------------------
# Router's congestion report
# ----------------------------------------------------------------------------
# The last global route of the routing stage is the repair round's when
# there was one. The repair stage after routing writes its report again
# with the routing stage's markers, so it is not read. A route without
# overflow writes no report, and the map is then empty.
set reports [lsort [glob -nocomplain $::env(ROUTE_REPORTS)/route_congestion*.rpt]]
set source none
set text {}
if {[llength $reports]} {
    set source [lindex $reports end]
    set file [open $source]
    set text [read $file]
    close $file
}

set tile 4.0
set pattern {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
array set tiles {}
array set by_place {}
array set by_column {}
set total 0
foreach {match direction capacity usage overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    if {![info exists tiles($key)]} {
        set tiles($key) 0
    }
    incr tiles($key) $overflow
    set place [place_of $x $y]
    incr by_place($place,$direction) $overflow
    incr by_column($place,[expr {int($x / 25) * 25}]) $overflow
    incr total $overflow
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set worst 0
foreach key [array names tiles] {
    set worst [expr {max($worst, $tiles($key))}]
}

set out [open $::env(CONGESTION_REPORT) w]
puts $out "Overflow of [file tail $source], $total tracks, tiles of $tile um\n"
puts $out [format "%-12s %12s %12s" Place Horizontal Vertical]
foreach place {north south channels pipes hub} {
    if {![info exists by_place($place,Horizontal)] && ![info exists by_place($place,Vertical)]} continue
    puts $out [format "%-12s %12d %12d" $place \
        [expr {[info exists by_place($place,Horizontal)] ? $by_place($place,Horizontal) : 0}] \
        [expr {[info exists by_place($place,Vertical)] ? $by_place($place,Vertical) : 0}]]
}
puts $out ""
puts $out [format "%-12s %12s %12s" "x from um" North South]
for {set x 0} {$x < $die_width} {incr x 25} {
    set north [expr {[info exists by_column(north,$x)] ? $by_column(north,$x) : 0}]
    set south [expr {[info exists by_column(south,$x)] ? $by_column(south,$x) : 0}]
    if {$north + $south > 0} {
        puts $out [format "%-12d %12d %12d" $x $north $south]
    }
}
puts $out ""
puts $out [format "%-24s %12s" "Worst tiles (um)" Tracks]
set ranked {}
foreach key [array names tiles] {
    lappend ranked [list $key $tiles($key)]
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 9] {
    lassign [split [lindex $entry 0] ,] column row
    puts $out [format "%-24s %12d" [format "%.0f, %.0f" [expr {$column * $tile}] [expr {$row * $tile}]] [lindex $entry 1]]
}
close $out

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# OpenROAD shows no markers and no heat map of another router's global route
# in batch mode, so the map is drawn here and written as a PNG. Two pixels a
# micron, tiles coloured from blue (one track) to red (the worst tile).
set scale  2.0
set margin 10
set width  [expr {int($die_width * $scale) + 2 * $margin}]
set height [expr {int($die_height * $scale) + 2 * $margin}]

proc ramp {value worst} {
    set t [expr {$worst > 1 ? log($value) / log($worst) : 1.0}]
    set stops {{40 60 220} {0 200 220} {60 200 60} {240 220 0} {230 30 20}}
    set position [expr {$t * 4}]
    set low [expr {min(int($position), 3)}]
    set fraction [expr {$position - $low}]
    set color {}
    foreach a [lindex $stops $low] b [lindex $stops $low+1] {
        lappend color [expr {int($a + ($b - $a) * $fraction)}]
    }
    return $color
}

set boxes {}
foreach corners $blocks {
    lassign $corners x0 y0 x1 y1
    lappend boxes [list [expr {int($x0 * $scale) + $margin}] [expr {int(($die_height - $y1) * $scale) + $margin}] \
        [expr {int($x1 * $scale) + $margin - 1}] [expr {int(($die_height - $y0) * $scale) + $margin - 1}]]
}

set black   [binary format c3 {0 0 0}]
set strip   [binary format c3 {24 24 32}]
set fill    [binary format c3 {70 70 78}]
set outline [binary format c3 {200 200 200}]
set die_x1 [expr {$width - $margin - 1}]
set die_y1 [expr {$height - $margin - 1}]
set raw {}
for {set py 0} {$py < $height} {incr py} {
    set row \x00
    for {set px 0} {$px < $width} {incr px} {
        if {$px < $margin || $py < $margin || $px > $die_x1 || $py > $die_y1} {
            append row $black
            continue
        }
        if {$px == $margin || $py == $margin || $px == $die_x1 || $py == $die_y1} {
            append row $outline
            continue
        }
        set x [expr {($px - $margin + 0.5) / $scale}]
        set y [expr {$die_height - ($py - $margin + 0.5) / $scale}]
        set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
        if {[info exists tiles($key)]} {
            append row [binary format c3 [ramp $tiles($key) $worst]]
            continue
        }
        set pixel $strip
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$px < $bx0 || $px > $bx1 || $py < $by0 || $py > $by1} continue
            set pixel [expr {$px == $bx0 || $px == $bx1 || $py == $by0 || $py == $by1 ? $outline : $fill}]
            break
        }
        append row $pixel
    }
    append raw $row
}

proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set png [open $::env(PICTURE) w]
fconfigure $png -translation binary
puts -nonewline $png [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [chunk IEND {}]
close $png
puts [format "congestion: %d tracks in %s, worst tile %d tracks" $total [file tail $source] $worst]
