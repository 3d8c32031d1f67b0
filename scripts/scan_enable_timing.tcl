# Scan enable timing of the hand-off netlist

set corner [string tolower $::env(SCAN_ENABLE_CORNER)]
set handoff build/atu/handoff
if {[info exists ::env(SCAN_ENABLE_HANDOFF)]} {
  set handoff $::env(SCAN_ENABLE_HANDOFF)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 10000

# Read the corner's cells, the macros' typical views and the routed netlist
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $handoff/atu.v
link_design atu
read_spef $handoff/atu_$corner.spef
puts "scan enable: netlist and $corner parasitics read from $handoff"

# Clock the shift as the shift constraints do
# axi_clk lags clk at the pins by the partition's divider path in shift as well.
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports axi_clk]
set divider_delay [dict get {ss {66 89} ff {37 48}} $corner]
set_clock_latency -source -early [lindex $divider_delay 0] [get_clocks axi_clk]
set_clock_latency -source -late [lindex $divider_delay 1] [get_clocks axi_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold test mode, as SCAN_MODE does, and launch scan_en at the clk edge at the pin
# Every mode's constraints hold scan_en constant, so sign-off never times it. The slacks below give the
# tester's window for changing it between the last shift edge and the capture edge.
set_case_analysis 0 [get_pins {*.test_mode$*/QN}]
set_input_delay 0 -clock clk [get_ports scan_en]

# Report the worst setup and hold path from scan_en
foreach {delay label} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "scan enable: FAILED: no $label path from scan_en"
    exit 1
  }
  set worst [lindex $paths 0]
  set slack($label) [get_property $worst slack]
  set endpoint($label) [get_full_name [get_property $worst endpoint]]
  report_checks -from [get_ports scan_en] -path_delay $delay -digits 1
}

# Turn the slacks into tester windows at the pin
set setup_before [expr {$period - $slack(setup)}]
set change_after [expr {$slack(hold) < 0 ? -$slack(hold) : 0.0}]
puts [format "scan enable: %s: settle scan_en %.1f ps before the capture edge (worst at %s)" \
  $corner $setup_before $endpoint(setup)]
puts [format "scan enable: %s: change scan_en at least %.1f ps after a clock edge (worst at %s, hold slack %.1f ps)" \
  $corner $change_after $endpoint(hold) $slack(hold)]
