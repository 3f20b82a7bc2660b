# Top scan chains

# Chains 16 and 17 take the top's clk flops and chain 18 its apb_pclk flops. The banks keep
# their own chains, which the netlist already joins to scan_in[15:0] and scan_out[15:0].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains {clk {16 17} apb_pclk {18}}

# Follow a clock pin back through gates and buffers to its port
proc clock_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set driver $other }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } { set input [$inst findITerm A] }
    if { $input eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

# Order flops up the west half of a group and back down its east half
# Each half is cut into bands a few rows high, and the bands are walked in turn east and west,
# so that consecutive flops sit close together.
proc chain_order { flops } {
  set band 2.16
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  set xs [lsort -real [lmap point $points { lindex $point 1 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set order {}
  foreach side {west east} {
    set bands {}
    foreach point $points {
      lassign $point flop x y
      if { ($side eq "west") != ($x < $middle) } { continue }
      dict lappend bands [expr { int($y / ($band * 1000)) }] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $side eq "east" } { set keys [lreverse $keys] }
    set eastward [expr { $side eq "west" }]
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if { !$eastward } { set row [lreverse $row] }
      foreach point $row { lappend order [lindex $point 0] }
      set eastward [expr { !$eastward }]
    }
  }
  return $order
}

# Gather the scan flops of each clock
set excluded 0
set by_clock [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } { error "top scan: synchronizer stage [$inst getName] is a scan flop" }
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![dict exists $by_clock $clock] } { error "top scan: [$inst getName] is clocked from '$clock'" }
  dict lappend by_clock $clock $inst
}

# Split each clock's flops by location, north and south, one group a chain
foreach { clock ports } $chains {
  set flops [dict get $by_clock $clock]
  set count [llength $ports]
  set sorted [lsort -command { apply { { a b } {
    expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }
  } } } $flops]
  set size [expr { ([llength $sorted] + $count - 1) / $count }]
  for { set index 0 } { $index < $count } { incr index } {
    set port [lindex $ports $index]
    set group [lrange $sorted [expr { $index * $size }] [expr { ($index + 1) * $size - 1 }]]
    set order [chain_order $group]

    # Feed the first flop from the port and each next flop from the one before
    set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
    set previous $scan_in
    set length 0.0
    set last_box ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      set box [$flop getBBox]
      if { $last_box ne "" } {
        set length [expr { $length + (abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])) / double($dbu) }]
      }
      set last_box $box
    }

    # Drive the scan output from the last flop in place of its tie cell
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set tied [$out_port getNet]
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if { ![string match TIE* [[$tie getMaster] getName]] } { error "top scan: scan_out\[$port\] is driven by [$tie getName]" }
      odb::dbInst_destroy $tie
    }
    $out_port connect $previous
    odb::dbNet_destroy $tied
    puts [format "top scan: chain %d on %s, %d flops, %.0f um between flops" $port $clock [llength $order] $length]
  }
}
