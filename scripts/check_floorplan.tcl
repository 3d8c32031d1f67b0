# Floorplan and scan check of the placed design
#
# openroad -no_init -exit scripts/check_floorplan.tcl
# Inputs from the environment: FLOORPLAN_DEF (placed and stitched DEF), FLOORPLAN_SETTINGS (the flow's
# settings files, separated by spaces), FLOORPLAN_OUTLINE (base or square, default base) and
# PLATFORM_DIR (default: the ASAP7 platform of the flow).
#
# The outline selects the arrangement that the layout is held to: the base's 1.5:1 die with four
# columns of two banks, each column's pins facing east into its lane strip, or the square
# derivative's die with two tiers, in each of which lane j's strip lies between bank j (pins east)
# and bank 4+j (pins west), lanes 0 and 1 in the north tier.

# The specification's 53% is the utilization of the final layout, clock trees and hold repair
# included. The placed design stands before them, and on the layouts so far they added about
# 3 points, so it is held to 53% from 6 points below to 3 points above.
set target_utilization 53.0
set utilization_below 6.0
set utilization_tolerance 3.0
set keepout_um 1.0
set chain_count 16
set chain_spread 0.02
set top_signal_layer 7
set edge_tolerance_um 0.5

set failures 0

# The specification's outlines: the block's die, and the derivative's square die of no more area
set base_die {209.574 140.400}
set square_area_max 29425.0
set square_aspect_tolerance 0.01
set lane_strip_min_um 16.0

proc pass_or_fail {ok name text} {
  global failures
  if {$ok} {
    puts [format "PASS %-18s %s" $name $text]
  } else {
    puts [format "FAIL %-18s %s" $name $text]
    incr failures
  }
}

proc detail {text} {
  puts "     $text"
}

proc stop {text} {
  puts "FAIL input             $text"
  puts "floorplan check: could not run"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 0
  }
  return $number
}

# Read the inputs
foreach name {FLOORPLAN_DEF FLOORPLAN_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set def_file $::env(FLOORPLAN_DEF)
set outline base
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  set outline $::env(FLOORPLAN_OUTLINE)
}
if {$outline ni {base square}} {
  stop "FLOORPLAN_OUTLINE is $outline, not base or square"
}
set settings_files $::env(FLOORPLAN_SETTINGS)
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  stop "neither PLATFORM_DIR nor FLOW_HOME is set"
}
foreach file [concat [list $def_file] $settings_files] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
  lappend lef_files $platform/lef/$master.lef
}
puts "floorplan check: reading [llength $lef_files] LEF files and $def_file"
if {[catch {
  foreach file $lef_files {
    read_lef $file
  }
  read_def $def_file
} message]} {
  stop "cannot load the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "the DEF holds no design"
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
puts [format "floorplan check: die %.2f x %.2f um, %d instances" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [llength [$block getInsts]]]

# Check the die against the outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$outline eq "base"} {
  lassign $base_die want_width want_height
  pass_or_fail [expr {abs($die_width - $want_width) < 0.001 && abs($die_height - $want_height) < 0.001}] outline \
    [format "base: die %.3f x %.3f um, the block's %.3f x %.3f um" $die_width $die_height $want_width $want_height]
} else {
  set spread [expr {abs($die_width - $die_height) / min($die_width, $die_height)}]
  set area [expr {$die_width * $die_height}]
  pass_or_fail [expr {$spread <= $square_aspect_tolerance && $area <= $square_area_max}] outline \
    [format "square: die %.3f x %.3f um, sides %.2f%% apart (at most %.0f%%), %.1f um2 (at most %.0f)" \
      $die_width $die_height [expr {100.0 * $spread}] [expr {100.0 * $square_aspect_tolerance}] $area $square_area_max]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Spare cells for metal-only fixes carry no function: the islands that the placement adds
# are named spare_NN_KIND, and every count below gives them apart
proc is_spare {inst} {
  return [regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]]
}

# Check the utilization
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    regexp {^spare_([0-9]+)_} [$inst getName] -> island
    set spare_island($island) 1
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set functional_count [expr {[llength [$block getInsts]] - $spare_count}]
pass_or_fail [expr {$unplaced == 0}] placement "$unplaced unplaced instances"
detail [format "spare cells: %d in %d islands, %.0f um2 (%.2f%% of the core), %.2f%% of the %d other instances; not counted as cells below" \
  $spare_count [array size spare_island] $spare_area [expr {100.0 * $spare_area / $core_area}] \
  [expr {100.0 * $spare_count / max(1, $functional_count)}] $functional_count]
