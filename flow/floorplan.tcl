# ATU floorplan

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_timing_views
read_verilog $results/1_synth.v
link_design atu
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
report_cells_by_unit $reports/synth_cells_by_unit.txt

set row_height 0.27
set site_width 0.054

# Sum the cell area as it will stand after the scan swap
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Take the frozen core outline, snapped to the site and to row pairs
set width [expr {$site_width * round($::env(CORE_WIDTH) / $site_width)}]
set height [expr {2 * $row_height * round($::env(CORE_HEIGHT) / (2 * $row_height))}]
puts [format "floorplan: %d flops, cells %.0f um2 after scan, macros %.0f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% utilization before taps" $width $height \
  [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Leave a margin between core and die for the pins
set margin 1.08
initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Find the macros by master and number them by instance name
set banks [find_macro_insts fakeram_256x64]
set tags [find_macro_insts fakeram7_64x28]
set queues [find_macro_insts fakeregfile_32x46]
if {[llength $banks] != 8 || [llength $tags] != 2 || [llength $queues] != 3} {
  error "expected 8 banks, 2 tag macros and 3 queue macros"
}
foreach inst $banks {
  set bank_of([macro_index $inst bank]) $inst
}
foreach inst $tags {
  set tag_of([macro_index $inst tag]) $inst
}
foreach inst $queues {
  set queue_of([macro_index $inst queue]) $inst
}
if {[lsort -integer [array names bank_of]] ne {0 1 2 3 4 5 6 7}} {
  error "bank numbers are not 0 to 7"
}

set bank_master [$bank_of(0) getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Height of the queue and tag stack against the west edge, tags in the middle
set west_order [list $queue_of(0) $queue_of(1) $tag_of(0) $tag_of(1) $queue_of(2)]
set west_gap 2.16
set west_height [expr {-$west_gap}]
foreach inst $west_order {
  set west_height [expr {$west_height + [um [[$inst getMaster] getHeight]] + $west_gap}]
}

# Choose the bank arrangement from the outline
# A wide core (the 900 MHz block, 1.5:1) takes four columns of two banks in one row. A square
# core is too narrow for four lane strips beside four columns, so it takes two tiers: lanes 0
# and 1 in the north tier, lanes 2 and 3 in the south one, each lane's strip between its two
# banks, whose pins face it.
set west_band 35.0
set east_band 10.0
set lane_floor 16.0
if {$width / $height >= 1.2} {
  set arrangement columns
} else {
  set arrangement tiers
}

if {$arrangement eq "columns"} {
  # Divide the width into the west band, four columns with their lane strips and the east band
  set lane_strip [expr {($width - $west_band - $east_band - 4 * $bank_width) / 4.0}]
  if {$lane_strip < $lane_floor} {
    error [format "lane strips of %.1f um are too narrow" $lane_strip]
  }
  puts [format "floorplan: columns; west band %.1f, columns %.2f, lane strips %.2f, east band %.1f um" \
    $west_band $bank_width $lane_strip $east_band]

  # Stack each column's banks between a south strip and a deeper north strip for the L2 side
  set bank_gap 2.16
  set stack [expr {2 * $bank_height + $bank_gap}]
  set south_strip [expr {0.4 * ($height - $stack)}]
  set stack_y0 [expr {$core_y0 + $south_strip}]

  # Place column j with bank 4+j below bank j, mirrored so that the pins face lane strip j
  for {set j 0} {$j < 4} {incr j} {
    set x [expr {$core_x0 + $west_band + $j * ($bank_width + $lane_strip)}]
    place_macro -macro_name [$bank_of([expr {4 + $j}]) getName] \
      -location [list $x $stack_y0] -orientation MY
    place_macro -macro_name [$bank_of($j) getName] \
      -location [list $x [expr {$stack_y0 + $bank_height + $bank_gap}]] -orientation MY
  }

  # Centre the west stack on the banks
  set west_y0 [expr {$stack_y0 + ($stack - $west_height) / 2.0}]
} else {
  # Each tier, from west to east: bank j with its pins east, lane strip j, bank 4+j with its
  # pins west; then, back to back with it across a gap, the same for lane j+1. Both tiers
  # stand at the same x, so the core holds four columns of two banks.
  set back_gap 2.16
  set lane_strip [expr {($width - $west_band - $east_band - 4 * $bank_width - $back_gap) / 2.0}]
  set lane_strip [expr {$site_width * floor($lane_strip / $site_width)}]
  if {$lane_strip < $lane_floor} {
    error [format "lane strips of %.1f um are too narrow" $lane_strip]
  }

  # Stack the tiers between the south strip of the base, a middle channel and the base's
  # north strip for the L2 side, each tier starting on a row pair
  set south_strip 20.52
  set north_y [expr {$height - 31.32 - $bank_height}]
  set north_y [expr {2 * $row_height * floor($north_y / (2 * $row_height))}]
  set middle [expr {$north_y - $south_strip - $bank_height}]
  set north_strip [expr {$height - $north_y - $bank_height}]
  puts [format "floorplan: tiers; west band %.1f, columns %.2f, lane strips %.2f, back gap %.2f, east band %.2f um" \
    $west_band $bank_width $lane_strip $back_gap \
    [expr {$width - $west_band - 4 * $bank_width - 2 * $lane_strip - $back_gap}]]
  puts [format "floorplan: tiers; south strip %.2f, tier %.2f, middle channel %.2f, tier %.2f, north strip %.2f um" \
    $south_strip $bank_height $middle $bank_height $north_strip]

  # Flip the north tier upside down, so that both tiers turn their address, enable and clock
  # pins (the top 4 um of an unflipped bank) to the channel and the tag macros, and their read
  # data to the outer strips
  set tier_y(north) [expr {$core_y0 + $north_y}]
  set tier_y(south) [expr {$core_y0 + $south_strip}]
  set tier_lanes(north) {0 1}
  set tier_lanes(south) {2 3}
  set tier_orient(north) {R180 MX}
  set tier_orient(south) {MY R0}
  foreach tier {north south} {
    lassign $tier_orient($tier) west_orient east_orient
    set x [expr {$core_x0 + $west_band}]
    foreach j $tier_lanes($tier) {
      place_macro -macro_name [$bank_of($j) getName] -location [list $x $tier_y($tier)] -orientation $west_orient
      set x [expr {$x + $bank_width + $lane_strip}]
      place_macro -macro_name [$bank_of([expr {4 + $j}]) getName] -location [list $x $tier_y($tier)] -orientation $east_orient
      set x [expr {$x + $bank_width + $back_gap}]
    }
  }

  # Centre the west stack on the middle channel
  set west_y0 [expr {$tier_y(south) + $bank_height + ($middle - $west_height) / 2.0}]
}

# Stack the queue and tag macros against the west edge, pins facing east
set y $west_y0
foreach inst $west_order {
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  set y [expr {$y + [um [[$inst getMaster] getHeight]] + $west_gap}]
}

# Keep cells 1 um off every macro, cut the rows 2 um around them and drop pieces too short for a tap
set halo 2.0
foreach inst [concat $banks $tags $queues] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu 1.0]}] [expr {[$box yMin] - [dbu 1.0]}] \
    [expr {[$box xMax] + [dbu 1.0]}] [expr {[$box yMax] + [dbu 1.0]}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Insert well taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Route signals on M2 to M7, leaving M8 and M9 to the power mesh
set_routing_layers -signal M2-M7 -clock M2-M7

# Keep pins off the west edge where the macros stand flush with it
set blocked {}
foreach inst [concat $tags $queues] {
  set box [$inst getBBox]
  lappend blocked -exclude [format "left:%.3f-%.3f" [expr {[um [$box yMin]] - 1.0}] [expr {[um [$box yMax]] + 1.0}]]
}

# Put each interface on its edge
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_name $port]
    }
  }
  return $found
}

# Copy every pin of another floorplan's DEF, shape for shape
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "floorplan: no PINS section in $def_file"
  }
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set copied 0
  foreach {all name layer_name x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $section] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: pin $name of $def_file is not a port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "floorplan: $copied pins copied from $def_file, the design has [llength [$block getBTerms]]"
  }
  puts "floorplan: $copied pins copied from $def_file"
}

# Place the pins, or take those of the 900 MHz floorplan
# A speed grade must drop into the partition floorplan of the 900 MHz layout, and the pin
# placer's result follows the netlist, so another grade copies that floorplan's pins.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
  copy_pins $::env(PIN_SOURCE_DEF)
} else {
  set_io_pin_constraint -region left:* -pin_names [ports_matching {req_*}]
  set_io_pin_constraint -region right:* -pin_names [ports_matching {rsp_*}]
  set_io_pin_constraint -region top:* -pin_names [ports_matching {l2_*}]
  set_io_pin_constraint -region bottom:* -pin_names [ports_matching {s_axi_* tck trst_n tms tdi tdo scan_* clk axi_clk rst_n axi_rst_n}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$blocked
}

write_db $results/2_1_floorplan.odb
