# ==============================================================================
# common.tcl    Views, plan sizes and database hand-off of the stages
# ==============================================================================

set platform  $::env(PLATFORM_DIR)
set flow_dir  $::env(FLOW_DIR)
set root_dir  $::env(BRAYER_ROOT)
set_thread_count $::env(THREADS)

set macro_masters {fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}

# ------------------------------------------------------------------------------
# Plan sizes (um)
# ------------------------------------------------------------------------------

# Core of 4444 sites by 1111 rows (240.0 x 300.0 um), with an 8-row margin on
# every side. The first synthesis gave 8,150 um2 of cells; with about 25% for
# scan, taps and repair, and 26,945 um2 of macros, 53% utilization over the core
# less the 45 x 45 um keep-out needs 72,100 um2 of core at an aspect of 1.25.
set site_w      0.054
set row_h       0.27
set core_w      [expr {4444 * $site_w}]
set core_h      [expr {1111 * $row_h}]
set margin      [expr {8 * $row_h}]
set die_w       [expr {$core_w + 2 * $margin}]
set die_h       [expr {$core_h + 2 * $margin}]

# Process monitor at the north-east corner of the die
set keepout_size 45.0
set keepout [list [expr {$die_w - $keepout_size}] [expr {$die_h - $keepout_size}] $die_w $die_h]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# One corner's Liberty (SS, TT or FF). Hold is repaired with FF alone: with SS
# in the same session the configuration clock would take the slow latency up
# to its gate, and hold would be repaired on paths that are met at FF.
proc read_timing_views {{flavour SS}} {
  global platform macro_masters
  source $platform/liberty_suppressions.tcl
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${flavour}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# The stages repair in mbist mode: it times every path of func and, with the
# SRAM wrappers' BIST select left free, the BIST multiplexers as well, which
# func holds by case analysis. The hand-off views take func.
proc read_constraints {{mode mbist}} {
  global platform root_dir
  read_sdc $root_dir/constraints/brayer_ilp_$mode.sdc
  source $platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# Extraction with each cut's resistance set to the platform's figure
# (setRC.tcl, in ohms; V9 as V8, which it leaves out), as the technology LEF
# gives the cuts none. Extraction drops the router's patches, so no database is
# written after it, and timing is read from the SPEF that it writes: on the
# routed block of run r05, timing on the session's own extraction read +91 ps
# of setup slack at SS, and the same SPEF read back -14.6 ps, as sign-off did.
proc extract_routed {} {
  global platform
  set tech [ord::get_db_tech]
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# ------------------------------------------------------------------------------
# Stage hand-off
# ------------------------------------------------------------------------------

proc load_stage {name} {
  global flow_dir
  read_timing_views
  read_db $flow_dir/$name.odb
  read_constraints
  set_layers

  # The synthesis list, so that repair keeps to the same cells
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "wrote $flow_dir/$name.odb"
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
