# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Route globally for a congestion map, when one is asked for
set options {}
if {[info exists ::env(IMAGE_CONGESTION)]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  lappend options -display_option [list "Heat Maps/Routing Congestion" true]
}

# Draw cells and the chosen layers, without the dense lower wiring
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(IMAGE_LAYERS)}]]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
