# ATU placement

source $::env(FLOW_DIR)/setup.tcl

load_stage $results/3_scan.odb $::env(FLOW_SDC)
time_mbist_paths
set block [ord::get_db_block]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $results/3_1_gplace.odb

# Stitch the scan chains on this placement
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer the ports and repair slew, capacitance and fan-out
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# Add the spare-cell islands for metal-only fixes, outside the scan chains
source $::env(FLOW_DIR)/spare_cells.tcl

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_cells_by_unit $reports/place_cells_by_unit.txt

# Report utilization as cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "place: utilization %.1f%% of a %.1f x %.1f um core" [expr {100 * $used / $core_area}] [um [$core dx]] [um [$core dy]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

connect_supplies
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
