# Scan chain stitching by placement
#
# Sourced by place.tcl after the first global placement.

set chain_count 16
set band_height 5.4
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Net that drives a pin, seen through buffers and inverters
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match INV* $cell]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list cell $inst]
  }
  return [list none ""]
}

# Collect the scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  set clock_of($inst) [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $x $y]
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  error "only $flop_total scan flops"
}

# Mark synchronizer first stages, whose data come from a port or another clock
foreach item $flops {
  set inst [lindex $item 0]
  set first_stage($inst) 0
  if {![string match -nocase *sync* [$inst getName]]} {
    continue
  }
  lassign [source_through_buffers [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    set first_stage($inst) 1
  } elseif {$kind eq "cell" && [$source findITerm CLK] ne "NULL"} {
    if {[clock_root [[$source findITerm CLK] getNet]] ne $clock_of($inst)} {
      set first_stage($inst) 1
    }
  }
}

set first_stage_total 0
foreach item $flops {
  incr first_stage_total $first_stage([lindex $item 0])
}
puts "scan stitch: $first_stage_total synchronizer first stages, kept off the chain ends"

# Split the core into slabs at the centres of the bank columns
set column_centers {}
foreach inst [find_macro_insts fakeram_256x64] {
  lappend column_centers [lindex [inst_center $inst] 0]
}
set column_centers [lsort -real -unique $column_centers]
set bank_y0 1e9
set bank_y1 -1e9
foreach inst [find_macro_insts fakeram_256x64] {
  set box [$inst getBBox]
  set bank_y0 [expr {min($bank_y0, [um [$box yMin]])}]
  set bank_y1 [expr {max($bank_y1, [um [$box yMax]])}]
}

# A link hops a column when both ends stand level with the banks on either side of it
proc hops_column {inst0 inst1} {
  global column_centers bank_y0 bank_y1
  lassign [inst_center $inst0] x0 y0
  lassign [inst_center $inst1] x1 y1
  if {$y0 < $bank_y0 || $y0 > $bank_y1 || $y1 < $bank_y0 || $y1 > $bank_y1} {
    return 0
  }
  foreach center $column_centers {
    if {($x0 - $center) * ($x1 - $center) < 0} {
      return 1
    }
  }
  return 0
}
proc slab_of {x} {
  global column_centers
  set slab 0
  foreach center $column_centers {
    if {$x > $center} {
      incr slab
    }
  }
  return $slab
}

# Order the flops in one path: slab by slab from west to east, alternately up and down,
# so that a path only passes between slabs in the north or south strip, never across a bank;
# inside a slab, in bands of rows, alternately east and west.
set keyed {}
foreach item $flops {
  lassign $item inst x y
  set slab [slab_of $x]
  set band [expr {int(floor($y / $band_height))}]
  if {$slab % 2 == 1} {
    set band [expr {-$band}]
  }
  set along [expr {($band % 2 == 0) ? $x : -$x}]
  lappend keyed [list $slab $band $along $inst]
}
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# Keep the flops behind one clock gate together along the path
# A link between two gates' branches carries the skew between them, which the tree builder
# balances only coarsely: on the first layout of this outline nearly every scan link that
# needed a hold cell joined two gates. Inside a band, the next flop is the first one behind
# the same gate within the next 12 on the path, else the next one.
foreach item $flops {
  set inst [lindex $item 0]
  lassign [source_through_buffers [[$inst findITerm CLK] getNet]] kind source
  set gate_of($inst) [expr {$kind eq "cell" ? [$source getName] : "free"}]
}

proc order_by_gate {items gate} {
  global gate_of
  set result {}
  while {[llength $items] > 0} {
    set pick 0
    set limit [expr {min(12, [llength $items])}]
    for {set index 0} {$index < $limit} {incr index} {
      if {$gate_of([lindex $items $index 3]) eq $gate} {
        set pick $index
        break
      }
    }
    set item [lindex $items $pick]
    set items [lreplace $items $pick $pick]
    lappend result $item
    set gate $gate_of([lindex $item 3])
  }
  return $result
}

proc gate_changes {items} {
  global gate_of
  set changes 0
  for {set index 1} {$index < [llength $items]} {incr index} {
    if {$gate_of([lindex $items $index 3]) ne $gate_of([lindex $items [expr {$index - 1}] 3])} {
      incr changes
    }
  }
  return $changes
}

set changes_before [gate_changes $keyed]
set grouped {}
set band_items {}
set band_key ""
set gate ""
foreach item [concat $keyed [list {end end 0 ""}]] {
  set key [lrange $item 0 1]
  if {$key ne $band_key && [llength $band_items] > 0} {
    set band_items [order_by_gate $band_items $gate]
    lappend grouped {*}$band_items
    set gate $gate_of([lindex $band_items end 3])
    set band_items {}
  }
  set band_key $key
  lappend band_items $item
}
set keyed $grouped
set gates {}
foreach {inst gate} [array get gate_of] {
  dict set gates $gate 1
}
puts "scan stitch: [dict size $gates] clock gates; $changes_before gate changes along the path by place alone, [gate_changes $keyed] after grouping"

# Cut the path into chains whose lengths differ by one flop at most
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_total / $chain_count}]
  set members {}
  foreach item [lrange $keyed $start [expr {$end - 1}]] {
    lappend members [lindex $item 3]
  }
  lappend chains $members
  set start $end
}

