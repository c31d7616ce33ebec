# ============================================================================
# global_place.tcl  Timing-driven placement and legalization of the pipe
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# First run or run after the scan stitch
# ----------------------------------------------------------------------------
# The run after the stitch starts from the first run's places, so that the
# chain order, which was taken from them, still holds.
set movable 0
set placed  0
foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED COVER}} continue
    incr movable
    if {$status eq "PLACED"} {
        incr placed
    }
}
set incremental [expr {$placed > $movable / 2 ? {-incremental} : {}}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, so ideal clocks
# time the ports as sign-off will, and no virtual tree is added.
set density 0.60
global_placement -timing_driven -density $density {*}$incremental

# Global placement leaves some cells over the macros' edges. Legalizing puts
# them on the rows cut around the macros, and the check then stops the flow
# on any overlap, macros included.
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUT)
