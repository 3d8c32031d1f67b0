# ATU final views

source $::env(FLOW_DIR)/setup.tcl

# Start from the routed layout, or from its ECO where one was made
set source_stage 5_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source_stage $::env(FINAL_SOURCE)
}
load_stage $results/$source_stage.odb $::env(FLOW_SDC)
connect_supplies
check_placement -verbose

# Extract the routed wires for timing and the parasitics view
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the database, layout, netlist, abstract and constraints
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_abstract_lef $results/6_final.lef
write_sdc $results/6_final.sdc
