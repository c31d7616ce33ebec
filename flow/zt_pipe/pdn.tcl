# ============================================================================
# pdn.tcl  Power grid of the pipe
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 rails and M2 followpins as the platform draws them. The M5 and M6 straps
# are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Depth macros
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. The core
# grid's M5 straps pass over them, and this grid drops the M4 to M5 vias.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(STAGE_OUT)
