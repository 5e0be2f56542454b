set grid_layer Metal5
set supply_nets {VDD VSS}
set listed 20                                 ;# differences printed per kind
set orients {N S E W FN FS FE FW}

proc give_up {text} {
  puts "FAIL $text"
  puts "GRID CHECK FAIL"
  exit 1
}

if {$argc != 2} {
  give_up "usage: tclsh scripts/check_grid.tcl BASE_DEF ECO_DEF"
}

# VIA DEFINITIONS
# A via is compared by its definition, so that a renamed copy of the same via is no change.
proc read_via {words} {
  set name [lindex $words 1]
  set definition [lrange $words 2 end]
  set layers {}
  set index [lsearch -exact $words LAYERS]
  if {$index >= 0} {
    set layers [list [lindex $words [expr {$index + 1}]] [lindex $words [expr {$index + 3}]]]
    set routing 1
  } else {
    foreach keyword {RECT POLYGON} {
      foreach index [lsearch -all -exact $words $keyword] {
        lappend layers [lindex $words [expr {$index + 1}]]
      }
    }
    set layers [lsort -unique $layers]
    set routing 0
  }
  if {![llength $layers]} {
    error "via $name has no layers"
  }
  list $name [dict create definition $definition layers $layers routing $routing]
}

# SUPPLY WIRING
# Every wire segment, rectangle, polygon and via of a supply net that lies on the grid layer or has a cut to it, as
# a key with the item's net, layer or via definition, width, shape and coordinates.
proc point {words index previous} {
  if {[lindex $words $index] ne "("} {
    error "expected a point at word $index, found [lindex $words $index]"
  }
  set end [lsearch -exact -start $index $words ")"]
  set values [lrange $words [expr {$index + 1}] [expr {$end - 1}]]
  if {[llength $values] < 2 || [llength $values] > 3} {
    error "point ( $values ) at word $index"
  }
  foreach position {0 1} {
    if {[lindex $values $position] eq "*"} {
      if {![llength $previous]} {
        error "point ( $values ) repeats no earlier point"
      }
      lset values $position [lindex $previous $position]
    }
  }
  foreach value $values {
    if {![string is integer -strict $value]} {
      error "point ( $values ) at word $index"
    }
  }
  list $values [expr {$end + 1}]
}

# Ends of a segment in the order west to east, then south to north.
proc ends {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  if {$x0 < $x1 || ($x0 == $x1 && $y0 <= $y1)} {
    return [list $first $second]
  }
  list $second $first
}

proc add_item {key} {
  dict incr ::items $key
}

proc add_via {net via_name shape at orient vias} {
  if {![dict exists $vias $via_name]} {
    error "via $via_name of $net is not defined in the VIAS section"
  }
  set via [dict get $vias $via_name]
  if {$::grid_layer in [dict get $via layers]} {
    add_item [list via $net [dict get $via definition] $shape [lrange $at 0 1] $orient]
    dict set ::via_names [dict get $via definition] $via_name
    dict set ::via_layers [dict get $via definition] [dict get $via layers]
  }
}

proc read_wiring {net words index vias} {
  set count [llength $words]
  while 1 {
    set layer [lindex $words $index]
    set width [lindex $words [expr {$index + 1}]]
    if {![string is integer -strict $width]} {
      error "width $width of $net on $layer"
    }
    incr index 2
    set shape ""
    while {[lindex $words $index] eq "+" && [lindex $words [expr {$index + 1}]] in {SHAPE STYLE MASK}} {
      if {[lindex $words [expr {$index + 1}]] eq "SHAPE"} {
        set shape [lindex $words [expr {$index + 2}]]
      }
      incr index 3
    }
    set previous {}
    while {$index < $count} {
      set word [lindex $words $index]
      if {$word eq "("} {
        lassign [point $words $index $previous] at index
        if {[llength $previous] && $layer eq $::grid_layer} {
          add_item [list wire $net $layer $width $shape {*}[ends $previous $at]]
        }
        set previous $at
      } elseif {$word eq "MASK"} {
        incr index 2
      } elseif {$word in {NEW +}} {
        break
      } else {
        if {![llength $previous]} {
          error "via $word of $net has no point"
        }
        incr index
        set orient N
        if {[lindex $words $index] in $::orients} {
          set orient [lindex $words $index]
          incr index
        }
        if {[lindex $words $index] eq "DO"} {
          lassign [lmap offset {1 3 5 6} { lindex $words [expr {$index + $offset}] }] columns rows step_x step_y
          incr index 7
          for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
              set x [expr {[lindex $previous 0] + $column * $step_x}]
              set y [expr {[lindex $previous 1] + $row * $step_y}]
              add_via $net $word $shape [list $x $y] $orient $vias
            }
          }
        } else {
          add_via $net $word $shape $previous $orient $vias
        }

        # A path that goes on past a via continues on the via's other layer.
        if {[lindex $words $index] eq "("} {
          set via [dict get $vias $word]
          if {![dict get $via routing] || $layer ni [dict get $via layers]} {
            error "$net continues past via $word from $layer"
          }
          set layer [lindex [lsearch -inline -all -not -exact [dict get $via layers] $layer] 0]
        }
      }
    }
    if {[lindex $words $index] ne "NEW"} {
      return $index
    }
    incr index
  }
}

