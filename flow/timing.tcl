# Timing report of a saved stage in one mode

source $::env(FLOW_DIR)/setup.tcl

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
load_stage $results/$stage.odb $::env(TIMING_SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# Extract routed wires, or estimate them from global routes or from placement
if {[regexp {^[56]_} $stage]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage.spef
  read_spef $results/$stage.spef
} elseif {[string match *groute* $stage]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set prefix $reports/${stage}_$mode
report_wns -digits 1 > $prefix.wns.txt
report_tns -digits 1 > $prefix.tns.txt
report_worst_slack -max -digits 1 > $prefix.setup.txt
report_worst_slack -min -digits 1 > $prefix.hold.txt
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout input_pin} -digits 1 > $prefix.paths.txt
report_checks -path_delay max -group_path_count 300 -sort_by_slack -format end -digits 1 > $prefix.endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
check_setup -verbose > $prefix.check_setup.txt

# Failing setup endpoints by path class
source $::env(FLOW_DIR)/path_classes.tcl
file delete $prefix.classes.txt
report_setup_classes "$stage $mode" 0 $prefix.classes.txt

# Stop on an unclocked register or an unconstrained endpoint
# Input ports that nothing reads count as endpoints once their buffers are gone; they
# are left out here.
set block [ord::get_db_block]
set findings {}
set file [open $prefix.check_setup.txt]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {[string match {  *} $line] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    continue
  }
  lappend findings $line
}
close $file
if {[llength [lsearch -all -inline -not $findings {Warning:*}]] > 0} {
  error "check_setup finds unclocked or unconstrained parts in $mode, see $prefix.check_setup.txt"
}

# Print the summary to the log
puts "timing $stage $mode:"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the slew at the scan enable pins with scan_en free
# Every mode holds scan_en constant, which hides its tree from the slew check above.
unset_case_analysis [get_ports scan_en]
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */SE] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
report_check_types -max_slew -violators -digits 1 > $prefix.scan_enable.txt
set summary [format "scan enable: worst SE slew %.1f ps at %s" $worst_slew $worst_pin]
set file [open $prefix.scan_enable.txt a]
puts $file $summary
close $file
puts $summary
