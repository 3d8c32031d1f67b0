# Timing report of the final layout

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set results [setting RESULTS_DIR $root/build/atu]
set report_dir [setting TIMING_REPORT_DIR $root/build/checks/timing-report]
set step [setting TIMING_REPORT_STEP session]
set def_file [setting TIMING_REPORT_DEF $results/6_final.def]
set macro_masters {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46}

proc say {text} {
  puts "timing report: $text"
  flush stdout
}

proc fail {text} {
  puts "timing report: FAIL: $text"
  flush stdout
  exit 1
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Write a table with a header line
proc write_table {file_name columns rows} {
  set handle [open $file_name w]
  puts $handle [join $columns \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# Read a table into a list of dicts, failing on a missing file or a short row
proc read_table {file_name} {
  if {![file readable $file_name]} {
    fail "$file_name is missing"
  }
  set handle [open $file_name]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set columns [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      fail "$file_name: cannot read the line '$line'"
    }
    set row {}
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend rows $row
  }
  return $rows
}

# Read the technology, cells and macros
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

# Whether the data banks stand in two tiers with a channel between them, not in stacked pairs
proc banks_in_tiers {} {
  set levels {}
  set height 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend levels [[$inst getBBox] yMin]
      set height [[$inst getMaster] getHeight]
    }
  }
  set levels [lsort -integer -unique $levels]
  return [expr {[llength $levels] == 2 && [lindex $levels 1] - [lindex $levels 0] > 1.5 * $height}]
}

# Bank columns from the data macros, west to east: {x_min x_max y_min y_max}
proc bank_columns {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    if {[dict exists $spans $x]} {
      lassign [dict get $spans $x] x_min x_max y_min y_max
      dict set spans $x [list $x_min $x_max [expr {min($y_min, [$box yMin])}] [expr {max($y_max, [$box yMax])}]]
    } else {
      dict set spans $x [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set columns {}
  foreach x [lsort -integer [dict keys $spans]] {
    lappend columns [dict get $spans $x]
  }
  if {[llength $columns] != 4} {
    fail "[llength $columns] bank columns found where the floorplan has 4"
  }
  return $columns
}

# Length of the routed wire of a net in database units, without vias
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set total 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  while {[$paths getNextPath $path]} {
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      incr total [expr {max($width, $height) - min($width, $height)}]
    }
  }
  return $total
}

# Copy a sequential library without the condition on the clock gates' falling arc
# Each ICG cell of the kit has a falling CLK to GCLK arc under the condition ENA + !ENA * SE
# beside an unconditional rising one. With scan_en held high the condition is always true,
# and the timer then drops the rising edge at the gate, so that no gated register would be
# clocked in shift mode. The copy lifts the condition.
proc open_clock_gates {source target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set condition {when : "(ENA) + (!ENA * SE)";}
  set lifted [string map [list $condition ""] $text]
  if {[string length $lifted] == [string length $text]} {
    fail "no clock gate arc under '$condition' in $source"
  }
  set handle [open $target w]
  puts -nonewline $handle $lifted
  close $handle
}

