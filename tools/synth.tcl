set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES AT THE SLOW CORNER
# Standard cells come first, since the first library sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
# Views of hardened blocks that the level instantiates.
foreach view [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}] {
    read_liberty $view
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Every register must have a scan twin (DFFHQN to SDFH), so flops with a Q
# output are barred.  DFFASRHQNx1 stays free for the reset synchronizers,
# the only registers of the RTL with an asynchronous clear, which stay off
# the scan chains.  Scan flops and clock gates come only from the scan swap
# and the clock_gate wrapper.  The small xp cells stay out as in the kit's
# flow, because their pins crowd M1 and M2.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DHL* DLL*
    SDF*
    FAx1_* MAJx2_* MAJIxp5_*
}

# LAYOUT ESTIMATE
# SLVT is held to a small share of cells: every SLVT twin counts as larger.
# Paths are built 5% longer than the constraints say, for the scan flops
# (slower than the plain ones) and for what placement loses.
set_layout_estimate -figures {leak_price 0.25 derate 0.05}

# REGISTERS
# Registers stay one for one with the RTL, constant and equal ones too, so
# that the register-level checks pair them by name.  No register may hold the
# complement of its RTL value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# RESULTS
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
