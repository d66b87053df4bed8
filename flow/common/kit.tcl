# ASAP7 views and cell choices shared by every stage

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $platform_dir lib NLDM]
set kit_lef_dir [file join $platform_dir lef]

# Threshold flavours; the first sets the units, the flops and the clock buffers
set kit_vts {LVT RVT SLVT}

# Liberty of the standard cells at one corner (SS, TT or FF)
proc kit_cell_libs {corner} {
  global kit_lib_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    lappend files [file join $kit_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    lappend files [file join $kit_lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    foreach group {AO OA SIMPLE} {
      lappend files [file join $kit_lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
  }
  return $files
}

set kit_tech_lef [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set kit_cell_lefs [list \
  [file join $kit_lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $kit_lef_dir asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $kit_lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set kit_rc_file [file join $platform_dir setRC.tcl]
set kit_tracks_file [file join $platform_dir openRoad make_tracks.tcl]
set kit_site asap7sc7p5t

# Macro views: the kit's LEF, and Liberty from build/views without internal power
proc kit_macro_lef {macro} {
  global kit_lef_dir
  return [file join $kit_lef_dir $macro.lef]
}

proc kit_macro_lib {macro} {
  return [file join build views $macro.lib]
}

# Cells that no step may use: the four-drive flop has no scan twin, scan
# flops come only from the scan swap, clock gates only from the RTL wrapper,
# and the fractional drives crowd the pins
set kit_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN* DFFASRHQN*
  DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_port_buffer BUFx4_ASAP7_75t_L

# Scan twins of the plain flops; SDFH has only QN, like the flops it replaces
set kit_scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
