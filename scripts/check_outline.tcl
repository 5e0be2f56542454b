source flow/settings.tcl
source flow/common.tcl

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "PASS $text"
}
proc finish {} {
  if {[llength $::faults]} {
    puts "OUTLINE CHECK FAIL: [llength $::faults] faults"
    exit 1
  }
  puts "OUTLINE CHECK PASS"
  exit 0
}
proc read_file {path} {
  if {[catch {open $path} stream]} {
    fault "cannot read $path"
    finish
  }
  set text [read $stream]
  close $stream
  return $text
}

# VIEWS
# Each master's size and class, and the core site.
set sizes {}
set blocks {}
foreach file $::env(LEF_FILES) {
  set name ""
  foreach line [split [read_file $file] \n] {
    if {[regexp {^(MACRO|SITE)\s+(\S+)} $line -> kind name]} continue
    if {$name eq ""} continue
    if {[regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      if {$kind eq "MACRO"} {
        dict set sizes $name [list $width $height]
      } elseif {$name eq "CoreSite"} {
        set site [list $width $height]
      }
    } elseif {$kind eq "MACRO" && [regexp {^\s+CLASS\s+BLOCK\M} $line]} {
      lappend blocks $name
    } elseif {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} {
      set name ""
    }
  }
}
if {![info exists site]} {
  fault "no CoreSite in the views"
  finish
}
lassign $site site_width row_height

# SYNTHESIZED AREA
# The cells and macros of the synthesized netlist, which set the outline.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count {}
foreach line [split [read_file $::env(CHECK_NETLIST)] \n] {
  if {![regexp {^\s+(\S+)\s+\S} $line -> master] || ![dict exists $sizes $master]} continue
  lassign [dict get $sizes $master] width height
  if {$master in $blocks} {
    set macro_area [expr {$macro_area + $width * $height}]
    dict incr macro_count $master
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
  }
}
if {$cell_count == 0 || ![dict size $macro_count]} {
  fault "no cells or no macros in $::env(CHECK_NETLIST)"
  finish
}

# DIE AND ROWS
set def [read_file $::env(CHECK_DEF)]
if {![regexp {\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $def -> dbu] ||
    ![regexp {\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> die_x0 die_y0 die_x1 die_y1]} {
  fault "no units or die area in $::env(CHECK_DEF)"
  finish
}
proc um {value} {
  expr {$value / double($::dbu)}
}
set core_x0 inf
set core_y0 inf
set core_x1 -inf
set core_y1 -inf
set row_ys {}
foreach {match x y count step} [regexp -all -inline {\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0} $def] {
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x + $count * $step)}]
  set core_y1 [expr {max($core_y1, $y + round($row_height * $dbu))}]
  dict set row_ys $y 1
}
if {![dict size $row_ys]} {
  fault "no rows in $::env(CHECK_DEF)"
  finish
}
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
set rows [dict size $row_ys]

