# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the free chains
# A chain is free when its scan input reads nothing and its scan output is tied low.
# At the top, the chains that pass through a partition are already joined to its pins.
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } { continue }
  set out_net [$bterm getNet]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if { $out_net eq "NULL" || $in_term eq "NULL" } { continue }
  set tie ""
  foreach iterm [$out_net getITerms] {
    if { [string match TIELO* [[[$iterm getInst] getMaster] getName]] } { set tie [$iterm getInst] }
  }
  set in_net [$in_term getNet]
  if { $tie eq "" || [llength [$out_net getITerms]] != 1 } { continue }
  if { $in_net ne "NULL" && [llength [$in_net getITerms]] > 0 } { continue }
  lappend chains [list $index $in_term $bterm $tie]
}
set chains [lsort -integer -index 0 $chains]
if { [llength $chains] == 0 } { error "scan stitch: no free scan_in/scan_out pair" }

# Trace a clock net back through buffers, inverters and clock gates to its port
proc scan_clock_root { net } {
  global scan_roots
  set start $net
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [info exists scan_roots($net)] } { break }
    set next ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { set scan_roots($start) [$bterm getName]; return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if { $input ne "NULL" && [$input getNet] ne "NULL" } { set next [$input getNet]; break }
      }
    }
    if { $next eq "" } { break }
    set net $next
  }
  set root [expr { [info exists scan_roots($net)] ? $scan_roots($net) : [$net getName] }]
  set scan_roots($start) $root
  return $root
}

# Collect the scan flops by clock domain
# Only flops that the swap made are taken, so synchronizer stages stay off the chains.
set domains [dict create]
set falling 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } { continue }
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } { error "scan stitch: [$inst getName] is a scan flop but excluded" }
  }
  if { [string match SDFL* $master] } { incr falling }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { $falling > 0 } { error "scan stitch: $falling falling-edge scan flops, which need chains of their own" }
# Take the largest domain first, so that it gets the lowest chain numbers and a small one
# (the top's apb_pclk) the last, as the SDC budgets them.
set domain_names {}
foreach root [lsort [dict keys $domains]] { lappend domain_names [list $root [llength [dict get $domains $root]]] }
set domain_names [lmap item [lsort -integer -decreasing -index 1 $domain_names] { lindex $item 0 }]
if { [llength $domain_names] > [llength $chains] } {
  error "scan stitch: [llength $domain_names] clock domains for [llength $chains] free chains"
}
set total 0
foreach root $domain_names { incr total [llength [dict get $domains $root]] }
puts "scan stitch: $total scan flops in [llength $domain_names] clock domains ([join $domain_names {, }]),\
  [llength $chains] free chains"

# Share the chains among the domains by flop count, at least one each
set shares [dict create]
set left [llength $chains]
foreach root $domain_names { dict set shares $root 1; incr left -1 }
while { $left > 0 } {
  set best ""
  foreach root $domain_names {
    set load [expr { double([llength [dict get $domains $root]]) / [dict get $shares $root] }]
    if { $best eq "" || $load > $best_load } { set best $root; set best_load $load }
  }
  dict incr shares $best
  incr left -1
}

# Order a set of flops in bands of this height, alternating in x
set band [expr { int(4.32 * $dbu) }]
proc scan_serpentine { flops band upward } {
  set keyed {}
  foreach flop $flops {
    set row [expr { [lindex $flop 2] / $band }]
    set x [lindex $flop 1]
    if { ($row % 2) == ($upward ? 1 : 0) } { set x [expr { -$x }] }
    lappend keyed [list [expr { $upward ? $row : -$row }] $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# Cut each domain into stripes in x, one a chain of equal length
# Each chain runs north through the west half of its stripe and back south through the
# east half, so that both of its ends lie near the south edge, where the scan pins are.
set orders {}
foreach root $domain_names {
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set count [dict get $shares $root]
  set size [llength $flops]
  for { set stripe 0 } { $stripe < $count } { incr stripe } {
    set first [expr { $stripe * $size / $count }]
    set last [expr { ($stripe + 1) * $size / $count - 1 }]
    set members [lrange $flops $first $last]
    set half [expr { [llength $members] / 2 }]
    set order [concat [scan_serpentine [lrange $members 0 [expr { $half - 1 }]] $band 1] \
      [scan_serpentine [lrange $members $half end] $band 0]]
    lappend orders [list $root $order]
  }
}

# Stitch each chain: scan_in, then every flop's QN into the next SI, then a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if { $buffer_master eq "NULL" } { error "scan stitch: no BUFx2_ASAP7_75t_L" }
foreach chain $chains order $orders {
  lassign $chain index in_term out_term tie
  lassign $order root flops
  set in_net [$in_term getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  set length 0
  set wire 0
  set last_x [[$in_term getBBox] xMin]
  set last_y [[$in_term getBBox] yMin]
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr length
    set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
    set last_x $x
    set last_y $y
  }

  # Drive the scan output through a buffer of its own, in place of the tie cell
  set out_net [$out_term getNet]
  [$tie findITerm L] disconnect
  set tie_x [[$tie getBBox] xMin]
  set tie_y [[$tie getBBox] yMin]
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation $tie_x $tie_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set wire [expr { $wire + abs($tie_x - $last_x) + abs($tie_y - $last_y) }]
  puts [format "scan stitch: chain %d on %s, %d flops, %.0f um from scan_in\[%d\] to scan_out\[%d\]" \
    $index $root $length [expr { double($wire) / $dbu }] $index $index]
}
puts "scan stitch: [llength $chains] chains, $total scan flops stitched"