# Keep each clock's flops together in a chain, and end no chain on a synchronizer's first stage
set ordered {}
foreach members $chains {
  set core {}
  set axi {}
  foreach inst $members {
    if {$clock_of($inst) eq "axi_clk"} {
      lappend axi $inst
    } else {
      lappend core $inst
    }
  }
  set members [concat $core $axi]
  set last [expr {[llength $members] - 1}]
  if {$first_stage([lindex $members $last])} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $members $i]
      if {!$first_stage($candidate) && $clock_of($candidate) eq $clock_of([lindex $members $last])} {
        set members [lreplace $members $i $i]
        lappend members $candidate
        break
      }
    }
  }
  if {$first_stage([lindex $members end])} {
    error "chain [llength $ordered] ends on a synchronizer's first stage"
  }
  lappend ordered $members
}

# Net on a port, made if the netlist left the port open
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the buffers and tie cells that only drive it
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

# Stitch each chain through SI and QN, with a lockup latch where the clock changes
set chain_file [open $results/3_scan_chains.tsv w]
puts $chain_file "# Generated by flow/scan_stitch.tcl (make place): scan chains in shift order; each scan flop shifts through QN, so a bit is inverted at every flop and passes a lockup latch unchanged"
puts $chain_file "chain\tposition\tkind\tinstance\tclock\tscan_in\tscan_out"
set lockup_total 0
set hop_total 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set previous_net [port_net $scan_in]
  set previous_inst ""
  set position 0
  foreach inst $members {
    if {$previous_inst ne "" && [hops_column $previous_inst $inst]} {
      incr hop_total
    }
    if {$previous_inst ne "" && $clock_of($previous_inst) ne $clock_of($inst)} {
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $latch_net
      lassign [inst_center $previous_inst] x0 y0
      lassign [inst_center $inst] x1 y1
      set latch_x [expr {($x0 + $x1) / 2}]
      set latch_y [expr {($y0 + $y1) / 2}]

      # Put a latch whose ends lie on both sides of a bank column in the south strip, under
      # the first end, so that neither of its links passes over the banks.
      if {[slab_of $x0] != [slab_of $x1]} {
        set latch_x $x0
        set latch_y [expr {min($y1, $bank_y0 - 3.0)}]
      }
      place_at $latch $latch_x $latch_y
      puts $chain_file "$chain\t$position\tlockup\t$name\t$clock_of($previous_inst)\t$scan_in\t$scan_out"
      set previous_net $latch_net
      incr position
      incr lockup_total
    }
    [$inst findITerm SI] connect $previous_net
    puts $chain_file "$chain\t$position\tflop\t[string map {\\ ""} [$inst getName]]\t$clock_of($inst)\t$scan_in\t$scan_out"
    set previous_net [[$inst findITerm QN] getNet]
    set previous_inst $inst
    incr position
  }
  lappend lengths [llength $members]

  # Drive the scan output from the last flop in place of the tie cell of the netlist
  set bterm [$block findBTerm $scan_out]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_net $old_net
  }
  $bterm connect $previous_net
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $flop_total flops in $chain_count chains of $shortest to $longest, $lockup_total lockup latches, $hop_total links across a bank column"
if {$longest > 1.02 * $shortest} {
  error "chain lengths differ by more than 2%"
}
if {$hop_total > 0} {
  error "$hop_total chain links cross a bank column beside the banks"
}

