set kit $::env(FLOW_HOME)/platforms/asap7

set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# the first flavour gives the flops, ties and clock buffers
set flavours {LVT RVT SLVT}
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

proc kit_libs {corner} {
  global kit flavours corner_tag
  set tag $corner_tag($corner)
  set libs {}
  foreach flavour $flavours {
    lappend libs \
      $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  return $libs
}

# small cells crowd the pins, DFFHQx4 has no scan twin, and SDFH, ICG and delay cells are placed on purpose only
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

set flop_lib $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan twins of the flops that synthesis uses
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set sram_lef $kit/lef/fakeregfile_64x64.lef
set sram_lib $kit/lib/NLDM/fakeregfile_64x64.lib
