# ATU clock trees

source $::env(FLOW_DIR)/setup.tcl

load_stage $results/3_place.odb $::env(FLOW_SDC)
time_mbist_paths
set block [ord::get_db_block]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, where the trees are routed, not at the platform's mean
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets
# The tree builder puts macros on a tree of their own and clocks them far from their
# flops; the pins go back on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# Build the trees from LVT buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Port that a clock net comes from through buffers and inverters alone, or nothing
# behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Give each macro clock pin a strong buffer of its own beside it, fed from the net above the
# leaf buffer of its nearest flop on an ungated branch, so that it arrives with that leaf
proc nearest_leaf_driver {iterm root_name} {
  global block
  set box [[$iterm getInst] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance >= $best_distance} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    foreach pin [$clock_net getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]
          && [ungated_root $clock_net] eq $root_name} {
        set best [$pin getInst]
        set best_distance $distance
      }
    }
  }
  return $best
}

set macro_buffer_count 0
set macro_leaves {}
foreach item $macro_clocks {
  lassign $item iterm net_name
  set leaf [nearest_leaf_driver $iterm [clock_root [$block findNet $net_name]]]
  if {$leaf eq ""} {
    error "no register tree leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name "macro_clock_buffer_$macro_buffer_count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_leaves [list $iterm $leaf $buffer]

  # Place it just outside the macro's pin edge (east, or west for an unmirrored bank), level with the pin
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  if {[$pin_box xMax] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMin]} {
    set buffer_x [expr {[$macro_box xMin] - [dbu 2.5] - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + [dbu 2.5]}]
  }
  $buffer setLocation $buffer_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr macro_buffer_count
}
puts "cts: $macro_buffer_count macro clock buffers beside the leaves of their nearest flops"
detailed_placement

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
time_mbist_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the axi_clk tree until its registers' mean arrival, divider included, meets clk's
# The core and AXI registers exchange data without synchronizers, so the two trees are
# balanced by buffers at the root of the shorter one. The balance is struck with the slow
# corner's divider delay, which the flow's constraints otherwise give at the fast corner.
set ::SIGNOFF_ROLE slow
read_sdc $::env(FLOW_SDC)
time_mbist_paths
set_propagated_clock [all_clocks]
set core_arrival [mean_clock_arrival clk slow]
set axi_port_net [[$block findBTerm axi_clk] getNet]
set delay_count 0
while {[mean_clock_arrival axi_clk slow] < $core_arrival - 10.0 && $delay_count < 40} {
  insert_buffer -net [$axi_port_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  estimate_parasitics -placement
  incr delay_count
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d delay buffers on axi_clk; mean arrival clk %.1f ps, axi_clk %.1f ps" \
  $delay_count $core_arrival [mean_clock_arrival axi_clk slow]]
unset ::SIGNOFF_ROLE
read_sdc $::env(FLOW_SDC)
time_mbist_paths
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of a pin at the slow corner, the mean of its early and late arrival
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin_name]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean clock arrival of the registers on data paths into and out of a macro
proc partner_arrival {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set ends {}
  if {[llength $inputs] > 0} {
    set ends [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled]
  }
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled]
  }
  set registers {}
  foreach pin $ends {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set times {}
  dict for {name unused} $registers {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {$clock_pin ne ""} {
      set time [clock_arrival [get_full_name $clock_pin]]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Tune each macro clock buffer to the registers it exchanges data with
# Fed from above the leaf of its nearest flop, the buffer clocked the banks 15 to 60 ps
# after their data registers, which sit on earlier leaves in the lane strips. Feeding it one
# or two levels further up gains a buffer stage each, and a smaller buffer gives back 5 to
# 15 ps, so every pair of the three nets and four sizes is tried with estimated wires, all
# pins in one round each, and the closest kept.
set sizes {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
proc driver_input_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm A] getNet]
    }
  }
  return ""
}
set macro_targets {}
foreach item $macro_leaves {
  lassign $item iterm leaf buffer
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set target [partner_arrival [$iterm getInst]]
  if {$target eq ""} {
    puts "cts: $pin_name keeps its buffer, its data registers are not timed"
    continue
  }
  set nets [list [[$buffer findITerm A] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set above [driver_input_net [lindex $nets end]]
    if {$above eq "" || $above eq "NULL"} {
      break
    }
    lappend nets $above
  }
  set candidates {}
  foreach net $nets {
    foreach size $sizes {
      lappend candidates [list $net $size]
    }
  }
  lappend macro_targets [list $iterm $buffer $target $candidates]
}

# Upsize the tree buffers that drive the nets a macro clock buffer may hang on
# A BUFx4 above two leaves took a macro buffer's input as well and slowed every flop below it
# by up to 45 ps, which put port registers 60 ps after the mean arrival.
set upsized {}
foreach item $macro_targets {
  lassign $item iterm buffer target candidates
  foreach candidate $candidates {
    foreach pin [[lindex $candidate 0] getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [string match clkbuf* [$driver getName]]
          && [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L" && [lsearch -exact $upsized $driver] < 0} {
        $driver swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        lappend upsized $driver
      }
    }
  }
}
puts "cts: [llength $upsized] tree buffers under macro clock buffers upsized to BUFx12"

proc hang_buffer {buffer candidate} {
  lassign $candidate net size
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
}
set best_of {}
for {set round 0} {$round < 12} {incr round} {
  set tried 0
  foreach item $macro_targets {
    lassign $item iterm buffer target candidates
    if {$round < [llength $candidates]} {
      hang_buffer $buffer [lindex $candidates $round]
      incr tried
    }
  }
  if {$tried == 0} {
    break
  }
  estimate_parasitics -placement
  foreach item $macro_targets {
    lassign $item iterm buffer target candidates
    if {$round >= [llength $candidates]} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set difference [expr {[clock_arrival $pin_name] - $target}]
    if {![dict exists $best_of $pin_name] || abs($difference) < abs([lindex [dict get $best_of $pin_name] 1])} {
      dict set best_of $pin_name [list [lindex $candidates $round] $difference $round]
    }
  }
}

# Keep each pin's closest choice
foreach item $macro_targets {
  lassign $item iterm buffer target candidates
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [dict get $best_of $pin_name] candidate difference round
  hang_buffer $buffer $candidate
  puts [format "cts: %s by %s from %d levels above its leaf, %+.1f ps from its data registers" \
    [string map {\\ ""} $pin_name] [lindex $candidate 1] [expr {$round / [llength $sizes]}] $difference]
}
estimate_parasitics -placement
read_constraints_again

report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair setup, then hold with a margin for routing
repair_timing -setup
repair_hold_by_class "clock tree" 4 $reports/4_cts_hold_classes.txt
buffer_port_loads
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_cells_by_unit $reports/cts_cells_by_unit.txt

# Report each macro clock pin's arrival at the slow corner against the registers it
# exchanges data with
set out [open $reports/cts_macro_clocks.txt w]
puts $out [format "%-44s %10s %10s %8s" pin arrival registers difference]
set worst 0.0
foreach item $macro_leaves {
  lassign $item iterm leaf
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set macro_time [clock_arrival $pin_name]
  set register_time [partner_arrival [$iterm getInst]]
  if {$macro_time eq "" || $register_time eq ""} {
    puts $out [format "%-44s %10s" $pin_name "not timed"]
    continue
  }
  set difference [expr {$macro_time - $register_time}]
  set worst [expr {max($worst, abs($difference))}]
  puts $out [format "%-44s %10.1f %10.1f %8.1f" [string map {\\ ""} $pin_name] $macro_time $register_time $difference]
}
close $out
puts [format "cts: macro clock pins within %.1f ps of their data registers" $worst]

connect_supplies
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