# Build the scan enable tree: root, region, tile and leaf buffers
# The constraints hold scan_en constant, so repair skips these nets and the tree alone
# must keep the slew at every SE pin under the slow corner's limit. A leaf drives at
# most 24 SE pins, a tile buffer the leaves of a 30 um tile, a region buffer the tiles
# of a third of the width and half the height, and the root the regions.
set enable_root [$block findNet scan_en]
set enable_leaf_loads 24
set enable_tile 30.0
set enable_region_columns 3
set enable_region_rows 2
set enable_leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_tile_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set enable_region_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]

# Take every SE pin off its net, and remove the buffers that placement may have added
array set tile_loads {}
set old_nets {}
foreach item $flops {
  set inst [lindex $item 0]
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne $enable_root && [$net getName] ni $old_nets} {
    lappend old_nets [$net getName]
  }
  $iterm disconnect
  lassign [inst_center $inst] x y
  lappend tile_loads([expr {int($x / $enable_tile)}],[expr {int($y / $enable_tile)}]) [list $iterm $x $y]
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_net $net
  }
}

# Buffer placed at the centre of its loads, each load a list of pin, x and y
proc enable_buffer {master name loads} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  place_at $buffer $x $y
  return [list [$buffer findITerm A] $x $y]
}

# Split each tile into strips of equal counts across its rows, one leaf a strip
set core [$block getCoreArea]
set region_width [expr {[um [$core xMax]] / $enable_region_columns}]
set region_height [expr {[um [$core yMax]] / $enable_region_rows}]
array set region_tiles {}
set leaf_count 0
set tile_count 0
set worst_leaf 0
foreach tile [lsort [array names tile_loads]] {
  set loads [lsort -real -index 2 $tile_loads($tile)]
  set strips [expr {([llength $loads] + $enable_leaf_loads - 1) / $enable_leaf_loads}]
  set size [expr {([llength $loads] + $strips - 1) / $strips}]
  set leaves {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set strip [lrange $loads $first [expr {$first + $size - 1}]]
    set worst_leaf [expr {max($worst_leaf, [llength $strip])}]
    lappend leaves [enable_buffer $enable_leaf_master scan_enable_leaf_$leaf_count $strip]
    incr leaf_count
  }
  set tile_input [enable_buffer $enable_tile_master scan_enable_tile_$tile_count $leaves]
  incr tile_count
  lassign $tile_input pin x y
  set column [expr {min($enable_region_columns - 1, int($x / $region_width))}]
  set row [expr {min($enable_region_rows - 1, int($y / $region_height))}]
  lappend region_tiles($column,$row) $tile_input
}

# Feed the tiles from one buffer a region, and the regions from the root at their centre
set regions {}
set region_count 0
foreach region [lsort [array names region_tiles]] {
  lappend regions [enable_buffer $enable_region_master scan_enable_region_$region_count $region_tiles($region)]
  incr region_count
}
set root_input [enable_buffer $enable_region_master scan_enable_root $regions]
[lindex $root_input 0] connect $enable_root

# Keep repair off the tree below the root
# Timing repair removed small leaves and hung their pins on the tile nets. The root stays
# free, since port buffering moves its input.
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(region|tile|leaf)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan stitch: scan enable tree of 1 root, $region_count region, $tile_count tile and $leaf_count leaf buffers, at most $worst_leaf SE pins a leaf, [llength $old_nets] nets of placement buffers removed"