proc read_net {words vias} {
  set net [lindex $words 1]
  set count [llength $words]
  set index 2
  while {$index < $count} {
    set word [lindex $words $index]
    if {$word eq "("} {
      set index [expr {[lsearch -exact -start $index $words ")"] + 1}]
      continue
    }
    if {$word ne "+"} {
      error "unexpected word $word in $net"
    }
    set keyword [lindex $words [expr {$index + 1}]]
    incr index 2
    switch -- $keyword {
      ROUTED - FIXED - COVER {
        set index [read_wiring $net $words $index $vias]
      }
      SHIELD {
        set index [read_wiring $net $words [expr {$index + 1}] $vias]
      }
      RECT - POLYGON {
        set layer [lindex $words $index]
        incr index
        if {[lindex $words $index] eq "+" && [lindex $words [expr {$index + 1}]] eq "MASK"} {
          incr index 3
        }
        set points {}
        while {[lindex $words $index] eq "("} {
          lassign [point $words $index [lindex $points end]] at index
          lappend points $at
        }
        if {$layer eq $::grid_layer} {
          add_item [list [string tolower $keyword] $net $layer 0 "" {*}$points]
        }
      }
      VIA {
        set via_name [lindex $words $index]
        incr index
        if {[lindex $words $index] eq "+" && [lindex $words [expr {$index + 1}]] eq "MASK"} {
          incr index 3
        }
        set orient N
        if {[lindex $words $index] in $::orients} {
          set orient [lindex $words $index]
          incr index
        }
        while {[lindex $words $index] eq "("} {
          lassign [point $words $index {}] at index
          add_via $net $via_name "" $at $orient $vias
        }
      }
      USE - SOURCE - WEIGHT - ORIGINAL - PATTERN - ESTCAP - VOLTAGE - FIXEDBUMP - PROPERTY {
        while {$index < $count && [lindex $words $index] ne "+"} {
          incr index
        }
      }
      default {
        error "unknown keyword + $keyword in $net"
      }
    }
  }
}

# DEF FILE
# Reads the units, the VIAS section and the supply nets of SPECIALNETS, and stops there.
proc read_def {path} {
  set ::items {}
  set channel [open $path]
  set units ""
  set vias {}
  set section ""
  set statement {}
  set special 0
  set nets {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {$section eq ""} {
      switch -- [lindex $words 0] {
        UNITS { set units [lindex $words 3] }
        VIAS { set section VIAS }
        SPECIALNETS {
          set section SPECIALNETS
          set special 1
        }
      }
      continue
    }
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq $section} {
      if {[llength $statement]} {
        error "$section ends inside a statement"
      }
      if {$section eq "SPECIALNETS"} {
        set section done
        break
      }
      set section ""
      continue
    }
    foreach word $words {
      if {$word ne ";"} {
        lappend statement $word
        continue
      }
      if {[lindex $statement 0] ne "-"} {
        error "$section statement does not start with -: [lrange $statement 0 5]"
      }
      if {$section eq "VIAS"} {
        dict set vias {*}[read_via $statement]
      } elseif {[lindex $statement 1] in $::supply_nets} {
        lappend nets [lindex $statement 1]
        read_net $statement $vias
      }
      set statement {}
    }
  }
  close $channel
  if {!$special} {
    error "no SPECIALNETS section"
  }
  if {$section ne "done"} {
    error "SPECIALNETS has no end"
  }
  if {![string is integer -strict $units]} {
    error "no UNITS DISTANCE MICRONS line"
  }
  foreach net $::supply_nets {
    if {$net ni $nets} {
      error "no special net $net"
    }
  }
  list $units $::items
}

# REPORT FORMS
proc um {value} {
  format %.3f [expr {$value / double($::units)}]
}

proc place {at} {
  join [lmap value [lrange $at 0 1] { um $value }] ", "
}

