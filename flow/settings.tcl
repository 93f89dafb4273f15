# Hollyford-BLS flow settings, by stage

# Run
set design hollyford_bls
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Kit libraries, by group, threshold voltage and corner
proc kit_libs {vts corner} {
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The file named for the first release; RVT SIMPLE has a second one
      lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $libs
}

set macro_masters {fakeram7_2048x39 fakeregfile_128x64}
set macro_libs [lmap master $macro_masters {string cat $platform/lib/NLDM/$master.lib}]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {L R SL} {string cat $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef}]
set macro_lefs [lmap master $macro_masters {string cat $platform/lef/$master.lef}]

# Synthesis
# Flops are LVT, and the logic may map to LVT or RVT (at 1,176 ps the mapper
# takes LVT throughout). SLVT is held back for slack-driven swaps after the
# tree, so that the 28% ceiling is spent only where a path needs it.
set synth_vts {LVT RVT}
set flop_vt LVT
set core_period_ps 1176
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL}
# Clock gates come from the RTL as ICGx1 and get their cells in the tree
# stage: a link bank's gate is SLVT ICGx5 and a regfile's ICGx4 (design
# review G2), and a register gate the smallest of these whose SS edge stays
# near 60 ps at the load given in fF
set bank_gate_cell ICGx5_ASAP7_75t_SL
set regfile_gate_cell ICGx4_ASAP7_75t_SL
set register_gate_cells {{ICGx3_ASAP7_75t_SL 15} {ICGx4_ASAP7_75t_SL 20} {ICGx5_ASAP7_75t_SL 25} {ICGx8DC_ASAP7_75t_SL 46}}
set gate_cells [lsort -unique [concat $bank_gate_cell $regfile_gate_cell [lmap entry $register_gate_cells {lindex $entry 0}]]]

# Barred cells in OpenROAD: the list above, less the gate cells
proc bar_cells {} {
  set_dont_use $::dont_use_cells
  unset_dont_use $::gate_cells
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Timing corners, both loaded in every OpenROAD stage
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set all_vts {LVT RVT SLVT}

# Floorplan
set core_utilization 0.53
# The specification's ceiling on the die area (um2). Release 1.1's outline,
# 176.256 x 264.600 um, lies just under it, and chip integration places the
# block at that size, so more cells raise the utilization instead.
set die_area_max 46640
set aspect_ratio 1.5
set site asap7sc7p5t
set core_margin 1.08
set bank_master fakeram7_2048x39
set regfile_master fakeregfile_128x64
set bank_pattern {g_bank[*].u_ram.u_macro}
set regfile_west {g_desc[0].u_ram.u_macro g_desc[1].u_ram.u_macro g_bitmap[0].u_ram.u_macro}
set regfile_east {g_bitmap[1].u_ram.u_macro g_desc[2].u_ram.u_macro g_desc[3].u_ram.u_macro}
set macro_halo 2.16
set channel_share 0.3
set regfile_gap 10.0
set band_gap 10.0
set south_band_min 30.0
set strip_min 10.0
set channel_min 15.0

# Ports by edge
set pins_west {enq_* alloc_*}
set pins_east {deq_* free_*}
set pins_south {ring_* tap_* scan_* core_clk core_rst_n ring_clk ring_rst_n}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers; M8 and M9 carry power alone
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Power grid
set rail_width 0.018
set strap_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set m8_pitch 12.5
set m9_width 3.2
set bump_pitch 50.0
# The macro grids' halo, inside which pdngen stops the core straps. The rows
# are cut at macro_halo, so a grid halo as wide left the rails of the last
# rows under a bank macro without an M5 strap over 40 um of the bank pair:
# run 22's worst VSS drop (3.43% at SS) sat on a clock buffer in that row,
# against 14 mV elsewhere. A narrower grid halo takes the straps over every
# row that holds cells.
set pdn_macro_halo 1.0

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3
set scan_twin(DFFLQNx1) SDFLx1
set scan_twin(DFFLQNx2) SDFLx2
set scan_twin(DFFLQNx3) SDFLx3
set scan_exclude {*rst_sync* u_tap.*}

# Placement
set place_density 0.62
set ocv_derate 0.05
set macro_derate 0.10