# Session of one mode at one corner
proc run_session {} {
  global root results report_dir def_file platform macro_masters

  set mode [setting TIMING_REPORT_MODE func]
  set corner [setting TIMING_REPORT_CORNER slow]
  if {$mode ni {func shift mbist} || $corner ni {slow fast}} {
    fail "no session for mode '$mode' at corner '$corner'"
  }
  set tag [dict get {slow SS fast FF} $corner]
  set spef_file [setting TIMING_REPORT_SPEF $results/handoff/atu_[string tolower $tag].spef]
  set sdc_file [setting TIMING_REPORT_SDC $root/constraints/atu_$mode.sdc]
  set out [file join $report_dir $mode-$tag]
  set label "$mode $tag"
  foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
      fail "$label: $file is missing"
    }
  }
  file mkdir $out
  file delete -force $out/done.txt

  # Read this corner's timing views alone
  # With both corners in one session the fast corner can take slow delays, so each corner
  # gets a session of its own.
  say "$label: reading the layout $def_file"
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  read_physical
  set lib_dir $platform/lib/NLDM
  file mkdir $out/liberty
  foreach vt {LVT RVT SLVT} {
    set sequential asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    open_clock_gates $lib_dir/$sequential $out/liberty/$sequential
    read_liberty $out/liberty/$sequential
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  file delete -force $out/liberty
  if {[catch {read_def $def_file} message]} {
    fail "$label: cannot read $def_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$label: $def_file holds no design"
  }

  # Read the parasitics and stop where many drivers lack them
  say "$label: reading the parasitics $spef_file"
  if {[catch {read_spef $spef_file} message]} {
    fail "$label: cannot read $spef_file: $message"
  }
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set handle [open $out/annotation.txt]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fail "$label: no annotation count in $out/annotation.txt"
  }

  # Leave out the outputs that drive no net, such as spare cells and unused carry outputs
  set unannotated 0
  set open_outputs 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set slash [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      fail "$label: unannotated driver $name is not a pin of the layout"
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_outputs
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $open_outputs != $listed} {
    fail "$label: read $unannotated + $open_outputs unannotated drivers of the $listed listed in $out/annotation.txt"
  }
  set net_count [llength [$block getNets]]
  say "$label: $unannotated of $net_count nets without parasitics, $open_outputs outputs that drive no net left out"
  if {$unannotated > 0.01 * $net_count} {
    fail "$label: $unannotated of $net_count nets have no parasitics in $spef_file"
  }

  # Read the constraints with the clock trees built
  # The constraints take the divider delay of the corner that SIGNOFF_ROLE names.
  say "$label: reading the constraints $sdc_file"
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    fail "$label: cannot read $sdc_file: $message"
  }
  set_propagated_clock [all_clocks]

  # Stop on register clock pins that no clock reaches
  check_setup -verbose -no_clock > $out/unclocked.txt
  set handle [open $out/unclocked.txt]
  set unclocked {}
  foreach line [split [read $handle] \n] {
    if {[string match {  *} $line]} {
      lappend unclocked [string trim $line]
    }
  }
  close $handle
  if {[llength $unclocked] > 0} {
    fail "$label: [llength $unclocked] register clock pins have no clock, [lindex $unclocked 0] first (see $out/unclocked.txt)"
  }

  # Ten worst paths: setup at the slow corner, hold at the fast one
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  say "$label: finding the ten worst $check paths"
  set rows {}
  set rank 0
  foreach path_end [worst_paths 10 -path_delay $delay] {
    set path [describe $path_end]
    lappend rows [list [incr rank] [format %.1f [dict get $path slack]] \
      [dict get $path start] [dict get $path start_unit] [dict get $path start_stage] \
      [dict get $path end] [dict get $path end_unit] [dict get $path end_stage] \
      [dict get $path depth] [dict get $path buffers] [format %.1f [dict get $path span]] \
      [dict get $path start_clock] [dict get $path end_clock]]
  }
  if {[llength $rows] == 0} {
    fail "$label: no timed $check path"
  }
  write_table $out/paths.tsv {rank slack_ps startpoint start_unit start_stage endpoint end_unit end_stage depth \
    buffers east_um start_clock end_clock} $rows
  say [format "%s: worst %s slack %s ps, %s to %s" $label $check [lindex $rows 0 1] [lindex $rows 0 2] [lindex $rows 0 5]]

  # Clock arrival at the rising-edge register clock pins
  # Each pin is taken midway between its early and late arrival. Macros and clock gates are
  # left out, and so are the TAP registers on the falling tck edge.
  say "$label: measuring the clock arrivals"
  set rows {}
  foreach clock {clk axi_clk tck} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set time [pin_arrival $pin]
      if {$time eq ""} {
        fail "$label: no $clock arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
    if {[llength $times] == 0} {
      fail "$label: $clock reaches no register"
    }
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    lappend rows [list $clock [llength $times] [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest] \
      [format %.1f [expr {$latest - $earliest}]] $falling]
    say [format "%s: %-7s %5d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" \
      $label $clock [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
  }
  write_table $out/clocks.tsv {clock registers min_ps mean_ps max_ps skew_ps falling_edge_left_out} $rows

  # Compare each macro clock pin with the flops that the macro exchanges data with
  say "$label: comparing the macro clocks with their flops"
  set rows {}
  foreach inst [lsort -command compare_names [macro_instances]] {
    set partners [macro_partners $inst]
    if {[llength $partners] == 0} {
      fail "$label: no flop exchanges data with [plain [$inst getName]]"
    }
    set times {}
    foreach partner $partners {
      set time [pin_arrival [get_pins "[$partner getName]/CLK"]]
      if {$time eq ""} {
        fail "$label: no clock arrival at [plain [$partner getName]]/CLK"
      }
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set time [pin_arrival [sta_pin $iterm]]
      if {$time eq ""} {
        fail "$label: no clock arrival at [plain [$inst getName]]/$pin_name"
      }
      lappend rows [list [plain [$inst getName]] $pin_name [format %.1f $time] [llength $times] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]] \
        [format %+.1f [expr {$time - $mean}]]]
    }
  }
  write_table $out/macros.tsv {macro pin arrival_ps flops flops_mean_ps flops_min_ps flops_max_ps difference_ps} $rows
  set worst 0.0
  foreach row $rows {
    set worst [expr {max($worst, abs([lindex $row end]))}]
  }
  say [format "%s: %d macro clock pins, worst difference from their flops %.1f ps" $label [llength $rows] $worst]

  # Known risks and the request pins, setup at the slow corner in the core-clock modes
  if {$corner eq "slow" && $mode in {func mbist}} {
    report_risks $label $out
  }
  if {$corner eq "slow" && $mode eq "func"} {
    report_request_pins $label $out
  }

  set handle [open $out/done.txt w]
  puts $handle "$label of $def_file with $spef_file and $sdc_file"
  close $handle
  say "$label: written to $out"
}

proc compare_names {a b} {
  return [string compare [plain [$a getName]] [plain [$b getName]]]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 13} {
    fail "[llength $found] macros in the layout where the design has 13"
  }
  return $found
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_register_cell {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Timing pin of a database pin, by name
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "the timer finds [llength $pin] pins named $name"
  }
  return $pin
}

