foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

# Cells and macros only: the supply grid would cover them, and this session writes nothing back.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_PNG)
