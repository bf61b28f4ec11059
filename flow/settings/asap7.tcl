set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# threshold flavours
# flops, ties and synthesis buffers take the first flavour; logic is mapped to LVT alone, which meets
# the period, and SLVT (ten times the leakage of LVT) is left to timing repair, under the 35% target
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set primary_vt L
set logic_vts {L}

# liberty by corner
# gzipped files are unpacked under build/, because abc reads only plain text
set corner_tags {ss SS ff FF tt TT}
set lib_groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120}

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set tapcell_tcl $platform_dir/openRoad/tapcell.tcl
set rc_tcl $platform_dir/setRC.tcl

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, latches are not intended, and scan flops and clock gates come only from the flow or the RTL
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* *DHL* *DLL*}

# scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

proc kit_cell {name {vt ""}} {
  if {$vt eq ""} { set vt $::primary_vt }
  return ${name}_ASAP7_75t_$vt
}

proc kit_libs {corner {vts ""}} {
  if {$vts eq ""} { set vts $::vt_tags }
  set corner_name [dict get $::corner_tags $corner]
  set libs {}
  foreach vt $vts {
    foreach group $::lib_groups {
      set stem asap7sc7p5t_[format $group [dict get $::vt_names $vt] $corner_name]
      if {[file exists $::env(KIT_DIR)/$stem.lib]} {
        lappend libs $::env(KIT_DIR)/$stem.lib
      } else {
        error "kit library $stem.lib is not unpacked in $::env(KIT_DIR)"
      }
    }
  }
  return $libs
}

proc kit_lefs {{vts ""}} {
  if {$vts eq ""} { set vts $::vt_tags }
  set lefs [list $::tech_lef]
  foreach vt $vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

# slow and fast corners in one session, for repair of setup and hold together
proc load_corners {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# clock tree
# the platform's clock wire estimate is 51 ohm/um, while M5, where the trunks run, has 19
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_cell ICGx4_ASAP7_75t_SL

# port buffers
set input_buffer BUFx2_ASAP7_75t_L
set output_buffer BUFx4_ASAP7_75t_L

# hold repair
# the delay cells are freed from the platform's ban on fractional drives for hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# finishing
# the decap cells carry M1 shapes, which would break spacing to wires that are already routed, so
# only plain fillers go in after routing, one set in each threshold flavour to match the implants
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells {FILLER* TAPCELL*}
set extraction_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set stream_script $::env(FLOW_HOME)/util/def2stream.py

proc kit_gds {{vts ""}} {
  if {$vts eq ""} { set vts $::vt_tags }
  set files {}
  foreach vt $vts {
    lappend files $::platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  return $files
}