# Flops on paths into and out of a macro, through enabled arcs only
proc macro_partners {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [sta_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [sta_pin $iterm]
    }
  }
  set partners {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
      if {![$pin is_top_level_port]} {
        set partner [sta::sta_to_db_inst [$pin instance]]
        if {[is_flop $partner]} {
          dict set partners $partner 1
        }
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
      if {![$pin is_top_level_port]} {
        set partner [sta::sta_to_db_inst [$pin instance]]
        if {[is_flop $partner]} {
          dict set partners $partner 1
        }
      }
    }
  }
  return [dict keys $partners]
}

# Rising clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The worst paths of all groups, one per endpoint, sorted by slack
proc worst_paths {count args} {
  set ranked {}
  foreach path_end [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ranked [list [get_property $path_end slack] $path_end]
  }
  set found {}
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend found [lindex $item 1]
  }
  return $found
}

# Unit of an instance, from its place in the hierarchy
set unit_rules {
  {^g_lane\[(\d+)\]\.u_lane\.g_fp16\[(\d+)\]\.u_add\.} {lane \1 FP16 adder \2}
  {^g_lane\[(\d+)\]\.u_lane\.g_fp32\[(\d+)\]\.u_add\.} {lane \1 FP32 adder \2}
  {^g_lane\[(\d+)\]\.u_lane\.u_alu\.}                  {lane \1 ALU}
  {^g_lane\[(\d+)\]\.u_lane\.}                         {lane \1}
  {^g_bank\[(\d+)\]\.u_bank\.u_macro$}                 {bank \1}
  {^g_bank\[(\d+)\]\.u_bank\.}                         {bank \1 wrapper}
  {^g_tag\[(\d+)\]\.u_tag\.u_macro$}                   {tag macro \1}
  {^g_tag\[(\d+)\]\.u_tag\.}                           {tag wrapper \1}
  {^g_queue\[(\d+)\]\.u_queue_ram\.u_macro$}           {queue macro \1}
  {^g_queue\[(\d+)\]\.u_queue_ram\.}                   {queue wrapper \1}
  {^u_request_stage\.}                                 {request stage}
  {^u_overlap\.}                                       {overlap unit}
  {^u_queue\.}                                         {conflict queue}
  {^u_slot_ctrl\.}                                     {slot control}
  {^u_tag_ctrl\.}                                      {tag control}
  {^u_bank_ctrl\.}                                     {bank control}
  {^u_response\.}                                      {response}
  {^u_writeback\.}                                     {write-back buffer}
  {^u_fill\.}                                          {fill}
  {^u_line_engine\.}                                   {line engine}
  {^u_axi_slave\.}                                     {AXI slave}
  {^u_counters\.}                                      {error counters}
  {^u_mbist_ctrl\.}                                    {MBIST controller}
  {^u_mode_ctrl\.}                                     {mode control}
  {^u_reset_ctrl\.}                                    {reset control}
  {^u_tap\.}                                           {TAP}
  {^scan_lockup_}                                      {scan lockup latch}
}

# Pipeline stage of a register, by the edge that loads it
# A register is named by the stage whose logic it feeds, so a path from an IN register to
# an S1 register is the logic of cycle 0 (S0).
set stage_rules {
  {^u_slot_ctrl\.}                                           {slot choice, edge -1}
  {^u_request_stage\.(in_|line_copy|sector_copy|mask_copy|st_)} {IN, edge 0}
  {^u_request_stage\.s1_}                                    {S1, edge 1}
  {^u_overlap\.}                                             {S1, edge 1}
  {^u_tag_ctrl\.round_robin_set}                             {S1, edge 1}
  {^u_request_stage\.s2_}                                    {S2, edge 2}
  {^g_lane\[\d+\]\.u_lane\.align_}                           {L1, edge 3}
  {^u_response\.old_}                                        {L1, edge 3}
  {^u_queue\.(entry_take|park_take)}                         {L1, edge 3}
  {^g_lane\[\d+\]\.u_lane\.(.*\.)?round_}                    {L2, edge 4}
  {^u_request_stage\.s4_}                                    {L2, edge 4}
  {^u_queue\.(g_entry|g_park|alloc_)}                        {L2, edge 4}
  {^u_response\.g_entry}                                     {WB, edge 5}
  {^u_response\.}                                            {R, edge 6}
  {^u_queue\.(g_retry|retry_)}                               {retry buffer}
  {^u_queue\.}                                               {queue state}
  {^u_tag_ctrl\.}                                            {tag state}
  {^g_(bank|tag|queue)\[\d+\]\.u_\w+\.(mismatch|mbist_fail)} {MBIST compare}
  {^u_mbist_ctrl\.}                                          {MBIST}
  {^u_line_engine\.}                                         {line engine}
  {^u_fill\.}                                                {L2 fill}
  {^u_writeback\.}                                           {L2 write-back}
  {^u_(axi_slave|counters)\.}                                {AXI}
  {^u_tap\.}                                                 {TAP}
  {^u_mode_ctrl\.}                                           {mode control}
  {^u_reset_ctrl\.}                                          {reset}
  {^scan_lockup_}                                            {scan}
}

