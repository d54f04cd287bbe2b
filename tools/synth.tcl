set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out_dir
set_thread_count $threads

# slow corner, LVT first so that it sets the units and gives the flops
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_64x256.lef

# every flop needs a scan twin for the swap after the floorplan, so flops are
# plain DFFHQN of LVT, with no latch and no asynchronous set or reset
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# registers stay by name and polarity so that equivalence pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# the gate's test pin is tied low here and joined to test_mode by the scan step
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

set sources [lsort [glob rtl/*.sv]]
set package rtl/tsq_pkg.sv
read_rtl -top napier_tsq [linsert [lsearch -all -inline -not $sources $package] 0 $package]
read_sdc -read_dir /opt/signoff constraints/napier_tsq_func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/napier_tsq.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# worst path into each clock
set clock_paths $out_dir/clock_paths.txt
close [open $clock_paths w]
foreach clock [get_clocks *] {
  set channel [open $clock_paths a]
  puts $channel "\ncapture clock [get_name $clock]"
  close $channel
  report_checks -to $clock -path_count 1 >> $clock_paths
}
