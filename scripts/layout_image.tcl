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
# For an ECO picture, only the macros and the cells of the change list stay, with the wires that reach those cells.
if {[info exists ::env(IMAGE_CHANGES)]} {
  set keep {}
  set changes [open $::env(IMAGE_CHANGES)]
  gets $changes
  while {[gets $changes line] >= 0} {
    dict set keep [lindex [split $line \t] 1] 1
  }
  close $changes
  if {[dict size $keep] == 0} {
    error "$::env(IMAGE_CHANGES) lists no cell"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set cells [lmap iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm }]
    if {[llength $cells] == 0} {
      odb::dbWire_destroy $wire
    }
  }
}
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_PNG)