pass_or_fail [expr {$utilization >= $target_utilization - $utilization_below && \
    $utilization <= $target_utilization + $utilization_tolerance}] utilization \
  [format "%.1f%% of a %.0f um2 core (cells and taps %.0f um2, macros %.0f um2; %.1f%% with the spare cells), target %.0f%% -%.0f/+%.0f before the clock trees" \
    $utilization $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}] \
    $target_utilization $utilization_below $utilization_tolerance]

# Find the macros by master, and the banks by the number in their name
set banks {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  lappend by_master($master) $inst
  if {$master eq "fakeram_256x64"} {
    if {![regexp {bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> index]} {
      stop "no bank number in [$inst getName]"
    }
    set bank($index) $inst
  }
}
set macro_counts {}
foreach {master count} {fakeram_256x64 8 fakeram7_64x28 2 fakeregfile_32x46 3} {
  set found [expr {[info exists by_master($master)] ? [llength $by_master($master)] : 0}]
  lappend macro_counts "$master $found of $count"
  if {$found != $count} {
    set macro_count_ok 0
  }
}
pass_or_fail [expr {![info exists macro_count_ok]}] macros [join $macro_counts ", "]
if {[lsort -integer [array names bank]] ne {0 1 2 3 4 5 6 7}} {
  stop "bank numbers are [lsort -integer [array names bank]], not 0 to 7"
}

# Check the keep-out around each macro: declared as a halo or placement blockage, and free of cells
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_um [$blockage getBBox]]
}
set keepout [expr {round($keepout_um * [$block getDbUnitsPerMicron])}]
set rings {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend rings [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  set intruders([$inst getName]) {}
}
foreach cell $cells {
  set box [$cell getBBox]
  set cx0 [$box xMin]
  set cy0 [$box yMin]
  set cx1 [$box xMax]
  set cy1 [$box yMax]
  foreach inst $macros ring $rings {
    lassign $ring rx0 ry0 rx1 ry1
    if {$cx0 < $rx1 && $cx1 > $rx0 && $cy0 < $ry1 && $cy1 > $ry0} {
      lappend intruders([$inst getName]) [$cell getName]
    }
  }
}
foreach inst $macros ring $rings {
  set declared 0
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set declared [expr {[um [$halo xMin]] >= $keepout_um && [um [$halo yMin]] >= $keepout_um
      && [um [$halo xMax]] >= $keepout_um && [um [$halo yMax]] >= $keepout_um}]
  }
  lassign [lmap value $ring {um $value}] x0 y0 x1 y1
  foreach area $blockages {
    lassign $area bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
      set declared 1
    }
  }
  set inside $intruders([$inst getName])
  set text [format "%s: %.1f um keep-out %s, %d cells inside" [$inst getName] $keepout_um \
    [expr {$declared ? "declared" : "not declared"}] [llength $inside]]
  if {[llength $inside] > 0} {
    append text " (first [lindex $inside 0])"
  }
  pass_or_fail [expr {$declared && [llength $inside] == 0}] keep-out $text
}

# Check that every macro's signal pins lie on the edge that faces its logic: east for all in the
# base; in the square derivative, west for banks 4 to 7, which face their lane strip from the east
proc pin_edge {inst} {
  global outline bank
  if {$outline eq "square"} {
    foreach j {4 5 6 7} {
      if {$bank($j) eq $inst} {
        return west
      }
    }
  }
  return east
}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set edge [pin_edge $inst]
  set pins 0
  set off_edge {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {($edge eq "east" && $x1 - $px1 > $edge_tolerance_um) || ($edge eq "west" && $px0 - $x0 > $edge_tolerance_um)} {
      lappend off_edge [[$iterm getMTerm] getName]
    }
  }
  set text [format "%s (%s): %d signal pins, %d off the %s edge" [$inst getName] [$inst getOrient] \
    $pins [llength $off_edge] $edge]
  if {[llength $off_edge] > 0} {
    append text " (first [lindex $off_edge 0])"
  }
  pass_or_fail [expr {$pins > 0 && [llength $off_edge] == 0}] macro-orientation $text
}

