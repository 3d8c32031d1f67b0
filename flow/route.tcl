# ATU routing

source $::env(FLOW_DIR)/setup.tcl

load_stage $results/4_cts.odb $::env(FLOW_SDC)
time_mbist_paths
set block [ord::get_db_block]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and repair on the global routes
# Setup repair aims 15 ps past the limit. The lane results reach the bank write data from
# gated branches clocked up to 38 ps after the banks, and on extracted wires these paths
# lost what a repair to zero had left them.
global_route -congestion_report_file $reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
read_constraints_again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
repair_hold_by_class "global route" 4 $reports/5_route_hold_classes.txt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/5_route_drc.rpt -verbose 1

# Fill the empty sites
# Decap cells placed after routing can break spacing to the wires, so only fillers go in,
# of each threshold flavour, since a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

write_db $results/5_route.odb
write_def $results/5_route.def
write_verilog $results/5_route.v
