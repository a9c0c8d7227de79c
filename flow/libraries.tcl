# ----------------------------------------------------------------------------
# libraries.tcl
# ASAP7 Liberty and LEF lists by corner
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set library_dir [file join $platform_dir lib NLDM]
set lef_dir     [file join $platform_dir lef]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# LVT comes first: it sets the units (ps, fF) and is the flavour of the
# flip-flops, clock buffers and clock gates.
set threshold_flavours {LVT RVT SLVT}
set corner_suffix      [dict create slow SS typical TT fast FF]

foreach corner {slow typical fast} {
  set suffix [dict get $corner_suffix $corner]
  set cell_libraries($corner) {}
  foreach flavour $threshold_flavours {
    lappend cell_libraries($corner) \
      [file join $library_dir asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz] \
      [file join $library_dir asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz] \
      [file join $library_dir asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz] \
      [file join $library_dir asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz] \
      [file join $library_dir asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib]
  }
}

# The SRAMs have one typical view, which every corner takes (the constraints
# derate it by 10%). It is read last, after the cells that set the units.
set macro_names     {fakeram7_64x256 fakeram7_128x64}
set macro_libraries {}
foreach macro $macro_names {
  lappend macro_libraries [file join $library_dir $macro.lib]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_lefs [file join $lef_dir $macro.lef]
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# The fractional sizes crowd the pins (the kit's own choice). DFFHQx4 has no
# scan twin, and the other flip-flops and latches have none with a matching
# function, so only DFFHQN survives to be swapped for SDFH.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
  DFFASRHQN*_ASAP7*
  DHL*_ASAP7*
  DLL*_ASAP7*
  SDF*_ASAP7*
  ICG*_ASAP7*
}