# Check the bank columns: bank j above bank 4+j, columns in order from west to east
set previous_x ""
for {set j 0} {$j < 4 && $outline eq "base"} {incr j} {
  lassign [box_um [$bank($j) getBBox]] ux0 uy0 ux1 uy1
  lassign [box_um [$bank([expr {$j + 4}]) getBBox]] lx0 ly0 lx1 ly1
  set overlap [expr {min($ux1, $lx1) - max($ux0, $lx0)}]
  set stacked [expr {$overlap >= 0.9 * ($ux1 - $ux0) && $uy0 >= $ly1}]
  set ordered [expr {$previous_x eq "" || $ux0 > $previous_x}]
  pass_or_fail [expr {$stacked && $ordered}] bank-columns \
    [format "column %d: %s at (%.2f, %.2f) over %s at (%.2f, %.2f)" $j \
      [$bank($j) getName] $ux0 $uy0 [$bank([expr {$j + 4}]) getName] $lx0 $ly0]
  set previous_x $ux0
  set column($j) [list [expr {min($ux0, $lx0)}] [expr {min($uy0, $ly0)}] [expr {max($ux1, $lx1)}] [expr {max($uy1, $ly1)}]]
}

# What a scan link may not pass over: the base's bank columns, or the derivative's banks
set obstacles {}
for {set j 0} {$j < 4 && $outline eq "base"} {incr j} {
  lappend obstacles "bank column $j" $column($j)
}
for {set j 0} {$j < 8 && $outline eq "square"} {incr j} {
  lappend obstacles "bank $j" [box_um [$bank($j) getBBox]]
}

# Check the tiers: bank j west of bank 4+j on one level, a free lane strip of at least 16 um
# between them, lanes in order from west to east, lanes 0 and 1 above lanes 2 and 3
proc overlaps_box {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
for {set j 0} {$j < 4 && $outline eq "square"} {incr j} {
  set west_box [box_um [$bank($j) getBBox]]
  set east_box [box_um [$bank([expr {$j + 4}]) getBBox]]
  lassign $west_box wx0 wy0 wx1 wy1
  lassign $east_box ex0 ey0 ex1 ey1
  set strip [expr {$ex0 - $wx1}]
  set level [expr {abs($wy0 - $ey0) < 0.001 && abs($wy1 - $ey1) < 0.001}]
  set blocked {}
  foreach inst $macros {
    if {$inst ne $bank($j) && $inst ne $bank([expr {$j + 4}]) && [overlaps_box [list $wx1 $wy0 $ex0 $wy1] [box_um [$inst getBBox]]]} {
      lappend blocked [$inst getName]
    }
  }
  set ordered 1
  if {$j % 2 == 1} {
    lassign [box_um [$bank([expr {$j + 3}]) getBBox]] px0 py0 px1 py1
    set ordered [expr {$wx0 > $px1 && abs($wy0 - $py0) < 0.001}]
  }
  if {$j >= 2} {
    lassign [box_um [$bank([expr {$j - 2}]) getBBox]] nx0 ny0 nx1 ny1
    set ordered [expr {$ordered && $ny0 >= $wy1}]
  }
  pass_or_fail [expr {$level && $strip >= $lane_strip_min_um && [llength $blocked] == 0 && $ordered}] bank-tiers \
    [format "lane %d: %s at (%.2f, %.2f), strip %.2f um wide, %s at (%.2f, %.2f)%s" $j \
      [$bank($j) getName] $wx0 $wy0 $strip [$bank([expr {$j + 4}]) getName] $ex0 $ey0 \
      [expr {[llength $blocked] ? ", strip blocked by [lindex $blocked 0]" : ""}]]
}

# Check the pin edge of every port
proc port_edge {name} {
  if {[regexp {^req_} $name]} {
    return west
  }
  if {[regexp {^rsp_} $name]} {
    return east
  }
  if {[regexp {^l2_} $name]} {
    return north
  }
  if {[regexp {^(s_axi_|scan_)} $name] || $name in {tck trst_n tms tdi tdo clk axi_clk rst_n axi_rst_n}} {
    return south
  }
  return ""
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted [port_edge $name]
  set interface [lindex [split [regsub {\[.*} $name ""] "_"] 0]
  if {[$bterm getBBox] eq "NULL" || [llength [$bterm getBPins]] == 0} {
    set found unplaced
  } else {
    lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
    set found ""
    if {$px0 - $die_x0 <= $edge_tolerance_um} { set found west }
    if {$die_x1 - $px1 <= $edge_tolerance_um} { set found east }
    if {$die_y1 - $py1 <= $edge_tolerance_um} { set found north }
    if {$py0 - $die_y0 <= $edge_tolerance_um} { set found south }
  }
  set key [expr {$wanted eq "" ? "no rule" : $wanted}]
  dict incr port_total $key
  if {$wanted eq "" || $found ne $wanted} {
    lappend port_misses "$name on $found, wanted $key"
  }
}
dict for {edge count} $port_total {
  detail "$count ports for the $edge edge"
}
if {[info exists port_misses]} {
  foreach miss [lrange $port_misses 0 9] {
    detail $miss
  }
  pass_or_fail 0 pin-sides "[llength $port_misses] ports off their edge"
} else {
  pass_or_fail 1 pin-sides "every port on its edge"
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[info exists root_of($key)]} {
    return $root_of($key)
  }
  set root none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq "none"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
          set next [$driver findITerm A]
        }
        if {$next ne "NULL"} {
          set root [clock_root [$next getNet]]
        }
        break
      }
    }
  }
  set root_of($key) $root
  return $root
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_latch {inst} {
  return [regexp {^(DLL|DHL)} [[$inst getMaster] getName]]
}

