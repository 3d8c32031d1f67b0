# Spare-cell islands for metal-only fixes

# Keep the gates, ties and tie nets out of repair with dont_touch; leave the flops free so
# that the clock tree builder takes them as sinks of clk.
set spare_pitch_x 20.0
set spare_pitch_y 20.0
# Bands along the core edges left to the port cells
set spare_edge_band 6.0
# Distance kept from every macro keep-out, beyond the 2 um by which the rows are cut
set spare_macro_clearance 1.0

# The cells of one island, in their order along the row
# ASAP7 has no 2-to-1 multiplexer; AO22 with one of the island's inverters on the select
# makes one.
set spare_masters {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  oai22_0 OAI22x1_ASAP7_75t_R
  xor2_0  XOR2x1_ASAP7_75t_R
  ao22_0  AO22x1_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  dff_0   DFFHQNx1_ASAP7_75t_R
  tie_0   TIELOx1_ASAP7_75t_R
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

# Find the clock net of the core clock port
proc spare_clock_net {block} {
  set bterm [$block findBTerm clk]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spare cells: no net on port clk"
  }
  return [$bterm getNet]
}

# Boxes in database units that an island may not overlap: the macros with their clearance
proc spare_keepouts {block} {
  set clearance [dbu [expr {2.0 + $::spare_macro_clearance}]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Fixed cells (taps and end caps) of each row, by the row's lower edge
proc spare_fixed_by_row {block} {
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $by_row
}

# Whether an island of the given width fits in the row at x, between the row's ends and its
# fixed cells
proc spare_fits_in_row {row x width fixed} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  foreach span $fixed {
    lassign $span fx0 fx1
    if {$x < $fx1 && $x + $width > $fx0} {
      return 0
    }
  }
  return 1
}

proc insert_spare_cells {} {
  global spare_masters spare_pitch_x spare_pitch_y spare_edge_band
  set block [ord::get_db_block]
  set clock_net [spare_clock_net $block]

  # Width of one island, in database units
  set width 0
  foreach {kind name} $spare_masters {
    incr width [[spare_master $name] getWidth]
  }

  set core [$block getCoreArea]
  set band [dbu $spare_edge_band]
  set x_low [expr {[$core xMin] + $band}]
  set x_high [expr {[$core xMax] - $band - $width}]
  set y_low [expr {[$core yMin] + $band}]
  set y_high [expr {[$core yMax] - $band}]
  set keepouts [spare_keepouts $block]
  set fixed [spare_fixed_by_row $block]
  set rows [$block getRows]

  # Lines of islands at no more than the pitch, spread evenly between the edge bands; along
  # each line, the stretches free of macros each take islands at about the pitch, spread
  # evenly, so that every lane strip and band between the macro columns has its own
  set pitch_x [dbu $spare_pitch_x]
  set lines [expr {int(ceil(double($y_high - $y_low) / [dbu $spare_pitch_y]))}]
  set pitch_y [expr {($y_high - $y_low) / $lines}]
  set offset_y [expr {$y_low + $pitch_y / 2}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    set gy [expr {$offset_y + $line * $pitch_y}]
    set free [list [list [$core xMin] [$core xMax]]]
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$gy < $by0 || $gy > $by1} {
        continue
      }
      set rest {}
      foreach span $free {
        lassign $span fx0 fx1
        if {$bx1 <= $fx0 || $bx0 >= $fx1} {
          lappend rest $span
          continue
        }
        if {$bx0 > $fx0} {
          lappend rest [list $fx0 $bx0]
        }
        if {$bx1 < $fx1} {
          lappend rest [list $bx1 $fx1]
        }
      }
      set free $rest
    }
    foreach span [lsort -integer -index 0 $free] {
      lassign $span fx0 fx1
      set fx0 [expr {max($fx0, $x_low)}]
      set fx1 [expr {min($fx1, $x_high + $width)}]
      set length [expr {$fx1 - $fx0}]
      if {$length < $width} {
        continue
      }
      set count [expr {max(1, int(double($length) / $pitch_x + 0.5))}]
      for {set k 0} {$k < $count} {incr k} {
        set centre [expr {$fx0 + ($k + 0.5) * $length / $count}]
        lappend points [list [expr {round($centre - $width / 2.0)}] $gy $fx0 $fx1]
      }
    }
  }

  set island 0
  set skipped 0
  set taken [dict create]
  foreach point $points {
    lassign $point gx gy span_x0 span_x1
    # Rows by distance from the line, within half a pitch
    set candidates {}
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs([$box yMin] - $gy)}]
      if {$distance <= $pitch_y / 2 && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        lappend candidates [list $distance $row]
      }
    }
    set place ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      set row [lindex $candidate 1]
      set box [$row getBBox]
      set row_fixed {}
      foreach spans [list $fixed $taken] {
        if {[dict exists $spans [$box yMin]]} {
          set row_fixed [concat $row_fixed [dict get $spans [$box yMin]]]
        }
      }
      # Sites by distance from the grid point, up to half a pitch either way
      set site_width [[$row getSite] getWidth]
      set steps [expr {int($pitch_x / 2 / $site_width)}]
      for {set step 0} {$step <= $steps && $place eq ""} {incr step} {
        foreach sign {1 -1} {
          set x [expr {[$box xMin] + $site_width * round(double($gx - [$box xMin]) / $site_width) + $sign * $step * $site_width}]
          if {$x < $span_x0 || $x + $width > $span_x1} {
            continue
          }
          if {![spare_fits_in_row $row $x $width $row_fixed]} {
            continue
          }
          if {[spare_overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax] $keepouts]} {
            continue
          }
          set place [list $row $x]
          break
        }
      }
      if {$place ne ""} {
        break
      }
    }
    if {$place eq ""} {
      incr skipped
      continue
    }
    lassign $place row x
    set y [[$row getBBox] yMin]
    set orient [$row getOrient]
    set prefix [format "spare_%02d" $island]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    foreach {kind name} $spare_masters {
      set master [spare_master $name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$kind eq "tie_0"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      if {$kind ne "dff_0"} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    dict lappend taken $y [list [expr {$x - $width}] $x]
    incr island
  }
  set count [expr {$island * [llength $spare_masters] / 2}]
  puts [format "spare cells: islands %.2f um wide" [um $width]]
  puts [format "spare cells: %d islands of %d cells, %d lines %.1f um apart and islands about %.0f um apart along them, %d places without room, %d cells" \
    $island [expr {[llength $spare_masters] / 2}] $lines [um $pitch_y] $spare_pitch_x $skipped $count]
}

insert_spare_cells
