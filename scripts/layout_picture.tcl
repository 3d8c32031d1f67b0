# Layout picture by unit

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set def_file [setting PICTURE_DEF $root/build/atu/6_final.def]
set png_file [setting PICTURE_PNG $root/build/checks/atu_layout_large.png]
set width [setting PICTURE_WIDTH 1800]

# Draw the picture, stopping on any error, since a session with a window waits for input after one
proc draw {} {
  global platform def_file png_file width
  # Stop on a missing layout
  if {![file readable $def_file]} {
    puts "layout picture: FAIL: $def_file is missing"
    exit 1
  }
  if {![gui::enabled]} {
    puts "layout picture: FAIL: the highlights need a session started with -gui"
    exit 1
  }

  # Read the layout
  puts "layout picture: reading $def_file"
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
    read_lef $platform/lef/$master.lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Units by colour group and label
  # The highlight groups draw in green, yellow, cyan, magenta, red, dark green, dark magenta
  # and blue, in that order.
  set units {
    0 {^(u_(request_stage|overlap|slot_ctrl|tag_ctrl|queue)\.|g_(tag|queue)\[)} "request, tag and queue"
    1 {^g_lane\[0\]}                                  "lane 0"
    2 {^g_lane\[1\]}                                  "lane 1"
    3 {^g_lane\[2\]}                                  "lane 2"
    4 {^g_lane\[3\]}                                  "lane 3"
    5 {^u_response\.}                                  "response"
    6 {^u_(writeback|fill|line_engine)\.}              "L2 fill and write-back"
    7 {^(u_(axi_slave|counters|tap|mbist_ctrl|mode_ctrl|reset_ctrl)\.|g_bank\[)} "AXI, TAP, MBIST and bank wrappers"
  }

  # Only the memory wrappers, with the observe registers of the test points apart, if asked
  if {[setting PICTURE_TEST_POINTS 0] != 0} {
    set units {
      4 {^g_(bank|tag|queue)\[[0-9]+\]\.[^.]*\.(observe|u_observe_gate)} "observe registers"
      0 {^g_(bank|tag|queue)\[}                                      "bypass, MBIST multiplexers and comparison"
    }
  }

  # Colour the cells of each unit and count them on a grid of 10 um squares
  set bin [expr {10 * $micron}]
  array set density {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {group pattern label} $units {
      if {[regexp $pattern $name]} {
        gui::highlight_inst [$inst getName] $group
        set box [$inst getBBox]
        set key [list $label [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
        if {[info exists density($key)]} {
          incr density($key)
        } else {
          set density($key) 1
        }
        break
      }
    }
  }

  # Label each unit in the square that holds most of its cells
  foreach {group pattern label} $units {
    set best 0
    foreach key [array names density [list $label *]] {
      if {$density($key) > $best} {
        set best $density($key)
        lassign $key - column row
      }
    }
    if {$best == 0} {
      puts "layout picture: FAIL: no cells of $label"
      exit 1
    }
    set x [expr {($column + 0.5) * 10.0}]
    set y [expr {($row + 0.5) * 10.0}]
    gui::add_label $x $y $label
    puts [format "layout picture: %-34s labelled at (%.0f, %.0f) um" $label $x $y]
  }

  # Name the macros briefly in place of their instance names, if asked
  set short_names [expr {[setting PICTURE_SHORT_NAMES 0] != 0}]
  if {$short_names} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      if {![regexp {g_(bank|tag|queue)\[([0-9]+)\]} $name -> kind number]} {
        set kind macro
        set number ""
      }
      # Put the label of a narrow macro beside it, where it is not cut by the die edge
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      if {[$box getDX] < 10 * $micron} {
        set x [expr {[$box xMax] / double($micron) + 7.0}]
      }
      gui::add_label $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] "$kind $number"
    }
  }

  # Draw cells, macros and pins, without wires, fill and taps
  # Pin shapes and obstructions inside the cells are left out too, since their fine texture
  # triples the size of the file.
  set options {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  foreach control {{Instances/Physical/Fill cell} Instances/Physical/Welltap Nets/Power Nets/Ground
    Misc/Instances/Pins Misc/Instances/Blockages} {
    lappend options -display_option [list $control false]
  }
  if {$short_names} {
    lappend options -display_option [list Misc/Instances/Names false]
  }
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
    [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
  gui::fit
  file mkdir [file dirname $png_file]
  save_image -area $area -width $width {*}$options $png_file
  puts "layout picture: wrote $png_file, [file size $png_file] bytes"
}

if {[catch draw message]} {
  puts "layout picture: FAIL: $message"
  exit 1
}
exit 0
