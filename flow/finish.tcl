# ==============================================================================
# finish.tcl    Filler, supply hook-up and the final database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 9_7_eco_final_hold_2

# Half-site fillers are on the dont-use list, but the gaps need them.
unset_dont_use {FILLERxp5*}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

report_design_area

# The database and DEF are written before any extraction, which would drop the
# router's patches.
save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
