# ATU timing and electrical ECO on the routed layout

source $::env(FLOW_DIR)/setup.tcl

load_stage $results/5_route.odb $::env(FLOW_SDC)
time_mbist_paths
set block [ord::get_db_block]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Count what is left to mend on the extracted wires
# The parasitics are read back from SPEF, which gives them to both corners of the session.
proc violations {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/5_eco.spef
  read_spef $::results/5_eco.spef
  read_constraints_again
  read_spef $::results/5_eco.spef
  return [dict create \
    setup [sta::worst_slack -max] \
    hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}
set before [violations]
puts [format "eco: before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  {*}[dict values $before]]

# Count the electrical limits on the test_mode tree too
# Every mode holds test_mode by case analysis, and the timer then leaves the nets behind it out
# of the slew and capacitance limits that repair sees, while sign-off judges them. On the first
# release 2.0 layouts the 1 GHz grade and the square derivative had 51 and 37 pins over the slew
# limit on the tree that drives the memory wrappers' bypass multiplexers.
set test_mode_pin [get_pins {*.test_mode$*/QN}]
proc test_mode_violations {} {
  unset_case_analysis $::test_mode_pin
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 1 $::test_mode_pin
  return $count
}
set test_mode_before [test_mode_violations]
puts "eco: before: $test_mode_before slew and capacitance violations with test_mode free"

# Act on hold below a margin
# The repair works on global-route wires, which read input paths up to 5 ps slower than the
# extracted ones, and sign-off's extraction reads them 3 ps faster again, so it aims 6 ps past
# the margin.
set hold_margin 4.0
if {[dict get $before setup] >= 0 && [dict get $before hold] >= $hold_margin
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0 && $test_mode_before == 0} {
  puts "eco: no change, the routed layout meets setup, hold with its margin and the electrical limits"
  exit
}

# Count the cells other than fill
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Record the masters, to find the new and resized cells after a repair
proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Legalize only the new and resized cells, route their nets again and fill the rows
proc route_changed_cells {masters_before drc_report} {
  set locked {}
  set changed_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed_nets $net] < 0} {
        lappend changed_nets $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed_nets] nets of new or resized cells to route again"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
  filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
  connect_supplies
  check_placement -verbose
}

# Repair on the global routes
# Each repair runs only where the routed layout misses its limit. Setup repair on a layout that
# meets setup resized cells all over it for area, and routing their nets again cost 3 ps of setup.
set cells_before [cell_count]
set masters_before [masters]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_constraints_again
if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
  repair_design
}
if {$test_mode_before > 0} {
  unset_case_analysis $test_mode_pin
  repair_design
  set_case_analysis 1 $test_mode_pin
}
if {[dict get $before setup] < 0} {
  repair_timing -setup
}

# Pad the data banks' inputs 6 ps more
# Sign-off read the write of u_fill.fill_data[57] into bank 0 7 ps tighter than the flow's
# extracted wires (-0.7 ps against +6.2 ps), so the repair takes a larger hold uncertainty
# at the banks' clock pins.
set bank_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"]] {
  if {[string match */clk [get_full_name $pin]]} {
    lappend bank_clock_pins $pin
  }
}
set_clock_uncertainty -hold 14 $bank_clock_pins
repair_hold_by_class ECO [expr {$hold_margin + 6.0}] $reports/5_eco_hold_classes.txt
buffer_port_loads
route_changed_cells $masters_before $reports/5_eco_drc.rpt
set after [violations]

# Repair hold once more, on the extracted wires, where the routed layout still misses the margin
# The first round works on global-route wires. In run S3 of the square derivative they read
# an input path (req_operand[216]) at least 6.5 ps slower than the extracted ones, which left
# it at +3.5 ps in the flow and -0.1 ps at sign-off.
if {[dict get $after hold] < $hold_margin} {
  set masters_before [masters]
  remove_fillers
  global_route -start_incremental
  repair_hold_by_class "ECO on extracted wires" [expr {$hold_margin + 6.0}] $reports/5_eco_hold_classes_extracted.txt
  buffer_port_loads
  route_changed_cells $masters_before $reports/5_eco_hold_drc.rpt
  set after [violations]
  puts [format "eco: hold repaired again on the extracted wires, now %.1f ps" [dict get $after hold]]
}

# Buffer the hold cells that drive past the slew limit, less 20 ps
# A delay cell that pads a column's shared write data drives the pins of both banks, and
# on the extracted wires its slew passed the kit's 320 ps limit. Sign-off's extraction read
# another one 7 ps above the flow's (hold8186 in run S3 of the square derivative, 322.9 ps
# against 315.5 ps).
set slow_nets {}
foreach pin [get_pins -of_objects [get_cells hold*] -filter "direction == output"] {
  if {[get_property $pin slew_max] > 300.0} {
    lappend slow_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
if {[llength $slow_nets] > 0} {
  set masters_before [masters]
  remove_fillers
  global_route -start_incremental
  foreach name $slow_nets {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name slew_buffer
  }
  puts "eco: [llength $slow_nets] hold cells past the slew limit buffered: [join $slow_nets {, }]"
  route_changed_cells $masters_before $reports/5_eco_slew_drc.rpt
  set after [violations]
}

report_hold_endpoints "routed ECO layout" $hold_margin $reports/5_eco_hold_classes.txt
puts [format "eco: after: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d cells added" \
  {*}[dict values $after] [expr {[cell_count] - $cells_before}]]
puts "eco: after: [test_mode_violations] slew and capacitance violations with test_mode free"

write_db $results/5_eco.odb
write_def $results/5_eco.def
write_verilog $results/5_eco.v
