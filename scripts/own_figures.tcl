# Own figures of the final layout

# Read the settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Quiet the kit's Liberty warnings
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set results [setting RESULTS_DIR $root/build/atu]
set def_file [setting OWN_DEF $results/6_final.def]
set chain_file [setting OWN_CHAINS $results/3_scan_chains.tsv]
set pdn_log [setting OWN_PDN_LOG $results/logs/2_2_pdn.log]
set report_file [setting OWN_REPORT $root/build/checks/own_figures.txt]
set sdc_files [setting OWN_SDC_FILES [lsort [glob -nocomplain $root/constraints/*.sdc]]]
set func_sdc [setting OWN_FUNC_SDC $root/constraints/atu_func.sdc]
set signoff_dirs [setting OWN_SIGNOFF_DIRS "$root/build/signoff/atu $root/build/signoff-full"]

# Limits
set slvt_max_pct [setting OWN_SLVT_MAX_PCT 28.0]
set utilization_target_pct 53.0
set utilization_tolerance_pct [setting OWN_UTILIZATION_TOLERANCE_PCT 3.0]
set chain_count 16
set chain_spread_pct [setting OWN_CHAIN_SPREAD_PCT 2.0]
set macro_clock_max_ps [setting OWN_MACRO_CLOCK_MAX_PS 30.0]
set forced_clock_slew_ps [setting OWN_CLOCK_SLEW_PS ""]

file mkdir [file dirname $report_file]
set report [open $report_file w]
set misses 0

proc say {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# Print a figure with its verdict
proc figure {ok name text} {
  global misses
  if {$ok} {
    say [format "PASS %-20s %s" $name $text]
  } else {
    say [format "MISS %-20s %s" $name $text]
    incr misses
  }
}

proc info_line {name text} {
  say [format "INFO %-20s %s" $name $text]
}

proc finish {} {
  global misses report report_file
  if {$misses > 0} {
    say "own figures: $misses missed, written to $report_file"
    close $report
    exit 1
  }
  say "own figures: all within their limits, written to $report_file"
  close $report
  exit 0
}

proc unreadable {name text} {
  figure 0 $name "cannot be measured: $text"
  finish
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

say "own figures: [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S}]"
foreach file [list $def_file $chain_file $pdn_log $func_sdc] {
  if {![file readable $file]} {
    unreadable input "$file is missing"
  }
}
info_line layout "$def_file ([clock format [file mtime $def_file] -format {%Y-%m-%d %H:%M:%S}])"

# Pick the parasitics: sign-off's when they are newer than the layout, else the flow's
set spef(slow) ""
set spef(fast) ""
set newest 0
foreach dir $signoff_dirs {
  set slow_file $dir/parasitics/SS.spef
  set fast_file $dir/parasitics/FF.spef
  if {[file readable $slow_file] && [file readable $fast_file]
      && [file mtime $slow_file] >= [file mtime $def_file] && [file mtime $slow_file] > $newest} {
    set spef(slow) $slow_file
    set spef(fast) $fast_file
    set newest [file mtime $slow_file]
  }
}
# The final stage writes its SPEF a little before its DEF, so allow it five minutes
if {$spef(slow) eq ""} {
  set flow_spef [file rootname $def_file].spef
  if {![file readable $flow_spef] || [file mtime $flow_spef] < [file mtime $def_file] - 300} {
    unreadable parasitics "no sign-off or flow SPEF as new as $def_file"
  }
  set spef(slow) $flow_spef
  set spef(fast) $flow_spef
}
info_line parasitics [format "slow %s, fast %s (%s)" $spef(slow) $spef(fast) \
  [clock format [file mtime $spef(slow)] -format {%Y-%m-%d %H:%M}]]

# Take copies, since the flow may rewrite the layout during the run
set copy_dir [file rootname $report_file]_inputs
file mkdir $copy_dir
foreach name {def_file chain_file} {
  set source [set $name]
  set copy $copy_dir/[file tail $source]
  set stamp [file mtime $source]
  file copy -force $source $copy
  if {[file mtime $source] != $stamp} {
    unreadable input "$source changed while it was copied"
  }
  set $name $copy
}
foreach corner {slow fast} {
  if {[string match [file rootname [setting OWN_DEF $results/6_final.def]]* $spef($corner)]} {
    file copy -force $spef($corner) $copy_dir/[file tail $spef($corner)]
    set spef($corner) $copy_dir/[file tail $spef($corner)]
  }
}

# Load the layout with both corners
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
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
  read_def $def_file
} message]} {
  unreadable layout $message
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  unreadable layout "$def_file holds no design"
}

# Sort the instances
# Spare cells for metal-only fixes (spare_NN_KIND) carry no function, so they are counted
# apart from the cells and left out of the shares below.
set physical_count 0
set logic_count 0
set slvt_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
set macros {}
set unit_cells [dict create]
set unit_slvt [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    incr logic_count
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr physical_count
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr physical_count
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_count
  set cell_area [expr {$cell_area + $area}]
  set levels [split [string map {\\ ""} [$inst getName]] .]
  if {[llength $levels] == 1} {
    set unit "(top level)"
  } elseif {[regexp {^g_} [lindex $levels 0]] && [llength $levels] > 2} {
    set unit [join [lrange $levels 0 1] .]
  } else {
    set unit [lindex $levels 0]
  }
  dict incr unit_cells $unit
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
    dict incr unit_slvt $unit
  }
}

# Check the SLVT share of the instances
# Fill, decap and tap cells carry no logic and are left out of both counts.
set slvt_pct [expr {100.0 * $slvt_count / $logic_count}]
figure [expr {$slvt_pct <= $slvt_max_pct}] slvt-share \
  [format "%.2f%% (%d of %d instances, fill, decap and taps left out), limit %.1f%%" \
    $slvt_pct $slvt_count $logic_count $slvt_max_pct]

# Show where the SLVT cells sit, by unit
# Cells that repair and the clock tree add at the top level count under (top level).
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  set slvt [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
  info_line slvt-by-unit [format "%-24s %6d of %6d cells SLVT (%5.1f%%), %5.2f%% of all instances" \
    $unit $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt / $logic_count}]]
}

# Check the utilization: cells, taps and macros over the core
# The core is sized for 53% from the synthesized netlist; repair, the clock trees and hold
# buffers add cells afterwards, so the final layout is held to the band of the placed one.
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
figure [expr {abs($utilization_pct - $utilization_target_pct) <= $utilization_tolerance_pct}] utilization \
  [format "%.2f%% of a %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2), target %.0f%% +/- %.1f" \
    $utilization_pct $core_area $cell_area $tap_area $macro_area $utilization_target_pct $utilization_tolerance_pct]
info_line spare-cells [format "%d spare cells, %.0f um2 (%.2f%% of the core, %.2f%% with the cells above), %.2f%% of the %d other instances" \
  $spare_count $spare_area [expr {100.0 * $spare_area / $core_area}] \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area + $spare_area) / $core_area}] \
  [expr {100.0 * $spare_count / max(1, $logic_count)}] $logic_count]

# Map plain instance names to the layout's
foreach inst [$block getInsts] {
  set by_name([plain [$inst getName]]) $inst
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global port_of
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[info exists port_of($key)]} {
    return $port_of($key)
  }
  set port_of($key) none
  set port none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq "none"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          set next [$driver findITerm $input]
          if {$next ne "NULL"} {
            set port [clock_port [$next getNet]]
            break
          }
        }
        break
      }
    }
  }
  set port_of($key) $port
  return $port
}

# Source of a net through buffers and inverters: an input port, an instance, or nothing
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![regexp {^(BUF|INV|HB[1-4]xp67)} [[$driver getMaster] getName]]} {
      return [list inst [plain [$driver getName]]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none ""]
}

# Read the chain definition
set handle [open $chain_file]
set header {}
set chain_problems {}
set rows 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    foreach column {chain position kind instance clock} {
      set index($column) [lsearch -exact $header $column]
      if {$index($column) < 0} {
        close $handle
        unreadable scan-chains "no column $column in $chain_file"
      }
    }
    continue
  }
  set chain [lindex $fields $index(chain)]
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count} {
    lappend chain_problems "line [expr {$rows + 2}]: chain '$chain' out of range"
    continue
  }
  lappend elements($chain) [list [lindex $fields $index(kind)] [plain [lindex $fields $index(instance)]] \
    [lindex $fields $index(clock)] [lindex $fields $index(position)]]
  incr rows
}
close $handle
info_line scan-chains "$rows rows in $chain_file"

# Check each chain against the layout: order, clocks and lockup latches
set lengths {}
set lockup_total 0
set change_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![info exists elements($chain)]} {
    lappend chain_problems "chain $chain: no rows"
    continue
  }
  set flops 0
  set lockups 0
  set changes 0
  set previous [list port "scan_in\[$chain\]"]
  set last_clock ""
  set latch_open 0
  set position 0
  foreach element $elements($chain) {
    lassign $element kind name listed_clock listed_position
    if {$listed_position != $position} {
      lappend chain_problems "chain $chain: position $listed_position where $position was due"
      set position $listed_position
    }
    incr position
    if {![info exists by_name($name)]} {
      lappend chain_problems "chain $chain: $name is not in the layout"
      set previous [list none ""]
      continue
    }
    set inst $by_name($name)
    set master [[$inst getMaster] getName]
    set input [expr {$kind eq "flop" ? "SI" : "D"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      lappend chain_problems "chain $chain: $name ($master) has no $input pin"
      set previous [list inst $name]
      continue
    }
    set source [net_source [$iterm getNet]]
    if {$source ne $previous} {
      lappend chain_problems "chain $chain: $name/$input is fed by [join $source " "], not by [join $previous " "]"
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $listed_clock} {
      lappend chain_problems "chain $chain: $name is clocked by $clock, listed as $listed_clock"
    }
    if {$kind eq "flop"} {
      if {![string match SDF* $master]} {
        lappend chain_problems "chain $chain: $name is a $master, not a scan flop"
      }
      if {$last_clock ne "" && $clock ne $last_clock} {
        incr changes
        if {!$latch_open} {
          lappend chain_problems "chain $chain: $last_clock to $clock at $name without a lockup latch"
        }
      }
      set last_clock $clock
      set latch_open 0
      incr flops
    } elseif {$kind eq "lockup"} {
      if {![regexp {^DLL} $master]} {
        lappend chain_problems "chain $chain: lockup $name is a $master, not a latch"
      }
      if {$clock ne $last_clock} {
        lappend chain_problems "chain $chain: lockup $name on $clock after a flop on $last_clock"
      }
      set latch_open 1
      incr lockups
    } else {
      lappend chain_problems "chain $chain: unknown kind $kind"
    }
    set previous [list inst $name]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    lappend chain_problems "chain $chain: no port scan_out\[$chain\]"
  } elseif {[set source [net_source [$out_port getNet]]] ne $previous} {
    lappend chain_problems "chain $chain: scan_out\[$chain\] is fed by [join $source " "], not by [join $previous " "]"
  }
  if {$latch_open} {
    lappend chain_problems "chain $chain: ends on a lockup latch"
  }
  info_line chain-$chain "$flops flops, $lockups lockup latches, $changes clock changes"
  lappend lengths $flops
  incr lockup_total $lockups
  incr change_total $changes
}
foreach problem [lrange $chain_problems 0 19] {
  info_line scan-problem $problem
}
figure [expr {[llength $chain_problems] == 0}] scan-order \
  "[llength $lengths] of $chain_count chains traced in the layout, [llength $chain_problems] faults"
figure [expr {[llength $chain_problems] == 0 && $lockup_total == $change_total}] scan-lockups \
  "$change_total clock changes between clk and axi_clk, $lockup_total lockup latches"
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread_pct [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  figure [expr {$spread_pct <= $chain_spread_pct}] scan-balance \
    [format "chains of %d to %d flops, longest %.2f%% over the shortest, limit %.1f%%" \
      $shortest $longest $spread_pct $chain_spread_pct]
} else {
  figure 0 scan-balance "[llength $lengths] of $chain_count chains found"
}

# Read the functional constraints on the routed layout, with propagated clocks
set ::clock_tree_built 1
if {[catch {
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $spef(slow)
  read_spef -corner fast $spef(fast)
} message]} {
  unreadable timing "cannot read the constraints or parasitics: $message"
}
info_line timing "[file tail $func_sdc], clocks propagated, corners slow and fast"

# Rising clock arrival at a pin, the mean of early and late, in ps
proc clock_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Timing pins by name, one at a time, since a list of names would be escaped twice
proc sta_pins {names} {
  set pins {}
  foreach name $names {
    set pins [concat $pins [get_pins $name]]
  }
  if {[llength $pins] != [llength $names]} {
    unreadable macro-clock "[llength $pins] of [llength $names] macro pins found by the timer"
  }
  return $pins
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Check each macro's clock pin against the flops it exchanges data with (DR-14)
set macro_rows 0
set macro_worst 0.0
set macro_untimed {}
foreach inst $macros {
  set macro_name [plain [$inst getName]]
  set clock_pins {}
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend clock_pins $pin_name
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin_name
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin_name
    }
  }

  # Find the registers on paths into and out of the macro
  set partners {}
  set input_pins [sta_pins $inputs]
  set output_pins [sta_pins $outputs]
  if {[llength $input_pins] > 0} {
    foreach pin [get_fanin -to $input_pins -flat -startpoints_only -trace_arcs enabled] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        continue
      }
      set partner [$db_pin getInst]
      if {[is_register $partner]} {
        dict set partners [$partner getName] 1
      }
    }
  }
  if {[llength $output_pins] > 0} {
    foreach pin [get_fanout -from $output_pins -flat -endpoints_only -trace_arcs enabled] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} {
        continue
      }
      set partner [$db_pin getInst]
      if {[is_register $partner]} {
        dict set partners [$partner getName] 1
      }
    }
  }
  foreach clock_pin $clock_pins {
    foreach corner {slow fast} {
      set macro_time [clock_arrival $clock_pin $corner]
      set times {}
      dict for {partner unused} $partners {
        set time [clock_arrival "$partner/CLK" $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {$macro_time eq "" || [llength $times] == 0} {
        lappend macro_untimed "[plain $clock_pin] at $corner"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set difference [expr {$macro_time - $mean}]
      set macro_worst [expr {max($macro_worst, abs($difference))}]
      incr macro_rows
      figure [expr {abs($difference) <= $macro_clock_max_ps}] macro-clock \
        [format "%s %s: %.1f ps, %d flops at %.1f ps mean (%.1f to %.1f), difference %+.1f, limit %.0f" \
          [plain $clock_pin] $corner $macro_time [llength $times] $mean $earliest $latest $difference $macro_clock_max_ps]
    }
  }
}
if {[llength $macros] != 13 || [llength $macro_untimed] > 0} {
  figure 0 macro-clock "[llength $macros] macros, untimed: [join [lrange $macro_untimed 0 4] ", "]"
}
info_line macro-clock [format "%d pins and corners, worst difference %.1f ps" $macro_rows $macro_worst]

# Find the clock-path slew limits of the constraints
set slew_limits {}
foreach sdc $sdc_files {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      lappend slew_limits [list [file tail $sdc] [string trim $line]]
    }
  }
}
if {$forced_clock_slew_ps ne ""} {
  lappend slew_limits [list [file tail $func_sdc] "set_max_transition $forced_clock_slew_ps -clock_path (OWN_CLOCK_SLEW_PS)"]
}

# Check the slew at every pin of the clock trees, where the constraints limit it
if {[llength $slew_limits] == 0} {
  info_line clock-slew "not applicable: no set_max_transition -clock_path in [join [lmap file $sdc_files {file tail $file}] ", "]"
} else {
  set clock_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sinks_clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked] || ([$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk wclk rclk})} {
        set sinks_clock 1
        break
      }
    }
    if {!$sinks_clock || [clock_port $net] eq "none"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  info_line clock-slew "[llength $clock_pins] pins on clock nets"
  foreach item $slew_limits {
    lassign $item sdc line
    if {$sdc ne [file tail $func_sdc]} {
      figure 0 clock-slew "$sdc: '$line' is not measured, since this session holds the functional mode only"
      continue
    }
    if {![regexp {set_max_transition\s+([0-9.]+)} $line -> limit]} {
      figure 0 clock-slew "$sdc: cannot read the limit of '$line'"
      continue
    }
    foreach corner {slow fast} {
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin_name $clock_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 1 $pin_name]
        set pin_worst 0.0
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
          set pin_worst [expr {max($pin_worst, $value)}]
        }
        if {$pin_worst > $worst} {
          set worst $pin_worst
          set worst_pin $pin_name
        }
        if {$pin_worst > $limit} {
          incr over
        }
      }
      figure [expr {$over == 0 && $worst_pin ne ""}] clock-slew \
        [format "func %s: worst %.1f ps at %s, %d pins over, limit %s ps (%s)" $corner $worst \
          [plain $worst_pin] $over $limit $sdc]
    }
  }
}

# Name sign-off's own figure for the port registers
set port_skew "no sign-off report with a port_skew_ns figure"
set newest 0
foreach dir $signoff_dirs {
  set file $dir/report.json
  if {![file readable $file] || [file mtime $file] <= $newest} {
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp {"port_skew_ns":\s*([-0-9.eE]+)} $text -> skew]} {
    set port_skew [format "port_skew_ns %.4f (%s)" $skew $file]
    set newest [file mtime $file]
  }
}
info_line port-registers "held by sign-off's clocks check, not measured here: $port_skew"

# Print the grid-only IR estimate of the floorplan beside sign-off's figure
set handle [open $pdn_log]
set net ""
set estimates {}
while {[gets $handle line] >= 0} {
  regexp {^Net\s*:\s*(\S+)} $line -> net
  if {[regexp {^Percentage drop\s*:\s*([0-9.]+)} $line -> percent] && $net ne ""} {
    lappend estimates "$net $percent%"
  }
}
close $handle
if {[llength $estimates] == 0} {
  unreadable ir-estimate "no drop in $pdn_log"
}
info_line ir-estimate "grid-only estimate of the floorplan: [join $estimates ", "] ([file tail $pdn_log])"
set signoff_ir "no sign-off report with an ir figure"
set newest 0
foreach dir $signoff_dirs {
  set file $dir/report.json
  if {![file readable $file] || [file mtime $file] <= $newest} {
    continue
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp {"ir_drop_pct":\s*([-0-9.eE]+)} $text -> percent]} {
    set signoff_ir [format "%.2f%%" $percent]
    if {[regexp {"ir_drop_mv":\s*([-0-9.eE]+)} $text -> millivolts]} {
      append signoff_ir [format " (%.1f mV)" $millivolts]
    }
    append signoff_ir " in $file"
    set newest [file mtime $file]
  } elseif {[regexp {"ir":\s*\{\s*"status":\s*"(\w+)"} $text -> status]} {
    set signoff_ir "no figure, check $status ($file)"
    set newest [file mtime $file]
  }
}
info_line ir-signoff "sign-off's ir figure: $signoff_ir"

finish
