# ATU hand-off views of one corner

source $::env(FLOW_DIR)/setup.tcl

set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set handoff $results/handoff

# Read this corner's timing views alone
# With both corners in one session the fast model takes the slow clock-to-output, so
# each corner is written in a session of its own.
read_physical
define_corners $corner
set library_tag [string toupper $tag]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${library_tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${library_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${library_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${library_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${library_tag}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Load the final layout with the model constraints
# The constraints take the divider delay of the corner that the session names.
set ::SIGNOFF_ROLE $corner
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract the routed wires with the platform's rules, which serve both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/atu_$tag.spef
read_spef $handoff/atu_$tag.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name atu_$tag -cell_name atu $handoff/atu_$tag.lib

# Record the clock insertion delays
set file [open $reports/6_final_clock_$tag.txt w]
puts $file "Clock insertion at the $corner corner, routed layout, in ps"
foreach clock {clk axi_clk} {
  puts $file [format "%-8s mean arrival at the register clock pins %.1f" $clock [mean_clock_arrival $clock]]
}
close $file
report_clock_latency -digits 1 >> $reports/6_final_clock_$tag.txt
puts "handoff: $corner views written"