proc describe {key} {
  set rest [lassign $key kind net]
  switch -- $kind {
    wire {
      lassign $rest layer width shape from to
      format "%s %s %s wire %s um wide, (%s) to (%s)" $net $layer [string tolower $shape] [um $width] \
        [place $from] [place $to]
    }
    via {
      lassign $rest definition shape at orient
      set name [dict get $::via_names $definition]
      format "%s via %s (%s) at (%s)" $net $name [join [dict get $::via_layers $definition] -] [place $at]
    }
    default {
      set points [lassign $rest layer width shape]
      format "%s %s %s %s" $net $layer $kind [join [lmap at $points { string cat "(" [place $at] ")" }] " "]
    }
  }
}

# A difference is called a move when an item of the same kind, net, layer, size and shape is gone from one place
# and found at another.
proc likeness {key} {
  set rest [lassign $key kind net]
  switch -- $kind {
    wire {
      lassign $rest layer width shape from to
      set span [lmap axis {0 1} { expr {[lindex $to $axis] - [lindex $from $axis]} }]
      list $kind $net $layer $width $shape $span
    }
    via {
      lassign $rest definition shape at orient
      list $kind $net $definition $shape $orient
    }
    default {
      set points [lassign $rest layer width shape]
      lassign [lindex $points 0] x0 y0
      list $kind $net $layer [lmap at $points { list [expr {[lindex $at 0] - $x0}] [expr {[lindex $at 1] - $y0}] }]
    }
  }
}

# READ BOTH LAYOUTS
lassign $argv base_path eco_path
set via_names {}
set via_layers {}
foreach side {base eco} {
  set path [set ${side}_path]
  if {[catch {read_def $path} result]} {
    give_up "cannot read the $side DEF $path: $result"
  }
  lassign $result ${side}_units $side
}
if {$base_units != $eco_units} {
  give_up "the DEFs differ in units: $base_units and $eco_units per um"
}
set units $base_units

foreach side {base eco} {
  foreach net $supply_nets {
    set wires 0
    set straps 0
    set cuts 0
    dict for {key number} [set $side] {
      if {[lindex $key 1] ne $net} continue
      switch -- [lindex $key 0] {
        wire {
          incr wires $number
          if {[lindex $key 4] eq "STRIPE"} {
            incr straps $number
          }
        }
        via { incr cuts $number }
        default { incr wires $number }
      }
    }
    puts "INFO $side $net: $wires $grid_layer shapes, $straps of them straps, $cuts vias to $grid_layer"
    if {$straps == 0} {
      give_up "the $side DEF [set ${side}_path] has no $grid_layer strap on $net"
    }
  }
}

# COMPARE
set gone {}
set new {}
dict for {key number} $base {
  set other [expr {[dict exists $eco $key] ? [dict get $eco $key] : 0}]
  for {set copy $other} {$copy < $number} {incr copy} {
    lappend gone $key
  }
}
dict for {key number} $eco {
  set other [expr {[dict exists $base $key] ? [dict get $base $key] : 0}]
  for {set copy $other} {$copy < $number} {incr copy} {
    lappend new $key
  }
}

set candidates {}
foreach key [lsort $new] {
  dict lappend candidates [likeness $key] $key
}
set moved {}
set removed {}
foreach key [lsort $gone] {
  set like [likeness $key]
  if {[dict exists $candidates $like] && [llength [dict get $candidates $like]]} {
    set others [lassign [dict get $candidates $like] match]
    dict set candidates $like $others
    lappend moved [list $key $match]
  } else {
    lappend removed $key
  }
}
set added [lsort [concat {*}[dict values $candidates]]]

foreach pair [lrange $moved 0 [expr {$listed - 1}]] {
  lassign $pair from to
  puts "MOVED [describe $from] -> [describe $to]"
}
foreach key [lrange $removed 0 [expr {$listed - 1}]] {
  puts "REMOVED [describe $key]"
}
foreach key [lrange $added 0 [expr {$listed - 1}]] {
  puts "ADDED [describe $key]"
}
foreach kind {moved removed added} {
  if {[llength [set $kind]] > $listed} {
    puts "NOTE [expr {[llength [set $kind]] - $listed}] more $kind items not listed"
  }
}

set differences [expr {[llength $moved] + [llength $removed] + [llength $added]}]
if {$differences} {
  puts "GRID CHECK FAIL: [llength $moved] moved, [llength $removed] removed, [llength $added] added on $grid_layer"
  exit 1
}
set nets [join $supply_nets " and "]
puts "GRID CHECK PASS: [dict size $base] distinct $grid_layer supply items of $nets as in the base"
