set_thread_count 6

set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir/reports

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeregfile_64x64.lef]

# Slow corner first, so that single-corner reports default to SS. The SRAM views are typical only and
# serve both corners.
proc read_timing_libraries {} {
  source $::env(PNR_LIBS)
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    if {![info exists lib_files($kit_corner)] || [llength $lib_files($kit_corner)] == 0} {
      error "no $kit_corner Liberty list in $::env(PNR_LIBS)"
    }
    foreach lib [concat $lib_files($kit_corner) $lib_sram] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
  # Signal wires before routing, correlated against R27's routed extraction: over 1,928 sampled nets longer than
  # 20 um of estimate, the extracted wire capacitance was 1.30 times the kit's estimate (0.225 against 0.173 fF/um)
  # and the resistance 36.3 against 32.3 ohm/um. The repairs before routing then size for the routed load.
  set_wire_rc -signal -resistance 3.63e-2 -capacitance 2.25e-1
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

proc load_stage {odb} {
  read_timing_libraries
  read_db $odb
  read_constraints
}

# CELL CHOICES
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
# Rows mix three threshold flavours, and each gap takes a filler of its neighbours' flavour
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ROUTING LAYERS
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Setup is worst at the slow corner and hold at the fast one
proc report_stage {name} {
  set report $::pnr_dir/reports/$name.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $report
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} >> $report
  report_design_area >> $report
  puts "$name timing, setup at SS and hold at FF (ps):"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_design_area
}
