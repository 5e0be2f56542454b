source flow/common.tcl
source flow/settings.tcl

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "PASS $text"
}

read_views
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
  expr {$value / double($::dbu)}
}

# STRAPS
# Each supply net's Metal5 shapes, apart from vias, are straps of the set width, one every pitch, with the two nets
# interleaved at half the pitch.
set grid_layer_name Metal5
set pad_length [expr {round(3.0 * $dbu)}]   ;# shorter shapes are the landing pads of the rails' via stacks
set width [expr {round($metal5_strap_width * $dbu)}]
set pitch [expr {round($metal5_strap_pitch * $dbu)}]
set straps {}
set vias {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fault "no supply net $name"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lappend vias [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechVia] [$box getBlockVia]]
        continue
      }
      if {[[$box getTechLayer] getName] ne $grid_layer_name} continue
      if {[$box dx] < $pad_length && [$box dy] < $pad_length} continue
      if {[$box dy] != $width || [$box dx] <= [$box dy]} {
        fault [format "%s shape on %s at (%.2f %.2f) is %.2f x %.2f um, no strap" $name $grid_layer_name \
          [um [$box xMin]] [um [$box yMin]] [um [$box dx]] [um [$box dy]]]
        continue
      }
      lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] $name [$box xMin] [$box xMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set rows [expr {int([$core dy] / $pitch)}]
foreach name {VDD VSS} {
  set centres [lmap strap $straps { if {[lindex $strap 1] ne $name} continue; lindex $strap 0 }]
  set gaps [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]]
  if {[llength $centres] < $rows} {
    fault "$name has [llength $centres] straps on $grid_layer_name, fewer than $rows"
  } elseif {$gaps ne [list $pitch]} {
    fault "$name straps on $grid_layer_name stand [lmap gap $gaps { um $gap }] um apart, not $metal5_strap_pitch"
  } else {
    pass [format "%s: %d straps on %s, %.2f um wide, %.2f um apart" $name [llength $centres] $grid_layer_name \
      $metal5_strap_width $metal5_strap_pitch]
  }
}
set alternating 1
foreach a [lrange $straps 0 end-1] b [lrange $straps 1 end] {
  if {[lindex $a 1] eq [lindex $b 1] || [lindex $b 0] - [lindex $a 0] != $pitch / 2} {
    set alternating 0
  }
}
if {!$alternating} {
  fault "VDD and VSS straps do not alternate at half the pitch"
} else {
  pass "VDD and VSS straps alternate at half the pitch"
}

# BANKS
# Every supply pin of every SRAM is crossed by a strap of its net, with a via where they cross.
set crossed 0
set missed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      if {[$layer getName] ne "Metal4"} continue
      set found 0
      foreach via $vias {
        lassign $via net x0 y0 x1 y1
        if {$net ne $name || $x1 <= [$pin_box xMin] || $x0 >= [$pin_box xMax] || $y1 <= [$pin_box yMin] || $y0 >= [$pin_box yMax]} continue
        foreach strap $straps {
          lassign $strap centre strap_net sx0 sx1
          if {$strap_net eq $name && $centre > $y0 && $centre < $y1 && $sx0 <= $x0 && $sx1 >= $x1} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} {
        incr crossed
      } else {
        lappend missed "[$inst getName]/[[$iterm getMTerm] getName] at [format {(%.2f %.2f)} [um [$pin_box xMin]] [um [$pin_box yMin]]]"
      }
    }
  }
}
if {[llength $missed]} {
  fault "[llength $missed] macro supply pin shapes with no strap via, such as [lrange $missed 0 2]"
} else {
  pass "$crossed macro supply pin shapes, each joined to a strap of its net"
}

if {[llength $faults]} {
  puts "STRAP CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "STRAP CHECK PASS"
