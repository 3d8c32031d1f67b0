# ATU synthesis with gatesyn
#
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set threads [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads

# Read the SS libraries, LVT first so that flops and clock cells come from it
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Read the macro views last, because the first library sets the units
read_liberty [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_64x28.lib \
  $lib_dir/fakeregfile_32x46.lib]

# Bar the cells that placement avoids and flops without a scan twin
# DFFHQNx1..3 map one to one onto SDFHx1..3 in the scan swap, so the Q-output
# DFFHQx4 is barred, and the scan cells and clock gates are left to the flow.
# Flops come from LVT alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by module for the count, while optimising across the borders
set_keep_hierarchy -all -across

read_rtl -top atu {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Hold test mode and MBIST off, as the mode constraints do on the mapped flops' QN pins
# Before mapping a register has only Q, so those lines match nothing here.
set_case_analysis 0 [get_pins -hierarchical {*test_mode$*/Q}]
set_case_analysis 0 [get_pins -hierarchical {*mbist_active$*/Q}]

# Keep the clock gates that the source places
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Write the netlist, counts and estimate
write_netlist -flat -paths $out_dir/1_synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells_by_module.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_register_record -flat $out_dir/reports/synth_registers.tsv
