# ============================================================================
# place_first.tcl  First placement, which orders the scan chains
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] regions.tcl]
read_db $::env(STAGE_IN)
read_sdc $::env(SLICE_SDC)
source $kit(set_rc)

# Only the places matter here. Repair waits for the placement after the
# stitch, which starts from these places.
global_placement -timing_driven -density 0.6
join_regions
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUT)
