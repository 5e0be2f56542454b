# Every net gets the value it takes on 1,856 random patterns of the registers, ports and SRAM outputs, so that nets of
# the base database and of the patched netlist can be matched by function. Sources are keyed by name and a register
# by its RTL name, without the suffix that synthesis appends, so that both designs give a source the same patterns.
set signature_bits 1856
set signature_mask [expr {(1 << $signature_bits) - 1}]

# Patterns come in words of 64, with each source at one with the word's probability. The strongly biased words let
# wide conditions such as a CU of all background blocks occur, which even patterns never show, so that a change of
# function behind such a condition is seen. A change that shows on about one pattern in fifty, such as the last
# visit of a walk that the T_ECO row splits, needs the 24 even words to be seen for certain.
set word_bias [concat [lrepeat 24 0] {-4 -8 -16 4 8}]

# The even words alone judge whether a net is rare: a net that takes one of its values on fewer than 16 of them is
# copied, never matched, since rare functions look alike on so few patterns.
set even_mask 0
set even_bits 0
foreach bias $word_bias {
  set even_mask [expr {($even_mask << 64) | ($bias == 0 ? 0xFFFFFFFFFFFFFFFF : 0)}]
  incr even_bits [expr {$bias == 0 ? 64 : 0}]
}

proc is_rare {signature} {
  set ones [regexp -all 1 [format %llb [expr {$signature & $::even_mask}]]]
  expr {$ones < 16 || $ones > $::even_bits - 16}
}

proc random_word {state_name} {
  upvar $state_name state
  set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
  expr {($state ^ ($state >> 29)) & 0xFFFFFFFFFFFFFFFF}
}

proc source_signature {key} {
  set state [expr {([zlib crc32 $key] << 32) | [zlib crc32 [string reverse $key]]}]
  set value 0
  foreach bias $::word_bias {
    set word [random_word state]
    for {set draw 1} {$draw < abs($bias)} {incr draw} {
      set word [expr {$bias < 0 ? $word & [random_word state] : $word | [random_word state]}]
    }
    set value [expr {($value << 64) | $word}]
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
