# Port timing of the hand-off block

set view $::env(HANDOFF_TIMING_VIEW)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [string toupper $corner]
set role [dict get {ss slow ff fast} $corner]
set started [clock seconds]

proc progress {text} {
  global view corner started
  puts "handoff timing $view $corner: $text ([expr {[clock seconds] - $started}] s)"
}

proc need {path} {
  if {![file isfile $path]} {
    puts "handoff timing: $path not found"
    exit 1
  }
  return $path
}

# Derive the constraints without driving cells, as the models were written
set source [open [need $views/atu_func.sdc]]
set text [read $source]
close $source
set sdc $work/atu_func_${view}_$corner.sdc
set output [open $sdc w]
puts $output "# Derived from atu_func.sdc by scripts/handoff_timing.tcl: the same constraints without set_driving_cell"
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $output $line
  }
}
close $output

# Read the block's own model first, so that it sets the units, or the kit's cells with the netlist
set macro_libs {}
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
  lappend macro_libs [need $lib_dir/$macro.lib]
}
if {$view eq "model"} {
  read_liberty [need $views/atu_$corner.lib]
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog [need $work/atu_wrapper.v]
  link_design atu_wrapper
} else {
  foreach vt {LVT RVT SLVT} {
    read_liberty [need $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    read_liberty [need $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty [need $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [need $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [need $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog [need $views/atu.v]
  link_design atu
  progress "netlist linked"
  read_spef [need $views/atu_$corner.spef]
  progress "parasitics read"
}

# Apply the constraints of this corner with propagated clocks
# The constraints propagate every clock themselves once the tree is built. Setting it again would
# time the whole block a second time.
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
progress "timed"

# Record each port's slack, its external arrival or required time, and its loads
proc path_time {port kind min_max} {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  if {$kind eq "arrival"} {
    set path [sta::vertex_worst_arrival_path $vertex $min_max]
  } else {
    set path [sta::vertex_worst_slack_path $vertex $min_max]
  }
  if {$path eq "NULL" || $path eq ""} {
    return "-"
  }
  set value [$path $kind]
  if {abs($value) > 1e-3} {
    return "-"
  }
  return [format %.2f [sta::time_sta_ui $value]]
}

set output [open $work/ports_${view}_$corner.tsv w]
puts $output "# Written by scripts/handoff_timing.tcl: ports of the $view view at $tag, times in ps"
puts $output "port\tdirection\tloads\tsetup_slack\thold_slack\tmax_time\tmin_time"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  set kind [expr {$direction eq "input" ? "arrival" : "required"}]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $output "$name\t$direction\t$loads\t$setup\t$hold\t[path_time $port $kind max]\t[path_time $port $kind min]"
}
close $output
progress "[llength [get_ports *]] ports written to $work/ports_${view}_$corner.tsv"

# Record the model's clock insertion
if {$view eq "model"} {
  report_clock_latency -include_internal_latency -digits 2 > $work/latency_model_$corner.txt
}
