# ============================================================================
# corners.tcl  Both corners' views, design and constraints
# ============================================================================

source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Slow and fast corners
# ----------------------------------------------------------------------------
# Hold is repaired and judged at both corners in one session. The ROB macros
# have a typical view only, which serves both corners under the 10% derate of
# the constraints. Each pipe is timed by its own view of the corner.
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} pipe_view [list $::env(PIPE_LIB) $::env(PIPE_LIB_FAST)] {
    foreach tag $::env(SLICE_VT) {
        foreach library $kit(libs,$kit_corner,$tag) {
            read_liberty -corner $corner $library
        }
    }
    foreach name $kit(macros) {
        read_liberty -corner $corner $kit(macro_lib,$name)
    }
    read_liberty -corner $corner $pipe_view
}

read_db $::env(STAGE_IN)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The caller sets clock_tree_built once the tree stands, so that the port
# budgets count from the registers' mean arrival at each corner.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error "corners: $sdc: $result"
    }
    set unmatched_pattern {^.*\y(?:not found|no matching)\y.*$}
    if {[regexp -line $unmatched_pattern $messages first]} {
        error "corners: $sdc names objects that do not exist, first: $first"
    }

    # The layout leaves scan_en free, so that the shift paths between scan
    # flops get hold repair. It is held constant in both sign-off modes, so
    # its own tree is timed for hold only. Each pipe spends most of the cycle
    # on scan_en inside, which no top budget at 1 GHz would leave it.
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max 100 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0   [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

read_constraints $::env(SLICE_SDC)

# ----------------------------------------------------------------------------
# Wire values and cell choice
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, while M5, where the trunks
# run, has 19.
source $kit(set_rc)
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction runs in OpenROAD on the routed DEF, as sign-off's does. The
# router's own extractor gave the slice's clock trunks up to 13% less
# capacitance, which put the top's registers 16 ps earlier than sign-off.
set extract_script [file join [file dirname [file dirname [info script]]] extract.tcl]

proc extract_from_def {def spef log} {
    set ::env(EXTRACT_DEF)        $def
    set ::env(EXTRACT_SPEF)       $spef
    set ::env(EXTRACT_VT)         $::env(SLICE_VT)
    set ::env(EXTRACT_BLOCK_LEFS) $::env(PIPE_LEF)
    if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::extract_script >& $log} result]} {
        error "extraction of $def failed, see $log: $result"
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# repair_hold MARGIN ?SETUP_MARGIN? repairs hold with the kit's two slowest hold buffers
# freed. One HB4xp67 delays about 40 ps at the fast corner, against 17 ps for
# a BUFx2 of the same area, so a path short of 35 ps takes one cell instead of
# three. With HB1xp67 freed too, repair chained three of those (15 ps each)
# on most inputs. They stay barred for every other repair, because they drive
# weakly.
#
# The input ports' buffers are kept as they are meanwhile: repair once sized
# the buffer of ntc_ready into an HB3xp67, 98 ps at SS, in front of the
# slice's most critical setup path.
#
# Only ends under the margin are repaired, and no hold buffer may take a
# path's setup slack under SETUP_MARGIN. Padding ends that met the margin
# added 2,251 hold buffers at global route for one end that missed it, and
# hold buffers on the ntc_ready branch took setup from +28.7 to +11.3 ps.
source $::env(PNR_HOOKS)

proc repair_hold {margin {setup_margin 0}} {
    set hold_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    set port_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^input[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend port_buffers $inst
        }
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}[hold_repair_options]
    set_dont_use $hold_cells
    foreach inst $port_buffers {
        $inst setDoNotTouch 0
    }
}
