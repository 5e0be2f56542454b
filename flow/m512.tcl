# SETTINGS OF THE MEMORY DERIVATIVE
# Laid over the base's settings and procedures by flow/m512_stage.tcl.

# MACROS
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_name_pattern {u_(cur|prv|bgi)_buffer\.g_half\\?\[(\d)\\?\]\.u_bank\.u_macro$}
set bank_count 6

# FLOORPLAN
# One routing channel a picture, north to south in each field, with the picture's pixel half 0 above it in R0 and
# half 1 below it in MX. The channels open toward the centre column.
set west_channels {cur prv}
set east_channels {bgi}

# PINS
set north_pin_pitch 1.44                      ;# three Metal4 tracks; 520 pins span 747 um over the centre column

# Each picture's two macros, by the keys that the base's stage scripts read (picture, pixel half, pair). A picture
# has one channel, filed under pixel half 0, and the macro's own half stands in the pair's place, so that half 0 is
# the upper macro of the channel and half 1 the lower.
proc find_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    if {![regexp $::bank_name_pattern [$inst getName] -> picture half]} {
      error "bank [$inst getName] does not match the bank name pattern"
    }
    dict set banks $picture,0,$half $inst
  }
  if {[dict size $banks] != $::bank_count} {
    error "expected $::bank_count banks, found [dict size $banks]"
  }
  return $banks
}

# A picture's channel holds the read registers of both pixel halves, the select register and the read flag.
proc channel_registers {bank half} {
  regexp {^(.*)\.g_half} [$bank getName] -> prefix
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $prefix. $name] != 0 || ![[$inst getMaster] isSequential]} continue
    set local [string range $name [string length $prefix.] end]
    if {[regexp {^g_half\\?\[[01]\\?\]\.data_q\\?\[\d+\\?\]} $local] || [regexp {^(first_half_q|read_issued_q)\M} $local]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 130} {
    error "channel of [$bank getName]: found [llength $registers] select and read registers, not 130"
  }
  return $registers
}
