# Hold endpoints and hold buffers by class

# Class of a path by its ends: scan link, macro pin, port, clock crossing or the rest
proc hold_path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[string match */SI $end_name]} {
    return scan_link
  }
  if {[hold_on_macro $end_name]} {
    return macro_input
  }
  if {[hold_on_macro $start_name]} {
    return macro_output
  }
  if {[llength [get_ports -quiet $start_name]] && ![string match */* $start_name]} {
    return input_port
  }
  if {[llength [get_ports -quiet $end_name]] && ![string match */* $end_name]} {
    return output_port
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return clock_crossing
  }
  return other
}

# Whether a pin name belongs to one of the memories
proc hold_on_macro {pin_name} {
  if {![regexp {^(.*)/[^/]+$} $pin_name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  return [[$inst getMaster] isBlock]
}

set ::hold_classes {scan_link macro_input macro_output input_port output_port clock_crossing other}

# Count the endpoints below a hold slack, by class, at the fast corner
proc report_hold_endpoints {label threshold_ps file} {
  global hold_classes
  foreach class $hold_classes {
    set count($class) 0
    set worst($class) ""
    set examples($class) {}
  }
  set interfaces {}
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max [expr {$threshold_ps * 1e-12 / [sta::time_ui_sta 1.0]}]]
  foreach path_end $paths {
    set class [hold_path_class $path_end]
    set slack [get_property $path_end slack]
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
    }
    if {$class in {input_port output_port}} {
      set port [expr {$class eq "input_port" ? [get_full_name [get_property $path_end startpoint]] \
        : [get_full_name [get_property $path_end endpoint]]}]
      regexp {^([a-z0-9]+_?[a-z]*)} $port -> prefix
      dict incr interfaces "$class $prefix"
    }
    lappend examples($class) [list $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  set out [open $file a]
  puts $out "$label: hold endpoints below $threshold_ps ps at the fast corner"
  puts $out [format "  %-16s %9s %12s" class endpoints worst_ps]
  foreach class $hold_classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts $out [format "  %-16s %9d %12s" $class $count($class) $shown]
  }
  dict for {key number} $interfaces {
    puts $out [format "    %-30s %6d" $key $number]
  }
  foreach class $hold_classes {
    foreach example [lrange [lsort -real -index 0 $examples($class)] 0 2] {
      puts $out [format "    %-14s %7.1f  %s -> %s" $class {*}$example]
    }
  }
  close $out
  puts "hold classes: $label: [llength $paths] endpoints below $threshold_ps ps"
}

# Names of the hold buffers in the layout
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Classify hold buffers by the worst hold path through their output
proc report_hold_buffers {label names file} {
  global hold_classes
  foreach class $hold_classes {
    set count($class) 0
    set area($class) 0.0
  }
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getName]
      }
    }
    set class other
    set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $output] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set class [hold_path_class [lindex $paths 0]]
    }
    incr count($class)
    set area($class) [expr {$area($class) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set out [open $file a]
  puts $out "$label: [llength $names] hold buffers"
  puts $out [format "  %-16s %9s %12s" class buffers area_um2]
  set total_area 0.0
  foreach class $hold_classes {
    puts $out [format "  %-16s %9d %12.2f" $class $count($class) $area($class)]
    set total_area [expr {$total_area + $area($class)}]
  }
  puts $out [format "  %-16s %9d %12.2f" total [llength $names] $total_area]
  close $out
  puts [format "hold classes: %s: %d hold buffers, %.1f um2" $label [llength $names] $total_area]
}
