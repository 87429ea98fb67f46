# ============================================================================
# synth.tcl  Synthesis of the hub to ASAP7 cells
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries

# Standard cells come first, since the first library sets the time unit.
# RVT leads and LVT and SLVT follow; the register files come last.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# ---------------------------------------------------------------- cells

# DFFHQx4 and DFFLQx4 have no scan twin. Registers and clock gates stay in
# RVT or LVT.
set_dont_use {
  *x1p*_ASAP7_75t_*  *xp*_ASAP7_75t_*
  DFFHQx4_*          DFFLQx4_*
  SDF*               DHL*               DLL*
  ICGx2*             ICGx3*             ICGx4*
  ICGx5*             ICGx6*             ICGx8*
  DFF*_ASAP7_75t_SL  ICG*_ASAP7_75t_SL
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------- registers

# Registers keep their names and polarity, so that the equivalence check
# pairs them and the scan swap finds every flop with its true value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The synchronizers keep their own cells, so that no logic merges into
# their stages and the reset bypass stays a mux under test_mode.
set_keep_hierarchy -ports ivh_sync ivh_reset_sync

# ---------------------------------------------------------------- design

read_rtl -top $::env(DESIGN_TOP) $::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------- results

report_results                   > $out_dir/results.rpt
report_cell_usage -flat          > $out_dir/cells.rpt
report_design_area               > $out_dir/area.rpt
report_checks -path_count 20     > $out_dir/timing.rpt
write_netlist -flat $out_dir/synth.v
