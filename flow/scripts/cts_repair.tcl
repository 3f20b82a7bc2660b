# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk the tree from a clock net down to the nets at the registers
# With gates left out, the walk stays on the branches that the clock reaches ungated.
proc tree_nets { net { through_gates 1 } } {
  set found [list $net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } { set leaf 1; continue }
    if { ![regexp {^(BUF|ICG)} $master] || (!$through_gates && [string match ICG* $master]) } { continue }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend found {*}[tree_nets [$out getNet] $through_gates]
      }
    }
  }
  if { $leaf } { lappend ::cts_leaves $net }
  return $found
}

# Give each macro clock pin a leaf buffer of its own, beside the pin
# The new buffer is a sibling of the nearest ungated leaf, so the macro is clocked with the
# registers about it. A clock gate may not come between, since the macro had none before.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set hung 0
foreach item $::cts_macro_pins {
  lassign $item inst_name pin_name net_name
  set ::cts_leaves {}
  tree_nets [$block findNet $net_name] 0
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  foreach leaf $::cts_leaves {
    foreach driver [$leaf getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      set box [[$driver getInst] getBBox]
      set distance [expr { abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) }]
      if { $best eq "" || $distance < $best_distance } { set best [$driver getInst]; set best_distance $distance }
    }
  }
  if { $best eq "" } { error "clock tree: no leaf under $net_name for $inst_name/$pin_name" }
  set parent [[$best findITerm A] getNet]
  set name "clkbuf_macro_$hung"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block "clknet_macro_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $iterm connect $net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr hung
  puts [format "clock tree: %s/%s on %s, beside %s (%.1f um)" $inst_name $pin_name $name [$best getName] \
    [expr { double($best_distance) / $dbu }]]
}

detailed_placement

# Give the trunks and branches the double rule, the leaves keep the default
set ::cts_leaves {}
set all_nets {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] eq "clk" } { set all_nets [tree_nets [$bterm getNet]] }
}
set ruled 0
foreach net [lsort -unique $all_nets] {
  if { $net in $::cts_leaves } { continue }
  assign_ndr -ndr clock_double -net [$net getName]
  incr ruled
}
puts "clock tree: $hung macro clock pins on leaf buffers of their own, $ruled trunk and branch nets on clock_double,\
  [llength [lsort -unique $::cts_leaves]] leaves"

# Read the constraints again, with port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