# Stage of a macro pin: banks read at even edges and write at odd ones, tags the other way
set macro_pin_rules {
  {^g_bank.*/rd_out}   {S2, bank read}
  {^g_bank.*/wd_in}    {WB, bank write}
  {^g_bank}            {S2 read, WB write}
  {^g_tag.*/rd_out}    {S1, tag read}
  {^g_tag}             {S1 read, S2 write}
  {^g_queue}           {queue macro}
}

# Unit and stage of a port
set port_rules {
  {^req_ready$} {request port} {slot choice, port}
  {^req_}       {request port} {IN, port}
  {^rsp_}       {response port} {R, port}
  {^l2_}        {L2 port} {L2 port}
  {^s_axi_}     {AXI port} {AXI port}
  {^scan_}      {scan port} {scan port}
  {^(tck|tms|tdi|tdo|trst_n)$} {TAP port} {TAP port}
  {^(rst_n|axi_rst_n)$} {reset port} {reset port}
}

proc apply_rules {rules name} {
  foreach {pattern template} $rules {
    set groups [regexp -inline $pattern $name]
    if {[llength $groups] > 0} {
      set map {}
      set index 0
      foreach group $groups {
        lappend map "\\$index" $group
        incr index
      }
      return [string map $map $template]
    }
  }
  return ""
}

proc pin_unit_stage {pin} {
  global unit_rules stage_rules macro_pin_rules port_rules
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    foreach {pattern unit stage} $port_rules {
      if {[regexp $pattern $name]} {
        return [list $unit $stage]
      }
    }
    return [list port port]
  }
  set inst_name [get_full_name [$pin instance]]
  set unit [apply_rules $unit_rules $inst_name]
  if {$unit eq ""} {
    set unit "top level"
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set stage [apply_rules $macro_pin_rules $name]
  } else {
    set stage [apply_rules $stage_rules $inst_name]
  }
  if {$stage eq ""} {
    set stage unlisted
  }
  return [list $unit $stage]
}

# Centre of a pin's instance or port, in um
proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Slack, ends, units, stages, logic depth and eastward span of a path
proc describe {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  lassign [pin_unit_stage $start_pin] start_unit start_stage
  lassign [pin_unit_stage $end_pin] end_unit end_stage

  # Count the cells between the launching and the capturing element
  set cells {}
  set nets {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  foreach end [list $start_pin $end_pin] {
    if {![$end is_top_level_port]} {
      dict unset cells [get_full_name [$end instance]]
    }
  }
  set buffers 0
  dict for {name cell} $cells {
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      incr buffers
    }
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_xy [pin_location $start_pin]
  set end_xy [pin_location $end_pin]
  return [dict create slack [get_property $path_end slack] \
    start [get_full_name $start_pin] end [get_full_name $end_pin] \
    start_unit $start_unit start_stage $start_stage end_unit $end_unit end_stage $end_stage \
    depth [dict size $cells] buffers $buffers nets [dict values $nets] \
    start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "-" : [get_name $start_clock]}] \
    end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "-" : [get_name $end_clock]}] \
    start_xy $start_xy end_xy $end_xy span [expr {[lindex $end_xy 0] - [lindex $start_xy 0]}]]
}

