# Libraries and design loading

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set macro_masters {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46}

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# Read the technology, the three threshold flavours and the macros
proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Read the timing views of the slow and the fast corner
# Setup binds at the slow corner and hold at the fast one, so repairs see both. The
# memories have a typical view only, which serves both corners.
proc read_timing_views {} {
  global lib_dir macro_masters
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# Load a saved stage with its timing views, wire values and constraints
# Behind the clock tree the constraints take port budgets from the built tree, so they
# are read with clock_tree_built set and the clocks propagated.
proc load_stage {odb sdc} {
  global platform
  read_physical
  read_timing_views
  read_db $odb
  set ::clock_tree_built [regexp {/[4-6]_[^/]*$} $odb]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
}

# Connect every supply pin, also of cells added since the grid was built
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# Cells that repair and placement must not pick
# The platform bars every cell with xp in its name, which takes the HB delay cells too, so hold
# repair strung two or three buffers where one delay cell serves. They are allowed again.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DHL* DLL*}
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
}

# Hold repair of one stage, with its endpoints and new hold cells counted by class
# Only the ends below the margin are padded. The flow's hold at the fast corner agreed with
# sign-off's to 0.2 ps on the fourth layout, so the margin covers the change that the next
# stage brings, not a difference between the two. The repair keeps 30 ps of setup on the
# paths that it pads: without that, delay cells at bank write-data pins, which the fill
# registers reach by a short path and the lanes by a long one, cut setup at sign-off to 19 ps.
source $::env(FLOW_DIR)/hold_classes.tcl

proc repair_hold_by_class {stage margin file} {
  file delete $file
  report_hold_endpoints "$stage, before hold repair" $margin $file
  set before [lsort [hold_buffer_names]]
  repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin 30
  set added {}
  foreach name [hold_buffer_names] {
    if {[lsearch -exact -sorted $before $name] < 0} {
      lappend added $name
    }
  }
  report_hold_buffers "$stage, hold repair" $added $file
  report_hold_buffers "$stage, every hold cell" [hold_buffer_names] $file
}

# Put a buffer back between each input port and any logic that the repairs joined to it
# Buffers, delay cells and inverters count as buffers here, as in sign-off.
# Rebuffering can move part of a port's loads from its input buffer onto the port's own net
# (trst_n in run S2 of the square derivative, 14 TAP reset pins), and sign-off wants a buffer between
# every port and its logic.
proc buffer_port_loads {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] > 0} {
      insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx3_ASAP7_75t_L -buffer_name port_buffer
      puts "buffer port loads: [$bterm getName], [llength $loads] loads behind a new buffer"
      incr count
    }
  }
  return $count
}

# Read the constraints again once the wires are estimated or extracted
# The port budgets count from the register whose clock arrival is the mean, which is chosen
# when the constraints are read. Chosen before the wires were known, it stood 11 ps after the
# mean of the routed layout and hid input hold misses that sign-off found.
proc read_constraints_again {} {
  read_sdc $::env(FLOW_SDC)
  time_mbist_paths
  set_propagated_clock [all_clocks]
}

# Time the memory wrappers' MBIST inputs beside the functional ones
# The functional constraints leave the MBIST controller's operation registers untimed to the macros,
# since the MBIST mode times them. Repair reads only the functional constraints, so the exception is
# lifted here and both modes are repaired at once. On the first 1 GHz layout, with those paths left
# out, they missed setup by 143 ps in the MBIST mode.
proc time_mbist_paths {} {
  if {[info exists ::env(TIME_MBIST_PATHS)] && $::env(TIME_MBIST_PATHS) eq "1"} {
    unset_path_exceptions -from [get_cells {u_mbist_ctrl.mbist_ce$* u_mbist_ctrl.mbist_we$* u_mbist_ctrl.mbist_addr* u_mbist_ctrl.mbist_wbit$*}] \
      -to [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name =~ fake*" *]]
  }
}

# Macros of the design, found by master name
proc find_macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Number that a macro's instance name gives after a key word
proc macro_index {inst key} {
  if {![regexp "${key}\[^0-9\]{0,3}(\[0-9\]+)" [$inst getName] -> index]} {
    error "no $key number in macro instance [$inst getName]"
  }
  return $index
}

# Port that a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Count cells and area by unit, the first one or two levels of instance names
proc report_cells_by_unit {file_name} {
  array set count {}
  array set area {}
  set flavours [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set levels [split [string map {\\ ""} [$inst getName]] .]
    if {[llength $levels] == 1} {
      set unit "(top level)"
    } elseif {[regexp {^g_} [lindex $levels 0]] && [llength $levels] > 2} {
      set unit [join [lrange $levels 0 1] .]
    } else {
      set unit [lindex $levels 0]
    }
    if {![info exists count($unit)]} {
      set count($unit) 0
      set area($unit) 0.0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    incr total
  }
  set out [open $file_name w]
  puts $out [format "%-28s %8s %10s" unit cells area_um2]
  foreach unit [lsort [array names count]] {
    puts $out [format "%-28s %8d %10.1f" $unit $count($unit) $area($unit)]
  }
  puts $out [format "%-28s %8d" total $total]
  dict for {flavour number} $flavours {
    puts $out [format "threshold %-3s %8d instances, %.1f%%" $flavour $number [expr {100.0 * $number / $total}]]
  }
  close $out
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
