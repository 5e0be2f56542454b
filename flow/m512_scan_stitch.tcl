# SCAN CHAINS
# The flops are cut into vertical slabs of equal count, one chain each. A chain runs north through the west half of
# its slab and back south through the east half, so that both of its ends lie near the south pins.
set block [ord::get_db_block]
set scan_cells [lmap {plain scan} $scan_flops { set scan }]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

# Synchronizer stages stay together, first stage then second, so that no chain ends on a first stage and a first
# stage feeds nothing but the next stage.
# A picture's read registers stand along its macros' pins, so in a channel a chain takes them in the order of their x.
# They sort as if they stood between two rows at the channel's middle, where no other flop's centre lies: sorted by
# their own y, one link in a channel averaged 240 um along it.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]
set channel_keys {}
set banks [find_banks]
dict for {key upper} $banks {
  lassign [split $key ,] picture half pair
  if {$pair} continue
  set x0 [[$upper getBBox] xMin]
  set x1 [[$upper getBBox] xMax]
  set middle [expr {([[[dict get $banks $picture,$half,1] getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
  set boundary [expr {$row_y + round(double($middle - $row_y) / $row_height) * $row_height}]
  foreach inst [channel_registers $upper $half] {
    set x [lindex [inst_centre $inst] 0]
    dict set channel_keys [$inst getName] [list $x [expr {$boundary - $row_height / 3 + (2 * $row_height / 3) * ($x - $x0) / ($x1 - $x0)}]]
  }
}

set synchronizer {}
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    lappend synchronizer $inst
  } elseif {[dict exists $channel_keys [$inst getName]]} {
    lappend units [list {*}[dict get $channel_keys [$inst getName]] $inst]
  } else {
    lappend units [list {*}[inst_centre $inst] $inst]
  }
}
set ordered {}
while {[llength $synchronizer]} {
  foreach inst $synchronizer {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] ni [lmap other $synchronizer { $other getName }]} break
  }
  lappend ordered $inst
  set synchronizer [lsearch -all -inline -not -exact $synchronizer $inst]
}
if {[llength $ordered]} {
  lappend units [list {*}[inst_centre [lindex $ordered 0]] {*}$ordered]
}

set units [lsort -integer -index 0 $units]
set flop_count 0
foreach unit $units {
  incr flop_count [expr {[llength $unit] - 2}]
}

set chain 0
set slab {}
set stitched 0
foreach unit $units {
  lappend slab $unit
  incr stitched [expr {[llength $unit] - 2}]
  if {$stitched < ($chain + 1) * $flop_count / $scan_chains && $unit ne [lindex $units end]} continue

  set middle [lindex [lsort -integer [lmap unit $slab { lindex $unit 0 }]] [expr {[llength $slab] / 2}]]
  set west [lsort -integer -index 1 [lmap unit $slab { if {[lindex $unit 0] < $middle} { set unit } else continue }]]
  set east [lsort -integer -decreasing -index 1 [lmap unit $slab { if {[lindex $unit 0] >= $middle} { set unit } else continue }]]
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  foreach unit [concat $west $east] {
    foreach inst [lrange $unit 2 end] {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
      incr length
    }
  }

  # The scan output leaves the tie cell that held it low.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "SCAN chain $chain: $length flops"

  incr chain
  set slab {}
}
if {$chain != $scan_chains} {
  error "stitched $chain chains, not $scan_chains"
}