# Registers whose names match a glob for the timer and a regular expression
proc registers_matching {pattern {filter .}} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[is_register_cell [sta::sta_to_db_inst $cell]] && [regexp $filter [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst setup path of a risk, as one table row
proc risk_row {risk figure args} {
  set path_ends [worst_paths 1 -path_delay max {*}$args]
  if {[llength $path_ends] == 0} {
    fail "no path for the risk figure '$figure'"
  }
  return [path_row $risk $figure [lindex $path_ends 0]]
}

proc path_row {risk figure path_end} {
  set path [describe $path_end]
  return [list $risk $figure [format %.1f [dict get $path slack]] [dict get $path start] [dict get $path end] \
    [dict get $path depth] [format %.1f [dict get $path span]]]
}

proc report_risks {label out} {
  say "$label: measuring the known risks"
  set rows {}

  # Conflict match: the overlap flag, the park decision, admission and the queue registers
  set overlap [registers_matching {u_overlap.*}]
  set park [registers_matching {u_request_stage.s2_*} {\.s2_(park|go)\$}]
  set accept [registers_matching {u_slot_ctrl.*}]
  set queue [registers_matching {u_queue.*}]
  foreach {name cells} [list overlap $overlap park $park accept $accept queue $queue] {
    if {[llength $cells] == 0} {
      fail "$label: no $name registers for the conflict match"
    }
  }
  lappend rows [risk_row conflict "overlap flag (u_overlap)" -to $overlap]
  lappend rows [risk_row conflict "park decision (s2_park, s2_go)" -to $park]
  lappend rows [risk_row conflict "admission (u_slot_ctrl)" -to $accept]
  lappend rows [risk_row conflict "queue registers (u_queue)" -to $queue]

  # Crossbar: bank addresses through the MBIST multiplexers, bank read data to the lanes
  set bank_inputs [get_pins -quiet {g_bank*.u_bank.u_macro/addr_in* g_bank*.u_bank.u_macro/ce_in g_bank*.u_bank.u_macro/we_in}]
  set bank_data [get_pins -quiet {g_bank*.u_bank.u_macro/wd_in*}]
  set bank_outputs [get_pins -quiet {g_bank*.u_bank.u_macro/rd_out*}]
  set lane_registers [registers_matching {g_lane*}]
  if {[llength $bank_inputs] == 0 || [llength $bank_outputs] != 512 || [llength $lane_registers] == 0} {
    fail "$label: [llength $bank_inputs] bank control pins, [llength $bank_outputs] of 512 read data pins, [llength $lane_registers] lane registers"
  }
  lappend rows [risk_row crossbar "bank address and enables (S1)" -to $bank_inputs]
  lappend rows [risk_row crossbar "bank read data to lane registers (S2)" -from $bank_outputs -to $lane_registers]
  lappend rows [risk_row crossbar "bank read data to any register" -from $bank_outputs]
  lappend rows [risk_row crossbar "bank write data (L2)" -to $bank_data]

  # Memory test points: the tag and queue read data, which pass a bypass multiplexer as the banks' do
  set tag_outputs [get_pins -quiet {g_tag*.u_tag.u_macro/rd_out*}]
  set queue_outputs [get_pins -quiet {g_queue*.u_queue_ram.u_macro/rdata_out*}]
  if {[llength $tag_outputs] != 56 || [llength $queue_outputs] != 138} {
    fail "$label: [llength $tag_outputs] of 56 tag and [llength $queue_outputs] of 138 queue read data pins"
  }
  lappend rows [risk_row bypass "tag read data to any register" -from $tag_outputs]
  lappend rows [risk_row bypass "queue read data to any register" -from $queue_outputs]

  # West to east: the request and response ports, and registers on both sides of the bank field
  # Registers in the first lane strip count as west, since the request stage sits there. With
  # the banks in tiers (the square derivative) the response registers stand beside the east
  # pair of columns rather than past them, so the figure runs from the west band to the east
  # pair's lane strips instead.
  set columns [bank_columns]
  set west_edge [lindex $columns 1 0]
  set east_edge [lindex $columns end 1]
  set west_label "register west of column 1 to register east of column 3"
  if {[banks_in_tiers]} {
    set west_edge [lindex $columns 0 0]
    set east_edge [lindex $columns 2 1]
    set west_label "register west of column 0 to register east of column 2"
  }
  set west {}
  set east {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $west_edge} {
      lappend west $cell
    } elseif {[$box xMin] > $east_edge} {
      lappend east $cell
    }
  }
  set request_inputs [get_ports -filter "direction == input" req_*]
  set response_outputs [get_ports -filter "direction == output" rsp_*]
  lappend rows [risk_row west-east "request port to register" -from $request_inputs]
  lappend rows [risk_row west-east "register to response port" -to $response_outputs]
  lappend rows [risk_row west-east $west_label -from $west -to $east]

  # Find the longest of the worst paths across the bank field, by the ends alone
  set longest ""
  set longest_span 0.0
  foreach path_end [worst_paths 500 -path_delay max -from $west -to $east] {
    set span [expr {[lindex [pin_location [get_property $path_end endpoint]] 0] \
      - [lindex [pin_location [get_property $path_end startpoint]] 0]}]
    if {$span > $longest_span} {
      set longest $path_end
      set longest_span $span
    }
  }
  if {$longest eq ""} {
    fail "no path runs east across the bank field"
  }
  lappend rows [path_row west-east "longest of the 500 worst paths across the bank field" $longest]

  write_table $out/risks.tsv {risk figure slack_ps startpoint endpoint depth east_um} $rows
  foreach row $rows {
    say [format "%s: %-9s %-55s %8s ps" $label [lindex $row 0] [lindex $row 1] [lindex $row 2]]
  }
}

# Request pins: worst setup slack to the first register and the wire between them
proc report_request_pins {label out} {
  say "$label: timing the request pins by group"
  set block [ord::get_db_block]

  # Find the west stack of tag and queue macros
  set stack_bottom ""
  set stack_top ""
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      continue
    }
    set box [$inst getBBox]
    set stack_bottom [expr {$stack_bottom eq "" ? [$box yMin] : min($stack_bottom, [$box yMin])}]
    set stack_top [expr {$stack_top eq "" ? [$box yMax] : max($stack_top, [$box yMax])}]
  }
  set stack_bottom [um $stack_bottom]
  set stack_top [um $stack_top]

  # Keep the worst path from each pin
  set request_inputs [get_ports -filter "direction == input" req_*]
  array set worst {}
  foreach path_end [find_timing_paths -path_delay max -from $request_inputs -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    if {![info exists worst($port)] || $slack < [lindex $worst($port) 0]} {
      set worst($port) [list $slack $path_end]
    }
  }
  if {[array size worst] < [llength $request_inputs]} {
    fail "$label: [array size worst] of [llength $request_inputs] request pins reach a register"
  }

  set rows {}
  foreach port [lsort -dictionary [array names worst]] {
    lassign $worst($port) slack path_end
    set path [describe $path_end]
    set wire 0
    foreach net [dict get $path nets] {
      incr wire [wire_length [sta::sta_to_db_net $net]]
    }
    lassign [dict get $path start_xy] x y
    lassign [dict get $path end_xy] end_x end_y
    if {$y < $stack_bottom} {
      set group south
    } elseif {$y > $stack_top} {
      set group north
    } else {
      set group beside
    }
    lappend rows [list $port [format %.2f $y] $group [format %.1f $slack] [dict get $path end] \
      [format %.1f [um $wire]] [format %.1f [expr {abs($end_x - $x) + abs($end_y - $y)}]] [dict get $path depth]]
  }
  write_table $out/request_pins.tsv {port y_um group slack_ps endpoint wire_um distance_um depth} $rows

  # Sum up each group
  set summary {}
  foreach group {south beside north} {
    set members [lsearch -all -inline -index 2 $rows $group]
    if {[llength $members] == 0} {
      continue
    }
    set slacks [lmap row $members {lindex $row 3}]
    set wires [lmap row $members {lindex $row 5}]
    set ys [lmap row $members {lindex $row 1}]
    set worst_row [lindex [lsort -real -index 3 $members] 0]
    lappend summary [list $group [llength $members] [format %.1f [tcl::mathfunc::min {*}$ys]] \
      [format %.1f [tcl::mathfunc::max {*}$ys]] [lindex $worst_row 3] [lindex $worst_row 0] \
      [format %.1f [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]] [format %.1f [tcl::mathfunc::max {*}$wires]] \
      [lindex $worst_row 5] [format %.1f $stack_bottom] [format %.1f $stack_top]]
    say [format "%s: request pins %-6s %3d pins, worst %s ps at %s, wire mean %s um, max %s um" $label $group \
      [llength $members] [lindex $worst_row 3] [lindex $worst_row 0] [lindex $summary end 6] [lindex $summary end 7]]
  }
  write_table $out/request_groups.tsv {group pins y_min_um y_max_um worst_slack_ps worst_pin wire_mean_um wire_max_um \
    worst_pin_wire_um stack_bottom_um stack_top_um} $summary
}