# CORE
# A 2:1 rectangle of whole rows and sites, whose height is the one that gives the synthesized cells and macros the
# floorplan utilization.
set aspect [expr {$core_width / $core_height}]
if {abs($core_width - 2 * $core_height) > $site_width || abs($core_height - $rows * $row_height) > 0.001} {
  fault [format "core %.2f x %.2f um in %d rows is no 2:1 rectangle of whole rows" $core_width $core_height $rows]
} else {
  pass [format "core %.2f x %.2f um, %d rows, aspect %.4f" $core_width $core_height $rows $aspect]
}
set height [expr {sqrt(($cell_area + $macro_area) / $floorplan_utilization / 2.0)}]
set height_rows [expr {round($height / $row_height)}]
set width_sites [expr {round(2.0 * $height_rows * $row_height / $site_width)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set text [format "%d cells of %.0f um2 and %d macros of %.0f um2 at %.0f%% give %d rows and %d sites" $cell_count \
  $cell_area [tcl::mathop::+ {*}[dict values $macro_count]] $macro_area [expr {100 * $floorplan_utilization}] \
  $height_rows $width_sites]
if {$height_rows != $rows || abs($width_sites * $site_width - $core_width) > 0.001} {
  fault [format "%s, the core has %d rows and %.0f sites" $text $rows [expr {$core_width / $site_width}]]
} else {
  pass $text
}
if {abs($utilization - $floorplan_utilization) > 0.005} {
  fault [format "floorplan utilization %.1f%%, not %.1f%%" [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}]]
} else {
  pass [format "floorplan utilization %.1f%% of the synthesized cells and macros" [expr {100 * $utilization}]]
}

# DIE
# The core stands the margin inside the die on every side, rounded up to the site and row grid.
set margin_x [expr {round(ceil($core_margin / $site_width) * $site_width * $dbu)}]
set margin_y [expr {round(ceil($core_margin / $row_height) * $row_height * $dbu)}]
set die_area [expr {[um [expr {$die_x1 - $die_x0}]] * [um [expr {$die_y1 - $die_y0}]]}]
set text [format "die %.2f x %.2f um, %.0f um2, core %.2f and %.2f um inside it" [um [expr {$die_x1 - $die_x0}]] \
  [um [expr {$die_y1 - $die_y0}]] $die_area [um $margin_x] [um $margin_y]]
if {$core_x0 - $die_x0 != $margin_x || $die_x1 - $core_x1 != $margin_x || $core_y0 - $die_y0 != $margin_y ||
    $die_y1 - $core_y1 != $margin_y} {
  fault [format "die %.2f %.2f %.2f %.2f um around the core %.2f %.2f %.2f %.2f um, not %.2f and %.2f um outside it" \
    [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1] [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1] \
    [um $margin_x] [um $margin_y]]
} else {
  pass $text
}

# LIMITS
# The die area and the core aspect must stand within the bounds of the limits.
set limits [read_file $::env(LIMITS)]
proc goal_bounds {figure} {
  foreach goal [lrange [split $::limits "\["] 1 end] {
    if {![regexp "figure\\s*=\\s*\"$figure\"" $goal]} continue
    set bounds {}
    foreach bound {min max} {
      if {[regexp "\\n$bound\\s*=\\s*(\[0-9.eE+-\]+)" $goal -> value]} {
        dict set bounds $bound $value
      }
    }
    return $bounds
  }
  return {}
}
foreach {figure value} [list die_area_um2 $die_area core_aspect $aspect] {
  set bounds [goal_bounds $figure]
  if {![dict size $bounds]} {
    fault "the limits give no bound on $figure"
    continue
  }
  set low [expr {[dict exists $bounds min] ? [dict get $bounds min] : "-inf"}]
  set high [expr {[dict exists $bounds max] ? [dict get $bounds max] : "inf"}]
  if {[dict exists $bounds min] && [dict exists $bounds max]} {
    set range "$low to $high"
  } elseif {[dict exists $bounds min]} {
    set range "at least $low"
  } else {
    set range "at most $high"
  }
  if {$value < $low || $value > $high} {
    fault [format "%s %.3f, not %s" $figure $value $range]
  } else {
    pass [format "%s %.3f, %s" $figure $value $range]
  }
}

# MACROS
# Every macro of the netlist is fixed inside the core.
set placed {}
set outside {}
set start [string first "\nCOMPONENTS " $def]
if {$start < 0} {
  fault "no components in $::env(CHECK_DEF)"
  finish
}
set section [string range $def $start [string first "\nEND COMPONENTS" $def $start]]
foreach statement [lrange [split $section ";"] 1 end] {
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest] || $master ni $blocks} continue
  dict incr placed $master
  lassign [dict get $sizes $master] width height
  if {![regexp {\+\s+(FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
    lappend outside $name
    continue
  }
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  if {$x < $core_x0 || $y < $core_y0 || $x + round($width * $dbu) > $core_x1 || $y + round($height * $dbu) > $core_y1} {
    lappend outside $name
  }
}
set text [join [lmap {master count} $macro_count { format "%d %s" $count $master }] ", "]
if {[lsort -stride 2 $placed] ne [lsort -stride 2 $macro_count]} {
  fault "macros in the layout [join [lmap {master count} $placed { format "%d %s" $count $master }] {, }], in the netlist $text"
} elseif {[llength $outside]} {
  fault "[llength $outside] macros not fixed inside the core, such as [lindex $outside 0]"
} else {
  pass [format "%s, %.3f mm2, fixed inside the core" $text [expr {$macro_area / 1e6}]]
}

finish
