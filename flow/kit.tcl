# ASAP7 views shared by synthesis and layout

set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]

set tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $kit_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $kit_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]

# LVT first: it gives the flops and the clock buffers, SLVT is there for speed
set kit_flavours {LVT SLVT}

proc kit_libs {corner} {
  global kit_lib_dir kit_flavours
  set files {}
  foreach flavour $kit_flavours {
    foreach {group stamp} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set name asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib
      if {$group ne "SEQ"} { append name .gz }
      lappend files [file join $kit_lib_dir $name]
    }
  }
  return $files
}

# Cells without a scan twin of the same polarity, and the scan flops, which
# come in only by the swap after the floorplan
set kit_no_scan_twin {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_*}
set kit_scan_flops {SDFH*_* SDFL*_*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