# Layout figures: scan links and routed wire beside the bank columns
proc run_layout {} {
  global report_dir def_file
  set strip_um [setting TIMING_REPORT_STRIP_UM 5.0]
  set out [file join $report_dir layout]
  if {![file readable $def_file]} {
    fail "layout: $def_file is missing"
  }
  file mkdir $out
  file delete -force $out/done.txt
  say "layout: reading $def_file"
  read_physical
  if {[catch {read_def $def_file} message]} {
    fail "layout: cannot read $def_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "layout: $def_file holds no design"
  }
  set micron [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_um * $micron)}]

  # Strips beside each column and the column itself: {name x_min x_max y_min y_max}
  set columns [bank_columns]
  set strips {}
  set index 0
  foreach column $columns {
    lassign $column x_min x_max y_min y_max
    lappend strips [list "column $index west" [expr {$x_min - $strip}] $x_min $y_min $y_max]
    lappend strips [list "column $index east" $x_max [expr {$x_max + $strip}] $y_min $y_max]
    lappend strips [list "column $index over" $x_min $x_max $y_min $y_max]
    incr index
  }

  # Trace each scan link back from its scan input through buffers
  # Nets between buffers of a link carry the link alone; the net at the launching flop
  # also feeds its logic, so a link without buffers is measured by its span.
  set links {}
  array set scan_net {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set input [$inst findITerm SI]
    } elseif {[string match DLL* $master]} {
      set input [$inst findITerm D]
    } else {
      continue
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "layout: scan input of [plain [$inst getName]] is not connected"
    }
    set net [$input getNet]
    set source ""
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          set source [$bterm getBBox]
        }
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $cell]} {
        set source [[$driver getInst] getBBox]
        break
      }
      set scan_net([$net getId]) 1
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source eq ""} {
      fail "layout: cannot trace the scan link into [plain [$inst getName]]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source_x [expr {([$source xMin] + [$source xMax]) / 2}]
    set source_y [expr {([$source yMin] + [$source yMax]) / 2}]
    lappend links [list $x $y $source_x $source_y]
  }
  say "layout: [llength $links] scan links, [array size scan_net] nets that carry a link alone"

  # Count links that end beside each column, and links whose ends lie on both sides of a
  # column at heights that it covers
  set crossing 0
  foreach link $links {
    lassign $link x y source_x source_y
    foreach column $columns {
      lassign $column x_min x_max y_min y_max
      if {min($x, $source_x) < $x_min && max($x, $source_x) > $x_max && min($y, $source_y) > $y_min
          && max($y, $source_y) < $y_max} {
        incr crossing
      }
    }
  }
  array set link_count {}
  array set link_spans {}
  foreach item $strips {
    lassign $item name x_min x_max y_min y_max
    set link_count($name) 0
    set link_spans($name) {}
    foreach link $links {
      lassign $link x y source_x source_y
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        incr link_count($name)
        lappend link_spans($name) [expr {abs($x - $source_x) + abs($y - $source_y)}]
      }
    }
  }

  # Sum the routed wire in each strip, by layer, and the part that scan links carry alone
  say "layout: summing the routed wire beside the banks"
  array set length {}
  array set scan_length {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set is_scan [info exists scan_net([$net getId])]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set path_shape [odb::dbWirePathShape]
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        set layer [[$shape getTechLayer] getName]
        foreach item $strips {
          lassign $item name x_min x_max y_min y_max
          if {$x1 <= $x_min || $x0 >= $x_max || $y1 <= $y_min || $y0 >= $y_max} {
            continue
          }
          if {$x1 - $x0 >= $y1 - $y0} {
            set inside [expr {min($x1, $x_max) - max($x0, $x_min)}]
          } else {
            set inside [expr {min($y1, $y_max) - max($y0, $y_min)}]
          }
          set key "$name,$layer"
          if {![info exists length($key)]} {
            set length($key) 0
            set scan_length($key) 0
          }
          incr length($key) $inside
          if {$is_scan} {
            incr scan_length($key) $inside
          }
        }
      }
    }
  }

  # Occupancy: routed length times the track pitch over the strip area
  set tech [ord::get_db_tech]
  set rows {}
  foreach item $strips {
    lassign $item name x_min x_max y_min y_max
    set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
    set total 0
    set scan_total 0
    set fullest ""
    set fullest_share 0.0
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set key "$name,$layer"
      if {![info exists length($key)]} {
        continue
      }
      incr total $length($key)
      incr scan_total $scan_length($key)
      set share [expr {100.0 * $length($key) * [[$tech findLayer $layer] getPitch] / $area}]
      if {$share > $fullest_share} {
        set fullest_share $share
        set fullest $layer
      }
    }
    set m6 0
    if {[info exists length($name,M6)]} {
      set m6 [expr {double($length($name,M6)) / ($x_max - $x_min)}]
    }
    set spans $link_spans($name)
    lappend rows [list $name [format %.1f [um $x_min]] [format %.1f [um $x_max]] $link_count($name) \
      [format %.1f [expr {[llength $spans] ? [um [expr {[tcl::mathop::+ {*}$spans] / double([llength $spans])}]] : 0}]] \
      [format %.1f [expr {[llength $spans] ? [um [tcl::mathfunc::max {*}$spans]] : 0}]] \
      [format %.1f [um $total]] [format %.1f [um $scan_total]] \
      [format %.2f [expr {$total > 0 ? 100.0 * $scan_total / $total : 0}]] $fullest [format %.1f $fullest_share] \
      [format %.0f $m6]]
    say [format "layout: %-14s %4d links, wire %8.1f um, scan alone %6.1f um, fullest %s at %.1f%%" $name \
      $link_count($name) [um $total] [um $scan_total] $fullest $fullest_share]
  }
  write_table $out/beside_banks.tsv {strip x_min_um x_max_um links link_span_mean_um link_span_max_um wire_um \
    scan_wire_um scan_share_pct fullest_layer fullest_occupancy_pct m6_wires_across} $rows
  write_table $out/scan_links.tsv {links nets_alone links_over_a_column strip_um} \
    [list [list [llength $links] [array size scan_net] $crossing $strip_um]]
  say "layout: $crossing scan links jump over a bank column"

  set handle [open $out/done.txt w]
  puts $handle "layout of $def_file"
  close $handle
  say "layout: written to $out"
}

