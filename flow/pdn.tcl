# ==============================================================================
# pdn.tcl    Rails, M5 straps and the M8/M9 supply mesh
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The keep-out's routing obstructions stop every layer of the grid at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 3.0
# Every 16 um bump pad covers at least one M9 strap of its own net, since a
# pad is wider than the strap pitch plus a strap.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays on V5 to V8 break the cut spacing rules. The stack's M6
# and M7 pads are as tall as its cut array, and under a 1.6 um M8 strap they
# broke M6's 640 nm maximum width (247 markers in the sampled windows of run
# r05's DRC): eight rows of cuts keep them 0.60 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The M5 straps cross each SRAM and meet its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 3_pdn
