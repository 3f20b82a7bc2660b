# Lane repeaters

# Rebuild each station crossing as a chain of evenly spaced inverters from the register to
# its output pin, and keep the chain from later repairs. Setup repair left these 300 um
# wires at 850 to 1,070 ps/mm through small repeaters, against about 340 ps/mm for the best
# repeated wire, and resized a planned chain back to the same. The chain keeps the polarity
# of the one it replaces.
set ::lane_block [ord::get_db_block]
set ::lane_dbu [$::lane_block getDbUnitsPerMicron]
set ::lane_master [[ord::get_db] findMaster $::env(LANE_REPEATER_CELL)]
if { $::lane_master eq "NULL" } { error "lane repeaters: no cell $::env(LANE_REPEATER_CELL)" }
set ::lane_spacing [expr { $::env(LANE_REPEATER_SPACING) * $::lane_dbu }]

# Collect the macro boxes with the rows' clearance, so repeaters go to the channels
set ::lane_blocked {}
foreach inst [$::lane_block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  set box [$inst getBBox]
  set clear [expr { round(2.5 * $::lane_dbu) }]
  lappend ::lane_blocked [list [expr { [$box xMin] - $clear }] [$box yMin] [expr { [$box xMax] + $clear }] [$box yMax]]
}

# Move a point off the macros along x into the nearer free stretch, spread over its width by
# the share given, so that the repeaters of a lane do not pile up at the macro edges
proc lane_free_x { x y share } {
  set spans {}
  foreach box $::lane_blocked {
    lassign $box x0 y0 x1 y1
    if { $y >= $y0 && $y <= $y1 } { lappend spans [list $x0 $x1] }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if { [llength $merged] && $x0 <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($x1, [lindex $merged end 1]) }]
    } else {
      lappend merged $span
    }
  }
  set core [$::lane_block getCoreArea]
  set edges [concat [list [list [$core xMin] [$core xMin]]] $merged [list [list [$core xMax] [$core xMax]]]]
  for { set i 1 } { $i < [llength $edges] - 1 } { incr i } {
    lassign [lindex $edges $i] x0 x1
    if { $x <= $x0 || $x >= $x1 } { continue }
    if { $x - $x0 < $x1 - $x } {
      set far [lindex $edges [expr { $i - 1 }] 1]
      return [expr { round($x0 - $share * ($x0 - $far)) }]
    }
    set far [lindex $edges [expr { $i + 1 }] 0]
    return [expr { round($x1 + $share * ($far - $x1)) }]
  }
  return $x
}

proc lane_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc lane_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return $iterm }
  }
  return NULL
}

# Rebuild the chain behind one output pin; returns 1 if it was rebuilt
proc lane_rebuild { bterm } {
  set port_net [$bterm getNet]
  set net $port_net
  set chain {}
  set inner {}
  set inversions 0
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } { return 0 }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB|CKINV)} $cell] } { break }
    # Start the chain at a net with other loads, such as the register's own scan input
    if { $net ne $port_net && [llength [$net getITerms]] != 2 } { break }
    if { $net ne $port_net } { lappend inner $net }
    lappend chain $inst
    if { [regexp {^(INV|CKINV)} $cell] } { incr inversions }
    set net [[lane_input $inst] getNet]
  }
  set start_net $net
  if { [llength $chain] == 0 } {
    set start_net [odb::dbNet_create $::lane_block "lane_start_[incr ::lane_serial]"]
    $driver disconnect
    $driver connect $start_net
  }
  set start [[$driver getInst] getLocation]
  set end [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set end_x [expr { ([$end xMin] + [$end xMax]) / 2 }]
  set end_y [expr { ([$end yMin] + [$end yMax]) / 2 }]
  lassign $start start_x start_y
  set length [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]

  # Take an even count for a chain of buffers, an odd one for an inverting chain
  set count [expr { max(1, round($length / double($::lane_spacing))) }]
  if { $count % 2 != $inversions % 2 } { incr count }

  # Take out the old chain
  foreach inst $chain {
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
  }
  foreach net $inner { odb::dbNet_destroy $net }

  # Place the new one: the first inverter beside the register, the others evenly up to the pin
  set lead [expr { 2.0 * $::lane_dbu }]
  set net $start_net
  for { set k 0 } { $k < $count } { incr k } {
    set t [expr { ($lead + $k * ($length - $lead) / double($count)) / $length }]
    set x [expr { round($start_x + $t * ($end_x - $start_x)) }]
    set y [expr { round($start_y + $t * ($end_y - $start_y)) }]
    set x [lane_free_x $x $y [expr { 0.1 + 0.8 * fmod($::lane_serial * 0.618034, 1.0) }]]
    set name "lane_repeater_[incr ::lane_serial]"
    set inst [odb::dbInst_create $::lane_block $::lane_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [lane_input $inst] connect $net
    if { $k == $count - 1 } {
      set net $port_net
    } else {
      set net [odb::dbNet_create $::lane_block "${name}_out"]
    }
    [lane_output $inst] connect $net
    $inst setDoNotTouch 1
  }
  return 1
}

set ::lane_serial 0
set rebuilt 0
set kept 0
foreach pattern $::env(LANE_REPEATER_PORTS) {
  foreach bterm [$::lane_block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } { continue }
    if { [lane_rebuild $bterm] } { incr rebuilt } else { incr kept }
  }
}
if { $rebuilt == 0 } { error "lane repeaters: no chain rebuilt" }
puts "lane repeaters: $rebuilt crossings rebuilt with $::lane_serial [$::lane_master getName], $kept left as they were"
