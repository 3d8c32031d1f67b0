# ATU power grid, bumps and grid-only IR estimate

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_timing_views
read_db $results/2_1_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]

# Give M8 and M9 the resistance of the extraction rules, which the technology LEF lacks
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M5 to M7 straps and the M8 and M9 mesh
# M6 straps keep the stock 5.4 um pitch, so that every 6 um tag macro has both nets above it;
# M8 and M9 carry no signals and take wide, dense straps for the bump current; straps
# of 1 um and wider need 1 um of space where they run side by side.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M4 supply pins to the M5 straps above them
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Give the queue and tag macros dense M5 to M7 straps of their own up to the M8 mesh
# Each draws 3.6 to 6.2 mW from a few hundred um2, and through the core grid alone its
# current met only two or three M6 straps and one M7 strap a net, which dropped 1.7% below
# the mesh. No signal crosses them, since they stand against the west edge with their pins
# facing east.
define_pdn_grid -name west -macro -cells {fakeram7_64x28 fakeregfile_32x46} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid west -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid west -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.2
add_pdn_stripe -grid west -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.2
add_pdn_connect -grid west -layers {M4 M5}
add_pdn_connect -grid west -layers {M5 M6}
add_pdn_connect -grid west -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid west -layers {M7 M8}

pdngen

# Place bumps at a 50 um pitch over the core, VDD and VSS in a checkerboard with VDD in the west middle
set bump_pitch 50.0
set pad_half 8.0
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set columns [expr {int(floor(($core_x1 - $core_x0 - 2 * $pad_half) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($core_y1 - $core_y0 - 2 * $pad_half) / $bump_pitch)) + 1}]

# Put the first column's pads flush with the west edge and the first row 28 um up
# The queue and tag macros in the west band draw a third of the power from a sixth of the
# core, so a column of bumps stands over them. The other offsets tried left one rail 0.2
# to 0.5 points worse in the estimate below.
# A core too short for that first row (the square derivative) has its rows centred instead.
set bump_x0 [expr {$core_x0 + $pad_half}]
set bump_y0 [expr {$core_y0 + 28.0}]
if {$bump_y0 + ($rows - 1) * $bump_pitch > $core_y1 - $pad_half} {
  set bump_y0 [expr {($core_y0 + $core_y1 - ($rows - 1) * $bump_pitch) / 2.0}]
  puts [format "pdn: bump rows centred, the first %.2f um up" [expr {$bump_y0 - $core_y0}]]
}
if {$bump_y0 - $pad_half < $core_y0 || $bump_y0 + ($rows - 1) * $bump_pitch > $core_y1 - $pad_half} {
  error "the bump rows do not fit the core"
}

# Collect each net's M9 straps
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
}

# Feed each bump where its net's M9 straps cross the 16 um square centred on it, every 4 um along them
set bump_file [open $results/2_bumps.tsv w]
puts $bump_file "net\tbump_x\tbump_y\tlayer\tx\ty"
foreach net_name {VDD VSS} {
  set sources($net_name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VSS" : "VDD"}]
    set bx [expr {$bump_x0 + $column * $bump_pitch}]
    set by [expr {$bump_y0 + $row * $bump_pitch}]
    foreach strap $straps($net_name) {
      lassign $strap x0 x1 y0 y1
      if {$x1 < $bx - $pad_half || $x0 > $bx + $pad_half} {
        continue
      }
      set x [expr {($x0 + $x1) / 2.0}]
      for {set step -2} {$step <= 2} {incr step} {
        set y [expr {$by + $step * $pad_half / 2.0}]
        if {$y < $y0 || $y > $y1} {
          continue
        }
        lappend sources($net_name) [list $x $y]
        puts $bump_file [format "%s\t%.3f\t%.3f\tM9\t%.3f\t%.3f" $net_name $bx $by $x $y]
      }
    }
  }
}
close $bump_file

# Write the feed points as sign-off power sources
set toml [open $results/2_bump_sources.toml w]
puts $toml "# Generated by flow/pdn.tcl (make floorplan): M9 feed points under each bump, VDD and VSS in a checkerboard at $bump_pitch um"
foreach net_name {VDD VSS} {
  set points {}
  foreach point $sources($net_name) {
    lappend points [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
}
close $toml
puts "pdn: $rows x $columns bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points"

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

# Estimate the static drop of the grid alone
# Every layer and cut takes the sheet and cut resistance of the kit's extraction rules, as at
# sign-off. Cells are not placed yet, so the logic's power is spread evenly over the well
# taps, which stand in every row at 25 um. The macros draw the workload's power, which is the
# specification's figure plus their Liberty power at the workload's activity.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set supply 0.7
set logic_mw 8.0
set macro_mw(fakeram_256x64) [expr {3.5 + 2.6}]
set macro_mw(fakeram7_64x28) [expr {1.0 + 2.6}]
set macro_mw(fakeregfile_32x46) [expr {1.2 + 5.0}]
set macro_total 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power $macro_mw([$master getName])
    set macro_total [expr {$macro_total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_mw * 1e-3 / [llength $taps]}]
}
puts [format "pdn: estimate with %.1f mW of macros and %.1f mW of logic over %d taps" $macro_total $logic_mw [llength $taps]]

foreach net_name {VDD VSS} {
  set vsrc [open $results/2_bumps_$net_name.vsrc w]
  foreach point $sources($net_name) {
    puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" {*}$point [expr {$net_name eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  analyze_power_grid -net $net_name -vsrc $results/2_bumps_$net_name.vsrc \
    -voltage_file $reports/ir_$net_name.csv
}