# Collect the registers by clock
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend spare_flops [$inst getName]
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend plain_by_clock $root [$inst getName]
  }
}
detail "[llength $scan_flops] scan flops, [llength $spare_flops] spare flops (outside the chains, not counted below)"
set unscanned {}
if {[info exists plain_by_clock]} {
  dict for {root names} $plain_by_clock {
    detail "[llength $names] plain flops on $root"
    if {$root in {clk axi_clk}} {
      foreach name $names {
        if {![string match -nocase *hold* $name]} {
          lappend unscanned $name
        }
      }
    }
  }
}
pass_or_fail [expr {[llength $unscanned] == 0}] scan-flops \
  "[llength $unscanned] clk or axi_clk flops left unscanned besides the reset hold flops[expr {[llength $unscanned] ? " (first [lindex $unscanned 0])" : ""}]"

# Driver of a net: an input port name or an output pin
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc center {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Whether the segment between two points passes through a rectangle
proc segment_crosses {p q box} {
  lassign $p px py
  lassign $q qx qy
  lassign $box x0 y0 x1 y1
  set t0 0.0
  set t1 1.0
  foreach {delta low high start} [list [expr {$qx - $px}] $x0 $x1 $px [expr {$qy - $py}] $y0 $y1 $py] {
    if {abs($delta) < 1e-9} {
      if {$start <= $low || $start >= $high} {
        return 0
      }
      continue
    }
    set ta [expr {($low - $start) / $delta}]
    set tb [expr {($high - $start) / $delta}]
    set t0 [expr {max($t0, min($ta, $tb))}]
    set t1 [expr {min($t1, max($ta, $tb))}]
  }
  return [expr {$t0 < $t1}]
}

# Trace each chain back from its scan output to its scan input
set lengths {}
set chained 0
set lockups 0
set chain_misses {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_name "scan_in\[$chain\]"
  if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL" || [$out_port getNet] eq "NULL"} {
    lappend chain_misses "chain $chain: scan ports missing or open"
    continue
  }
  set net [$out_port getNet]
  set elements {}
  set reached 0
  set broken ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [net_driver $net] kind source
    if {$kind eq "port"} {
      if {$source eq $in_name} {
        set reached 1
      } else {
        set broken "reaches port $source"
      }
      break
    }
    if {$kind eq "none"} {
      set broken "net [$net getName] has no driver"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      set elements [linsert $elements 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_latch $inst]} {
      set elements [linsert $elements 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      # Repair can put a buffer or a delay cell (HB) on a link for slew or hold
      set net [[$inst findITerm A] getNet]
    } else {
      set broken "passes $master [$inst getName]"
      break
    }
    if {$net eq "NULL"} {
      set broken "open input at [$inst getName]"
      break
    }
  }
  if {!$reached} {
    lappend chain_misses "chain $chain: $broken"
    continue
  }

  # Walk the chain in shift order
  set flops 0
  set last_flop ""
  set latch_since 0
  set previous ""
  set domain_changes 0
  foreach inst $elements {
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      foreach {label box} $obstacles {
        lassign $box left bottom right top
        set opposite [expr {min($x0, $x1) < $left && max($x0, $x1) > $right}]
        if {$opposite && [segment_crosses [list $x0 $y0] [list $x1 $y1] $box]} {
          lappend chain_misses [format "chain %d: %s (%.1f, %.1f) to %s (%.1f, %.1f) crosses %s" \
            $chain [$previous getName] $x0 $y0 [$inst getName] $x1 $y1 $label]
        }
      }
    }
    set previous $inst
    if {[is_latch $inst]} {
      incr lockups
      set latch_since 1
      if {$last_flop ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne [clock_root [[$last_flop findITerm CLK] getNet]]} {
        lappend chain_misses "chain $chain: lockup [$inst getName] is not on the clock of [$last_flop getName]"
      }
      continue
    }
    incr flops
    if {$last_flop ne ""} {
      set from [clock_root [[$last_flop findITerm CLK] getNet]]
      set to [clock_root [[$inst findITerm CLK] getNet]]
      if {$from ne $to} {
        incr domain_changes
        if {!$latch_since} {
          lappend chain_misses "chain $chain: $from to $to at [$inst getName] without a lockup latch"
        }
      }
    }
    set last_flop $inst
    set latch_since 0
  }
  detail "chain $chain: $flops flops, $domain_changes clock changes"
  lappend lengths $flops
  incr chained $flops
}
foreach miss [lrange $chain_misses 0 19] {
  detail $miss
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest 0
}
pass_or_fail [expr {[llength $lengths] == $chain_count && [llength $chain_misses] == 0}] scan-chains \
  "[llength $lengths] of $chain_count chains traced, $lockups lockup latches, [llength $chain_misses] faults"
