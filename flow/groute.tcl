# ATU global route

source $::env(FLOW_DIR)/setup.tcl

load_stage $results/3_place.odb $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route on the gcell grid and keep the congestion report
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

# Time the design on the global routes
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/3_groute_func.paths.txt
report_wns -digits 1 > $reports/3_groute_func.wns.txt
report_tns -digits 1 > $reports/3_groute_func.tns.txt

write_db $results/3_groute.odb
write_guides $results/3_groute.guide
