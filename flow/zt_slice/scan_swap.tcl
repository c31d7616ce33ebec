# ============================================================================
# scan_swap.tcl  Scan twins for the top's own flops
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(STAGE_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt
# ----------------------------------------------------------------------------
# The pipes are blocks with chains of their own, so only the top's flops are
# swapped. D, CLK and QN move across as they are, and SE and SI stay open
# until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue

    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    # The register block keeps its flops in its own region.
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    incr swapped
}

# ----------------------------------------------------------------------------
# Every register of the top must now be a scan flop
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain]} {
    error "scan_swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"

# The new instances join the supply nets by the rules of the power grid.
global_connect

write_db $::env(STAGE_OUT)
