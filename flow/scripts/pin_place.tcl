# Pin placement helpers

# Keep clear of supply wires within this distance of the edge.
set ::pin_reach 3.0
# Half the widest pin plus the least spacing of M4 to M7
set ::pin_clearance 0.06

proc pin_layer_horizontal { name } {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr { [$layer getDirection] eq "HORIZONTAL" }]
}

proc pin_edge_touches { box edge } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [expr { int($::pin_reach * [$block getDbUnitsPerMicron]) }]
  switch $edge {
    west { return [expr { [$box xMin] < [$die xMin] + $reach }] }
    east { return [expr { [$box xMax] > [$die xMax] - $reach }] }
    south { return [expr { [$box yMin] < [$die yMin] + $reach }] }
    north { return [expr { [$box yMax] > [$die yMax] - $reach }] }
  }
}

# Record the tracks of each layer that no supply wire or via crosses near the given edges.
proc pin_tracks { layers edges } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr { int($::pin_clearance * $dbu) }]
  foreach name $layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set horizontal [pin_layer_horizontal $name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
    set blocked {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] } { continue }
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          set shapes {}
          if { [$box isVia] } {
            foreach shape [$box getViaBoxes] {
              if { [$shape getTechLayer] eq $layer } { lappend shapes $shape }
            }
          } elseif { [$box getTechLayer] eq $layer } {
            lappend shapes $box
          }
          foreach shape $shapes {
            foreach edge $edges {
              if { [pin_edge_touches $shape $edge] } {
                if { $horizontal } {
                  lappend blocked [list [expr { [$shape yMin] - $clearance }] [expr { [$shape yMax] + $clearance }]]
                } else {
                  lappend blocked [list [expr { [$shape xMin] - $clearance }] [expr { [$shape xMax] + $clearance }]]
                }
              }
            }
          }
        }
      }
    }
    set free {}
    set blocked [lsort -integer -index 0 $blocked]
    foreach track $tracks {
      set clear 1
      foreach span $blocked {
        if { [lindex $span 0] > $track } { break }
        if { $track <= [lindex $span 1] } { set clear 0; break }
      }
      if { $clear } { lappend free $track }
    }
    set ::pin_free($name) $free
    puts "pin placement: $name has [llength $free] of [llength $tracks] tracks free at $edges"
  }
}

# Sort ports by the name that follows the pattern's fixed prefix, so that groups with the same
# fields on two edges come out in the same order.
proc pin_sorted_ports { pattern } {
  set prefix [string length [lindex [split $pattern "*"] 0]]
  set pairs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend pairs [list [string range $name $prefix end] $name]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

# Spread a group evenly over the free tracks between lo and hi (um along the edge),
# the pins taking the layers in turn.
proc place_pin_group { pattern edge lo hi layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [pin_sorted_ports $pattern]
  set count [llength $names]
  if { $count == 0 } { error "pin placement: no port matches $pattern" }
  set layer_count [llength $layers]
  set index 0
  foreach layer $layers {
    set candidates {}
    foreach track $::pin_free($layer) {
      if { $track >= $lo * $dbu && $track <= $hi * $dbu } { lappend candidates $track }
    }
    set share [expr { ($count - $index + $layer_count - 1) / $layer_count }]
    if { [llength $candidates] < $share } {
      error "pin placement: $pattern needs $share tracks on $layer between $lo and $hi, has [llength $candidates]"
    }
    for { set slot 0 } { $slot < $share } { incr slot } {
      set position($layer,$slot) [lindex $candidates [expr { int(($slot + 0.5) * [llength $candidates] / $share) }]]
    }
    incr index
  }
  set depth 0.192
  set ordinal 0
  foreach name $names {
    set layer [lindex $layers [expr { $ordinal % $layer_count }]]
    set along [expr { $position($layer,[expr { $ordinal / $layer_count }]) / double($dbu) }]
    set width [expr { [[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu) }]
    switch $edge {
      west { set location [list [expr { [$die xMin] / double($dbu) + $depth / 2 }] $along] }
      east { set location [list [expr { [$die xMax] / double($dbu) - $depth / 2 }] $along] }
      south { set location [list $along [expr { [$die yMin] / double($dbu) + $depth / 2 }]] }
      north { set location [list $along [expr { [$die yMax] / double($dbu) - $depth / 2 }]] }
    }
    set size [expr { $edge in {west east} ? [list $depth $width] : [list $width $depth] }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr ordinal
  }
  puts "pin placement: $count ports of $pattern on the $edge edge, $lo to $hi um"
}

proc check_pins_placed {} {
  set open {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ne "NONE" } { set placed 1 }
    }
    if { !$placed } { lappend open [$bterm getName] }
  }
  if { [llength $open] } {
    error "pin placement: [llength $open] ports left unplaced, such as [lrange $open 0 4]"
  }
  puts "pin placement: every signal port is placed"
}
