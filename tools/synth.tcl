# Synthesis of ll_port

set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 4

# read the slow corner, LVT first for its time unit, then RVT, macros last
foreach flavour {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Keep registers flip-flops of LVT. DFFHQx4 has no scan twin, the scan
# cells come in after the floorplan, and the small cells crowd the routes.
set_dont_use {*DFF*_ASAP7_75t_R DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# read the design
read_rtl -top ll_port {*}$::env(RTL_FILES)

# keep every register of the RTL, as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# synthesize, with the stages for the equivalence check
# gate the clocks of enabled register groups
# Idle power in L1 needs the wide enabled registers (transmit FIFO rows,
# stored corrections, elastic-buffer entries) off the free clock.
set_clock_gating -cells ICGx2_ASAP7_75t_L

synthesize -stages $out/stages

# write the netlist and reports
write_netlist $out/ll_port.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
