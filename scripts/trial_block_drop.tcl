set out $::env(DROP_OUT)
set nets {VDD VSS}
set faults 0
proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

foreach file $::env(LEF_FILES) {
  read_lef $file
}

switch $::env(DROP_STEP) {
  sources {
    # TOPVIA2 POINTS
    # Every TopVia2 of the top's grid that stands on the block, moved into the block's own coordinates.
    read_lef $::env(BLOCK_LEF)
    read_def $::env(TOP_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set instance {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(BLOCK_MASTER)} {
        lappend instance $inst
      }
    }
    if {[llength $instance] != 1} {
      error "the top holds [llength $instance] instances of $::env(BLOCK_MASTER), not one"
    }
    if {[$instance getOrient] ne "R0"} {
      error "[$instance getName] stands in [$instance getOrient]; the points are moved for R0 only"
    }
    lassign [$instance getOrigin] origin_x origin_y
    set outline [$instance getBBox]

    set channel [open $out/sources.tsv w]
    puts $channel [join [list from $::env(TOP_DEF)] \t]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the top has no net $name"
      }
      set count 0
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} continue
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
          set size [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
          puts $channel [join [list $name [expr {($x - $origin_x) / double($dbu)}] \
            [expr {($y - $origin_y) / double($dbu)}] $size] \t]
          incr count
        }
      }
      puts "DROP $name: $count TopVia2 points of the top's grid on [$instance getName]"
    }
    close $channel
  }

  drop {
    read_def $::env(BLOCK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set volts $::env(SUPPLY_VOLTS)

    # STRAPS
    # The block's supply pins are its TopMetal1 straps, each the height of the die.
    set straps {}
    foreach name $nets {
      foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < 0.9 * [$die dy]} continue
            dict lappend straps $name [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
          }
        }
      }
      if {![dict exists $straps $name]} {
        error "the block has no TopMetal1 strap on $name"
      }
      dict set straps $name [lsort -unique -real -index 0 [dict get $straps $name]]
    }

    # SOURCES
    # From the top's DEF where it exists; before that from the chip's pitch, TopMetal2 straps 6 um wide with VDD and
    # VSS 45 um apart, 90 um a pair.
    set sources {}
    if {$::env(SOURCES) eq "pitch"} {
      set origin "the chip's pitch, first VDD strap at $::env(PITCH_OFFSET) um"
      set height [expr {[$die dy] / double($dbu)}]
      foreach name $nets shift {0.0 45.0} {
        for {set y [expr {$::env(PITCH_OFFSET) + $shift}]} {$y < $height - 3.0} {set y [expr {$y + 90.0}]} {
          foreach strap [dict get $straps $name] {
            dict lappend sources $name [list [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] $y 6.0]
          }
        }
      }
    } else {
      set origin $::env(SOURCES)
      set channel [open $::env(SOURCES)]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      foreach line [lrange $lines 1 end] {
        lassign [split $line \t] name x y size
        if {$name ni $nets || ![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict $size]} {
          error "unparsed source line: $line"
        }
        dict lappend sources $name [list $x $y $size]
      }
    }

    # POWER
    # Each instance's power of the sustained workload at the typical corner, as sign-off's power check wrote it.
    set channel [open $::env(POWER_TSV)]
    gets $channel header
    if {[lindex [split $header \t] end] ne "total_w"} {
      error "$::env(POWER_TSV) does not end its columns with total_w"
    }
    set watts {}
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      dict set watts [lindex $fields 0] [lindex $fields end]
    }
    close $channel
    set total 0.0
    set placed 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $watts $name]} continue
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
      set total [expr {$total + [dict get $watts $name]}]
      incr placed
    }
    if {$placed != [dict size $watts]} {
      fault "[expr {[dict size $watts] - $placed}] instances of the power table are not in the block"
    }
    puts [format "DROP power %.1f mW over %d instances" [expr {$total * 1e3}] $placed]
    foreach name $nets {
      set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $volts : 0.0}]
    }

    set table [open $out/drop.tsv w]
    puts $table "net\tsources\tstraps_fed\tstraps\tworst_mv\tworst_pct\tat\tideal_mv\tideal_pct"
    foreach name $nets {
      set points [expr {[dict exists $sources $name] ? [dict get $sources $name] : {}}]
      set file $out/$name.vsrc
      set channel [open $file w]
      foreach point $points {
        lassign $point x y size
        puts $channel [format "%.3f,%.3f,%.3f,%s" $x $y $size [expr {$name eq "VDD" ? $volts : 0.0}]]
      }
      close $channel
      if {![llength $points]} {
        fault "$name: no source point ($origin)"
        continue
      }

      set fed 0
      foreach strap [dict get $straps $name] {
        lassign $strap west east
        foreach point $points {
          if {[lindex $point 0] >= $west && [lindex $point 0] <= $east} {
            incr fed
            break
          }
        }
      }
      set count [llength [dict get $straps $name]]
      if {$fed != $count} {
        fault "$name: [expr {$count - $fed}] of $count TopMetal1 straps have no TopVia2 point"
      }

      analyze_power_grid -net $name -vsrc $file -voltage_file $out/$name.voltage.csv

      # The voltage at every cell's supply terminal; the worst is the lowest on VDD and the highest on VSS.
      set channel [open $out/$name.voltage.csv]
      gets $channel
      set worst {}
      while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$name eq "VDD" ? $volts - $voltage : $voltage}]
        if {![llength $worst] || $drop > [lindex $worst 0]} {
          set worst [list $drop $inst $x $y]
        }
      }
      close $channel
      if {![llength $worst]} {
        fault "$name: the solver wrote no voltage"
        continue
      }
      lassign $worst drop inst x y
      set worst_mv [expr {$drop * 1e3}]
      set worst_pct [expr {100.0 * $drop / $volts}]

      # Sign-off's own figure, with the whole of every strap an ideal supply.
      set ideal_mv -
      set ideal_pct -
      set log $::env(IDEAL_IR)/$name.log
      if {[file readable $log]} {
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {[regexp {Worstcase IR drop:\s*(\S+) V} $text -> ideal]
            && [regexp {Percentage drop\s*:\s*(\S+) %} $text -> ideal_pct]} {
          set ideal_mv [format %.2f [expr {$ideal * 1e3}]]
        }
      }
      set text "DROP %s: %d TopVia2 points on %d of %d straps, worst %.2f mV (%.3f%% of %.2f V) at %s (%s, %s)"
      puts [format "$text; ideal pins %s mV (%s%%)" $name [llength $points] $fed $count $worst_mv $worst_pct $volts \
        $inst $x $y $ideal_mv $ideal_pct]
      puts $table [join [list $name [llength $points] $fed $count [format %.3f $worst_mv] [format %.4f $worst_pct] \
        "$inst $x $y" $ideal_mv $ideal_pct] \t]
      if {$worst_pct > $::env(SHARE_PCT)} {
        fault [format "%s: drop %.3f%% over the block's share of %.2f%%" $name $worst_pct $::env(SHARE_PCT)]
      }
    }
    close $table
    puts "DROP sources from $origin"
    if {$faults} {
      puts "TRIAL BLOCK DROP FAIL: $faults faults"
      exit 1
    }
    puts "TRIAL BLOCK DROP PASS"
  }
}