# Summary of every session
proc run_summary {} {
  global report_dir def_file
  set summary_file $report_dir/summary.txt
  set congestion_file [setting TIMING_REPORT_CONGESTION $report_dir/congestion.txt]
  set signoff_file [setting TIMING_REPORT_SIGNOFF [file dirname [file dirname $report_dir]]/signoff/atu/report.json]
  set lines {}

  # Require a finished run of every session
  foreach dir {func-SS shift-SS mbist-SS func-FF shift-FF mbist-FF layout} {
    if {![file readable $report_dir/$dir/done.txt]} {
      fail "summary: the $dir session has not finished (no $report_dir/$dir/done.txt)"
    }
  }
  lappend lines "Timing report of $def_file"
  lappend lines ""

  # Worst paths of each mode
  foreach {corner check} {SS setup FF hold} {
    foreach mode {func shift mbist} {
      set rows [read_table $report_dir/$mode-$corner/paths.tsv]
      lappend lines "Ten worst $check paths, $mode at $corner"
      lappend lines [format "  %8s  %-28s %-20s  %-28s %-20s %5s" slack start "" end "" depth]
      foreach row $rows {
        lappend lines [format "  %8s  %-28s %-20s  %-28s %-20s %5s" [dict get $row slack_ps] \
          [dict get $row start_unit] "([dict get $row start_stage])" [dict get $row end_unit] \
          "([dict get $row end_stage])" [dict get $row depth]]
      }
      set worst($mode,$corner) [dict get [lindex $rows 0] slack_ps]
      lappend lines ""
    }
  }

  # Clock arrivals and macro clocks
  lappend lines "Clock arrival at the register clock pins, ps (min, mean, max, skew)"
  foreach mode {func shift mbist} {
    foreach corner {SS FF} {
      foreach row [read_table $report_dir/$mode-$corner/clocks.tsv] {
        lappend lines [format "  %-6s %-3s %-8s %5s registers  %7s %7s %7s  skew %6s" $mode $corner \
          [dict get $row clock] [dict get $row registers] [dict get $row min_ps] [dict get $row mean_ps] \
          [dict get $row max_ps] [dict get $row skew_ps]]
      }
    }
  }
  lappend lines ""
  lappend lines "Macro clock pins against the mean of their flops, ps"
  foreach mode {func shift mbist} {
    foreach corner {SS FF} {
      set rows [read_table $report_dir/$mode-$corner/macros.tsv]
      set largest 0.0
      foreach row $rows {
        if {abs([dict get $row difference_ps]) > abs($largest)} {
          set largest [dict get $row difference_ps]
        }
      }
      lappend lines [format "  %-6s %-3s %2d pins, largest difference %+.1f" $mode $corner [llength $rows] $largest]
    }
  }
  lappend lines ""

  # Known risks
  foreach mode {func mbist} {
    lappend lines "Known risks, $mode at SS"
    foreach row [read_table $report_dir/$mode-SS/risks.tsv] {
      lappend lines [format "  %-9s %-54s %8s ps, depth %3s, %6s um east" [dict get $row risk] [dict get $row figure] \
        [dict get $row slack_ps] [dict get $row depth] [dict get $row east_um]]
    }
    lappend lines ""
  }
  lappend lines "Scan routing beside the banks (final layout)"
  set links [lindex [read_table $report_dir/layout/scan_links.tsv] 0]
  lappend lines "  [dict get $links links] scan links, [dict get $links links_over_a_column] over a bank column,\
    strips [dict get $links strip_um] um wide"
  foreach row [read_table $report_dir/layout/beside_banks.tsv] {
    lappend lines [format "  %-14s %4s links, span mean %5s um, wire %8s um, scan alone %6s um (%s%%), fullest %s %s%%" \
      [dict get $row strip] [dict get $row links] [dict get $row link_span_mean_um] [dict get $row wire_um] \
      [dict get $row scan_wire_um] [dict get $row scan_share_pct] [dict get $row fullest_layer] \
      [dict get $row fullest_occupancy_pct]]
  }
  if {![file readable $congestion_file]} {
    fail "summary: $congestion_file is missing"
  }
  set handle [open $congestion_file]
  set congestion [split [string trim [read $handle]] \n]
  close $handle
  if {[llength [lsearch -all $congestion "congestion map: fullest tile*"]] != 1} {
    fail "summary: no fullest tile in $congestion_file"
  }
  foreach line $congestion {
    lappend lines "  global route: [string map {"congestion map: " ""} $line]"
  }
  lappend lines ""

  # Request pins by group
  lappend lines "Request pins to their first registers, func at SS"
  foreach row [read_table $report_dir/func-SS/request_groups.tsv] {
    lappend lines [format "  %-6s %3s pins at y %5s to %5s um, worst %6s ps (%s), wire mean %s um, max %s um" \
      [dict get $row group] [dict get $row pins] [dict get $row y_min_um] [dict get $row y_max_um] \
      [dict get $row worst_slack_ps] [dict get $row worst_pin] [dict get $row wire_mean_um] [dict get $row wire_max_um]]
  }
  lappend lines ""

  # Compare with the sign-off figures of the same layout, where a report is there
  if {[file readable $signoff_file] && [file mtime $signoff_file] >= [file mtime $def_file]} {
    set handle [open $signoff_file]
    set text [read $handle]
    close $handle
    lappend lines "Against sign-off ($signoff_file)"
    foreach {mode corner check key} {func SS setup setup_slack_func_SS_ns mbist SS setup setup_slack_mbist_SS_ns
        shift SS setup setup_slack_shift_SS_ns func FF hold hold_slack_func_FF_ns mbist FF hold hold_slack_mbist_FF_ns
        shift FF hold hold_slack_shift_FF_ns} {
      if {![regexp "\"$key\":\\s*(\[-0-9.eE\]+)" $text -> value]} {
        fail "summary: no $key in $signoff_file"
      }
      set signoff [expr {1000.0 * $value}]
      lappend lines [format "  %-5s %s %-5s here %7s ps, sign-off %7.1f ps, difference %+.1f ps" $mode $corner $check \
        $worst($mode,$corner) $signoff [expr {$worst($mode,$corner) - $signoff}]]
    }
  } else {
    lappend lines "Not compared with sign-off: no report at $signoff_file as new as the layout"
  }

  set handle [open $summary_file w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts $line
  }
  say "summary written to $summary_file"
}

if {[catch {
  switch $step {
    session { run_session }
    layout { run_layout }
    summary { run_summary }
    default { fail "unknown step '$step'" }
  }
} message]} {
  fail "$step: $message"
}
exit 0
