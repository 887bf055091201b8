# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set threads 8

# threshold flavours, the first gives flops and clock buffers
set vt_names {LVT RVT SLVT}
set vt_tags {L R SL}

# corner files by role
set corner_tag {slow SS typical TT fast FF}

proc corner_libs {role} {
  global lib_dir vt_names corner_tag
  set tag [dict get $corner_tag $role]
  set files {}
  foreach vt $vt_names {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# memories, typical view only
set sram_masters {fakeram7_64x256 fakeram7_128x64}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $lib_dir/$master.lib
  lappend sram_lefs $lef_dir/$master.lef
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

set flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# routing
# Global routing holds back a quarter of every layer, the platform's setting, so that detailed routing has room.
set route_adjustment 0.25
