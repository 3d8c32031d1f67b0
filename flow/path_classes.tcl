# Setup endpoints by path class

# Class of a setup path by its ends
# Port paths come first, then the data banks' pins, then the unit of the endpoint.
proc setup_path_class {path_end} {
  set start_name [get_full_name [get_property $path_end startpoint]]
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {![string match */* $start_name] || ![string match */* $end_name]} {
    return port
  }
  if {[string match {g_bank\[*\].u_bank.u_macro/*} $end_name]} {
    return bank_write
  }
  if {[string match {g_bank\[*\].u_bank.u_macro/*} $start_name]} {
    return bank_read
  }
  if {[string match {g_lane\[*\].u_lane.g_fp*.u_add.*} $end_name]
      || [string match {g_lane\[*\].u_lane.round_*} $end_name]} {
    return lane_adder
  }
  if {[string match {g_lane\[*\].u_lane.*} $end_name]} {
    return lane_other
  }
  foreach {pattern class} {
    u_overlap.* conflict u_request_stage.* conflict u_slot_ctrl.* conflict
    u_queue.* queue {g_queue\[*\].*} queue
    u_response.* response
    u_writeback.* line_store u_fill.* line_store u_line_engine.* line_store u_tag_ctrl.* line_store
    {g_tag\[*\].*} line_store {g_bank\[*\].*} line_store
  } {
    if {[string match $pattern $end_name]} {
      return $class
    }
  }
  return control
}

set ::setup_classes {lane_adder lane_other bank_write bank_read conflict queue response line_store port control}

# Count the setup endpoints below a slack, by class, at the slow corner
# Each class gets its endpoint count, worst slack, total negative slack and worst path.
proc report_setup_classes {label threshold_ps file} {
  global setup_classes
  foreach class $setup_classes {
    set count($class) 0
    set worst($class) ""
    set total($class) 0.0
    set example($class) ""
  }
  set unit [sta::time_ui_sta 1.0]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max [expr {$threshold_ps * 1e-12 / $unit}]]
  foreach path_end $paths {
    set class [setup_path_class $path_end]
    set slack [get_property $path_end slack]
    incr count($class)
    if {$slack < 0} {
      set total($class) [expr {$total($class) + $slack}]
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
      set example($class) "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  set out [open $file a]
  puts $out "$label: setup endpoints below $threshold_ps ps at the slow corner"
  puts $out [format "  %-12s %9s %10s %10s  %s" class endpoints worst_ps tns_ps "worst path"]
  foreach class $setup_classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $out [format "  %-12s %9d %10s %10.1f  %s" $class $count($class) $shown $total($class) $example($class)]
  }
  close $out
}
