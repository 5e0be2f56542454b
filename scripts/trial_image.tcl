foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

# Cells, macros and signal wires only: the supply straps and their pins would cover the strips. This session
# writes nothing back.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
# A picture 1,000 pixels wide, or IMAGE_PIXELS.
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1000}]
set resolution [expr {$width / double($pixels)}]
save_image -resolution $resolution $::env(IMAGE_PNG)

# CONGESTION
# The router's congestion over the same picture, from a global route of this session with the flow's layers and
# adjustments.
if {[info exists ::env(IMAGE_CONGESTION_PNG)]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  save_image -resolution $resolution -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE_CONGESTION_PNG)
}