pass_or_fail [expr {$chained == [llength $scan_flops]}] scan-coverage \
  "$chained of [llength $scan_flops] scan flops in the chains"
pass_or_fail [expr {$shortest > 0 && $longest <= (1.0 + $chain_spread) * $shortest}] scan-balance \
  [format "chains of %d to %d flops, limit %.0f%% of the shortest" $shortest $longest [expr {100 * $chain_spread}]]

# Check the routing layers that the flow's settings allow
set settings_tops {}
foreach file $settings_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*?-(?:signal|clock)\s+(M[0-9]+)-(M[0-9]+)} $text] {
    lappend settings_tops "$high ([file tail $file])"
    lappend settings_numbers [layer_number $high]
  }
  foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*[:?]?=\s*(M[0-9]+)} $text] {
    lappend settings_tops "$layer ([file tail $file])"
    lappend settings_numbers [layer_number $layer]
  }
}
foreach file $settings_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match value} [regexp -all -inline {CORE_UTILIZATION\s*[:?]?=\s*([0-9.]+)} $text] {
    pass_or_fail [expr {$value == $target_utilization}] utilization-set \
      "CORE_UTILIZATION $value in [file tail $file], target [format %.0f $target_utilization]"
  }
}
if {![info exists settings_numbers]} {
  pass_or_fail 0 routing-settings "no routing layer setting found in $settings_files"
} else {
  pass_or_fail [expr {[tcl::mathfunc::max {*}$settings_numbers] <= $top_signal_layer}] routing-settings \
    "top signal layers [join $settings_tops ", "], limit M$top_signal_layer"
}

# Check the layers of the signal wires, the supply wires and the ports in the layout
set handle [open $def_file]
set text [read $handle]
close $handle
set signal_high 0
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < $nets_start} {
  stop "no NETS section in $def_file"
}
foreach line [split [string range $text $nets_start $nets_end] "\n"] {
  foreach word {ROUTED NEW FIXED COVER} {
    if {[regexp "$word +M(\[0-9\]+)" $line -> number] && $number > $top_signal_layer} {
      incr signal_high
    }
  }
}
set supply_high 0
set other_high 0
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[layer_number [[$sbox getTechLayer] getName]] > $top_signal_layer} {
        if {$power} {
          incr supply_high
        } else {
          incr other_high
        }
      }
    }
  }
}
set port_high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [layer_number [[$box getTechLayer] getName]] > $top_signal_layer} {
        incr port_high
      }
    }
  }
}
pass_or_fail [expr {$signal_high == 0 && $other_high == 0 && $port_high == 0}] routing-layers \
  "above M$top_signal_layer: $signal_high signal wire segments, $other_high special signal shapes, $port_high signal pin shapes; $supply_high supply shapes"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
