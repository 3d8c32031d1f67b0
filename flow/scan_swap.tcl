# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_timing_views
read_db $results/2_floorplan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# The TAP's registers and the reset hold flops stay plain flops
set unscanned_patterns {u_tap.* u_reset_ctrl.*_hold$*}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Swap each core and AXI flop for the scan flop of the same size and threshold
set swapped 0
set kept 0
array set by_clock {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set excluded [expr {$root ni {clk axi_clk}}]
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }

  # Replace the instance under the same name, since the scan flop has more pins
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
  incr by_clock($root)
}

puts "scan swap: $swapped flops swapped, $kept left plain"
foreach root [lsort [array names by_clock]] {
  puts "scan swap: $by_clock($root) scan flops on $root"
}

write_db $results/3_scan.odb
