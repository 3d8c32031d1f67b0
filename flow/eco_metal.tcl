# ATU metal-only ECO on spare cells

source $::env(FLOW_DIR)/setup.tcl

set base_dir $::env(ECO_BASE_DIR)
set plan_file $::env(ECO_PLAN)
set report_file $::env(ECO_REPORT)
load_stage $base_dir/6_final.odb $::env(FLOW_SDC)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set report [open $report_file w]
proc note {text} {
  puts "eco metal: $text"
  puts $::report $text
  flush $::report
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Instance or net of the layout by name
proc find_object {kind name} {
  set object [[ord::get_db_block] [dict get {instance findInst net findNet} $kind] $name]
  if {$object eq "NULL"} {
    error "eco metal: no $kind $name in the layout"
  }
  return $object
}

# Setup and hold slack at a pin, in ps
proc pin_slacks {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Keep the global routes of the nets that do not change
global_route -start_incremental

# Read the plan
set gates {}
set registers {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    gate {
      lappend gates [lrange $fields 1 end]
    }
    register {
      lappend registers [lrange $fields 1 end]
    }
    default {
      error "eco metal: unreadable plan line: $line"
    }
  }
}
close $plan
note "plan: [llength $registers] changed registers, [llength $gates] gates on spare cells"

# Measure the changed registers on the signed-off parasitics
read_spef $base_dir/6_final.spef
foreach register $registers {
  lassign $register name pin
  set before($name) [pin_slacks "$name/$pin"]
}

# Find the unused spares: every input still on its island's tie net
set free {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island kind]} {
    continue
  }
  if {$kind eq "tie"} {
    lappend tie_nets [list [centre $inst] [[$inst findITerm L] getNet]]
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
        set unused 0
      }
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  lappend free_counts "[llength $insts] $kind"
}
note "unused spares: [join $free_counts {, }]"

proc nearest_tie_net {point} {
  set best ""
  foreach tie $::tie_nets {
    lassign $tie place net
    set d [distance $point $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Take a net out of dont_touch while its pins change
proc with_net {net script} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $kept
}

proc move_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets $old
    with_net $old {
      $iterm disconnect
    }
  }
  if {$net ne "NULL"} {
    lappend ::changed_nets $net
    with_net $net {
      $iterm connect $net
    }
  }
}

# Net of a plan signal, for a pin at a point: a layout net (the candidate whose driver is
# nearest), a new net or the island's tie net
proc plan_net {signal point} {
  lassign [split $signal ":"] kind value
  switch $kind {
    net {
      set best ""
      foreach name [split $value "|"] {
        set net [find_object net $name]
        set source ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [centre [$iterm getInst]]
          }
        }
        if {$source eq ""} {
          continue
        }
        set d [distance $point $source]
        if {$best eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
      if {$best eq ""} {
        error "eco metal: no driven net among $value"
      }
      return $best
    }
    new {
      set net [[ord::get_db_block] findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $value]
      }
      return $net
    }
    const {
      if {$value ne "0"} {
        error "eco metal: a constant 1 needs a tie-high cell, which the islands lack"
      }
      return [nearest_tie_net $point]
    }
  }
  error "eco metal: unreadable plan signal $signal"
}

# Place each gate on the nearest unused spare of its type, measured from the register that it serves
set changed_nets {}
set register_of {}
foreach register $registers {
  lassign $register name pin signal
  dict set register_of [lindex [split $signal ":"] 1] $name
}
proc served_register {gate} {
  set output [lindex [split [lindex [split [lindex $gate 1] "="] 1] ":"] 1]
  set seen {}
  while {![dict exists $::register_of $output]} {
    set next ""
    foreach other $::gates {
      foreach connection [lrange $other 2 end] {
        if {[lindex [split $connection "="] 1] eq "new:$output"} {
          set next [lindex [split [lindex [split [lindex $other 1] "="] 1] ":"] 1]
        }
      }
    }
    if {$next eq "" || $next in $seen} {
      error "eco metal: gate driving $output serves no changed register"
    }
    lappend seen $next
    set output $next
  }
  return [dict get $::register_of $output]
}

foreach gate $gates {
  set kind [lindex $gate 0]
  set target [centre [find_object instance [served_register $gate]]]
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco metal: no unused spare $kind left"
  }
  set best ""
  foreach inst [dict get $free $kind] {
    set d [distance $target [centre $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  $best setDoNotTouch 0
  set place [centre $best]
  set inputs {}
  foreach connection [lrange $gate 2 end] {
    lassign [split $connection "="] pin signal
    set net [plan_net $signal $place]
    move_iterm [$best findITerm $pin] $net
    lappend inputs "$pin=[$net getName]"
  }
  lassign [split [lindex $gate 1] "="] pin signal
  set net [plan_net $signal $place]
  move_iterm [$best findITerm $pin] $net
  note [format "spare %s (%s) at (%.1f, %.1f) um, %.1f um from %s: %s -> %s" [$best getName] $kind \
    [um [lindex $place 0]] [um [lindex $place 1]] $best_distance [served_register $gate] [join $inputs " "] [$net getName]]
}

# Move each changed register onto its new logic
set dead_nets {}
foreach register $registers {
  lassign $register name pin signal
  set inst [find_object instance $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  move_iterm $iterm [plan_net $signal [centre $inst]]
  lappend dead_nets $old
  note "register $name/$pin: [$old getName] -> [[$iterm getNet] getName]"
}

# Disconnect the logic that the new logic replaces: every gate left driving nothing gets its
# inputs tied low at the nearest island, so that it loads no signal and floats no gate
set replaced {}
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set tie [nearest_tie_net [centre $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [$iterm getNet]
      move_iterm $iterm $tie
    }
  }
  move_iterm $driver NULL
  lappend replaced "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbNet_destroy $net
}
note "replaced logic, disconnected with its inputs tied low: [join $replaced {, }]"

# Route the changed nets again
set routed {}
foreach net [lsort -unique $changed_nets] {
  if {[catch {$net getName} name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
note "[llength $routed] nets to route again: [join $routed {, }]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1

# Measure the changed registers on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_metal.spef
read_spef $::env(RESULTS_DIR)/5_metal.spef
read_constraints_again
read_spef $::env(RESULTS_DIR)/5_metal.spef
foreach register $registers {
  lassign $register name pin
  lassign $before($name) setup_before hold_before
  lassign [pin_slacks "$name/$pin"] setup_after hold_after
  note [format "slack at %s/%s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $name $pin \
    $setup_before $setup_after $hold_before $hold_after]
}
note [format "whole layout: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report

write_db $::env(RESULTS_DIR)/5_metal.odb
write_def $::env(RESULTS_DIR)/5_metal.def
write_verilog $::env(RESULTS_DIR)/5_metal.v
