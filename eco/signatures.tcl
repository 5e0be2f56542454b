# Every net gets the value it takes on 512 random patterns of the registers, ports and SRAM outputs, so that nets of
# the base database and of the patched netlist can be matched by function. Sources are keyed by name and a register
# by its RTL name, without the suffix that synthesis appends, so that both designs give a source the same patterns.
set signature_bits 512
set signature_mask [expr {(1 << $signature_bits) - 1}]

proc source_signature {key} {
  set state [expr {([zlib crc32 $key] << 32) | [zlib crc32 [string reverse $key]]}]
  set value 0
  for {set word 0} {$word < $::signature_bits / 64} {incr word} {
    set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
    set value [expr {($value << 64) | ($state ^ ($state >> 29))}]
  }
  return $value
}

proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc is_source {master} {
  expr {[$master isBlock] || [$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]}
}

proc is_tie {master} {
  string match sg13g2_tie* [$master getName]
}

# Liberty's function of an output pin, compiled once a cell into a procedure over its input pins.
proc cell_function {master pin} {
  set name function_[$master getName]_$pin
  if {[info exists ::cell_inputs($name)]} {
    return $name
  }
  set function [get_property [lindex [get_lib_pins [$master getName]/$pin] 0] function]
  if {$function eq ""} {
    error "[$master getName]/$pin has no function in the library"
  }
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set body [string map {! ~ * & + |} $function]
  foreach input $inputs {
    regsub -all "\\m$input\\M" $body "\$$input" body
  }
  proc ::$name $inputs "expr {($body) & \$::signature_mask}"
  set ::cell_inputs($name) $inputs
  return $name
}

proc source_key {inst pin} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return $name/$pin
  }
  return [register_name $name]
}

proc net_signature {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists ::signature($net)]} {
    return $::signature($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set value 0
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set value [source_signature port:[$port getName]]
      }
    }
    return [set ::signature($net) $value]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[is_source $master]} {
    set value [source_signature [source_key $inst $pin]]
    if {$pin eq "Q_N"} {
      set value [expr {~$value & $::signature_mask}]
    }
    return [set ::signature($net) $value]
  }
  if {[is_tie $master]} {
    return [set ::signature($net) [expr {$pin eq "L_HI" ? $::signature_mask : 0}]]
  }

  # A combinational loop reads zero where it is cut.
  set ::signature($net) 0
  set function [cell_function $master $pin]
  set values {}
  foreach input $::cell_inputs($function) {
    lappend values [net_signature [[$inst findITerm $input] getNet]]
  }
  return [set ::signature($net) [$function {*}$values]]
}
