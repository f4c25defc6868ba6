set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# CORNERS
set kit_corners {SS FF}
set kit_vts {LVT RVT SLVT}

proc kit_vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Liberty files of one corner, main threshold first so that it sets the units.
proc kit_libs {corner} {
  global kit_lib_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    foreach {family issue} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $kit_lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$issue.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The kit has typical-only views of its register files, read at every corner.
proc kit_macro_lib {macro} {
  global kit_lib_dir
  return $kit_lib_dir/$macro.lib
}

proc kit_macro_lef {macro} {
  global kit_dir
  return $kit_dir/lef/$macro.lef
}

# LEF
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
  lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_[kit_vt_tag $vt]_1x_220121a.lef
}
set kit_rc_script $kit_dir/setRC.tcl
set kit_tracks_script $kit_dir/openRoad/make_tracks.tcl

# CELLS
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_port_buffer BUFx3_ASAP7_75t_L
set kit_enable_buffer BUFx4_ASAP7_75t_L
set kit_inverter INVx2_ASAP7_75t_L

# Small pin-dense cells are barred to keep the lower layers routable. Flip-flops
# are LVT only until the threshold swap. DFFHQx4 and DFFLQx4 have no scan twin,
# and the scan cells themselves are placed only by the scan swap. Latches come
# from the RTL alone.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_*
                  SDF* DHL* DLL*}

# Synthesis may also map to the xp gates, the kit's smallest sizes and the
# only ones of most inverting gates, which took 0.67 mW off the corner turn's
# cells. The repairs keep to the list above: with the xp cells in them too, the
# top's scan path into group 3 missed its budget by 0.6 ps, and in one run the
# port buffer on reg_rst_n went.
set kit_synth_dont_use {*x1p*_ASAP7* HB*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_*
                        SDF* DHL* DLL*}

# Scan twin of each flip-flop that synthesis may use
set kit_scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# POWER
set kit_rail_layers {M1 M2}
set kit_rail_width 0.018
set kit_rail_pitch 0.54
