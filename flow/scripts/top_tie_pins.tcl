# Partition tie cells

# The partitions' unused lane inputs are tied at the top. Placement left one tie cell for each
# pin, with a buffer behind most, in the north margin, and routing took every one of these
# wires down a channel between partitions, which have no rows, and overflowed there. Here the
# tied pins of each lane share one tie cell, which stands in the margin at the end of the
# channel, or beside the pins where rows reach them, and the old ties and buffers go.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_masters [dict create 0 [$db findMaster TIELOx1_ASAP7_75t_L] 1 [$db findMaster TIEHIx1_ASAP7_75t_L]]

# Follow a net back through buffers and inverters to a tie cell, noting the cells passed
proc tied_value { net } {
  upvar passed passed
  for { set invert 0 } { $net ne "NULL" } {} {
    if { [llength [$net getBTerms]] } { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend passed $inst
    if { [string match TIEHI* $master] } { return [expr { 1 ^ $invert }] }
    if { [string match TIELO* $master] } { return [expr { 0 ^ $invert }] }
    if { [regexp {^(INV|CKINV)} $master] } {
      set invert [expr { !$invert }]
    } elseif { ![string match BUF* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Gather the constant partition inputs by partition, lane and value
set groups [dict create]
set passed {}
foreach bank [$block getInsts] {
  if { [[$bank getMaster] getName] ne "slc_bank" } { continue }
  foreach pin [$bank getITerms] {
    if { ![$pin isInputSignal] } { continue }
    set net [$pin getNet]
    if { $net eq "NULL" } { continue }
    set value [tied_value $net]
    if { $value eq "" } { continue }
    set name [[$pin getMTerm] getName]
    regexp {^([a-z]+_l[0-9])_} $name -> name
    dict lappend groups [list $bank $name $value] $pin
  }
}

# Place each group's tie where rows are nearest its pins
# A west-edge group takes the margin at the nearer end of the channel, and a group on the
# east edge of the last partition stands beside its pins.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tied 0
set ties 0
dict for { key pins } $groups {
  lassign $key bank lane value
  set outline [$bank getBBox]
  set ys [lmap pin $pins { [$pin getBBox] yMin }]
  set middle [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set pin_x [[lindex $pins 0] getBBox]
  if { [$pin_x xMin] >= [$outline xMax] - $dbu } {
    set x [expr { [$outline xMax] + 2 * $dbu }]
    set y $middle
  } else {
    set x [expr { [$outline xMin] - 4 * $dbu }]
    set y [expr { $middle > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + $dbu : [$outline yMin] - 2 * $dbu }]
  }
  set name "[$bank getName]_${lane}_tie$value"
  set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  # The net takes a name of its own, since a net named as its cell is not legal Verilog
  set tie_net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm [expr { $value ? "H" : "L" }]] connect $tie_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $tie_net
    incr tied
  }
  incr ties
}

# Keep repairs from buffering the shared ties again
set_dont_touch [get_nets *_tie?_net]

# Remove the old ties and buffers that now drive nothing
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [lsort -unique $passed] {
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set out [$iterm getNet]
      if { $out eq "NULL" } { continue }
      lappend outputs $out
      incr loads [expr { [llength [$out getITerms]] - 1 + [llength [$out getBTerms]] }]
    }
    if { $loads > 0 } { continue }
    set passed [lsearch -all -inline -not -exact $passed $inst]
    odb::dbInst_destroy $inst
    foreach out $outputs { odb::dbNet_destroy $out }
    incr removed
    set changed 1
  }
}
puts "partition ties: $tied pins on $ties tie cells, $removed old ties and buffers removed"
