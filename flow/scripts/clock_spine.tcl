# Top clock spine

# The spine runs east from the clk port along the channel under the partitions. Its nodes lie
# at every partition clock pin and halfway between them, and each stage is one clock inverter
# driving one node spacing of wide M6. Bank 3's pin hangs off the last node. The nearer pins,
# and the root of the top's own tree, take pad stages of the same inverter and wire until their
# paths match bank 3's, so that every path has the same cells and wire at any corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Use clock inverters, which take about half a buffer's delay at this load. Every partition
# path has eight of them with its tap, and the top's path an even count and a buffer.
set stage_cell CKINVDCx16_ASAP7_75t_L
set stage_master [[ord::get_db] findMaster $stage_cell]
set top_tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::clock_spine_nets {}
set ::clock_spine_insts {}

# Find the clock port, the partitions and their clock pins
set clock_net [$block findNet clk]
set port_box [[$block findBTerm clk] getBBox]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "slc_bank" } { lappend banks $inst }
}
set banks [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $banks]
if { [llength $banks] != 4 } { error "clock spine: found [llength $banks] partitions" }
set pin_x {}
foreach bank $banks {
  set box [[$bank findITerm clk] getBBox]
  lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
set channel_top [[[lindex $banks 0] getBBox] yMin]

# Lay out the nodes at the pins and halfway between them
set spacing [expr { ([lindex $pin_x 1] - [lindex $pin_x 0]) / 2 }]
set nodes [list [expr { [lindex $pin_x 0] - $spacing }]]
for { set index 1 } { $index <= 7 } { incr index } { lappend nodes [expr { [lindex $nodes 0] + $index * $spacing }] }
if { [lindex $nodes 0] <= [$port_box xMax] } { error "clock spine: first node lies west of the clk port" }

# Put the stages in the lowest row, above the free band under the core
# The wide M6 wire does not fit between the grid's M2 to M7 via stacks, which stand on every
# rail under each M7 strap. Below the first rail there are none, so the spine runs there.
set row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]

# Place each stage in the row, side by side with the others at its node
set ::clock_spine_slots {}
proc stage_buffer { name x input { master "" } } {
  global block stage_master row_y
  if { $master eq "" } { set master $stage_master }
  set inst [odb::dbInst_create $block $master $name]
  set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr { [$stage_master getWidth] + 2 * $pitch }]
  set slot [expr { [dict exists $::clock_spine_slots $x] ? [dict get $::clock_spine_slots $x] : 0 }]
  dict set ::clock_spine_slots $x [expr { $slot + 1 }]
  set left [expr { $x - [$stage_master getWidth] / 2 + ($slot % 2 ? 1 : -1) * (($slot + 1) / 2) * $width }]
  $inst setLocation [expr { round($left / double($pitch)) * $pitch }] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  lappend ::clock_spine_insts $inst
  return $inst
}

# Each stage's output net takes the stage's name with _net, since a net named as its cell is
# not legal in the written Verilog.
proc stage_net { name driver } {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  lappend ::clock_spine_nets $net
  return $net
}

# Build the spine, one stage a node up to the node before bank 3's pin
set spine {}
set input $clock_net
for { set index 0 } { $index < 7 } { incr index } {
  set buffer [stage_buffer clk_spine_$index [lindex $nodes $index] $input]
  set input [stage_net clk_spine_$index $buffer]
  lappend spine $input
}

# Pad each nearer pin's tap out and back along the spine until it has bank 3's seven stages
# The pad runs east for half its stages and returns to the pin.
for { set bank 0 } { $bank < 4 } { incr bank } {
  set node [expr { 2 * $bank + 1 }]
  set input [lindex $spine [expr { $node - 1 }]]
  set pads [expr { 7 - $node }]
  for { set pad 0 } { $pad < $pads } { incr pad } {
    set offset [expr { $pad < $pads / 2 ? $pad : $pads - $pad }]
    set buffer [stage_buffer clk_pad_bank${bank}_$pad [lindex $nodes [expr { $node + $offset }]] $input]
    set input [stage_net clk_pad_bank${bank}_$pad $buffer]
  }
  set tap [stage_buffer clk_tap_bank$bank [lindex $pin_x $bank] $input]
  set tap_net [stage_net clk_tap_bank$bank $tap]
  set pin [[lindex $banks $bank] findITerm clk]
  $pin disconnect
  $pin connect $tap_net
}

# Move the top's own sinks onto a tap of their own at the first node
set top_tap [stage_buffer clk_tap_top [lindex $nodes 0] $clock_net $top_tap_master]
set top_net [stage_net clk_tap_top $top_tap]
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [lsearch -exact $::clock_spine_insts $inst] >= 0 } { continue }
  $iterm disconnect
  $iterm connect $top_net
  incr moved
}
puts "clock spine: [llength $::clock_spine_insts] stages of $stage_cell at nodes [lmap x $nodes { format %.1f [expr { $x / double($dbu) }] }] um, $moved top sinks on clk_tap_top_net"

# Legalize the stages among the taps and cells, and hold them there
detailed_placement
foreach inst $::clock_spine_insts { $inst setPlacementStatus FIRM }

# Route the spine, pads and taps on wide M6, with M5 down from the stages and up to the pins
# 0.16 um is the narrowest of M6's wide widths that the kit allows. The estimates price the
# spine by its layer, so M6 takes a fifth of the platform's resistance and half as much again
# of its capacitance here, and only the spine is on M6 before routing.
# The router's own hook (NET_LAYERS_TCL) gives keep_net_layers, which holds a net to the layers.
create_ndr -name clock_spine -width {M6 0.16} -spacing {M6 0.064}
set_layer_rc -layer M6 -resistance 2.372e-03 -capacitance 2.642e-01
source $::env(NET_LAYERS_TCL)
foreach net $::clock_spine_nets {
  if { [$net getName] eq "clk_tap_top_net" } { continue }
  assign_ndr -ndr clock_spine -net [$net getName]
  keep_net_layers M5-M6 [get_nets [$net getName]]
}

# Keep the top's tap free until it is padded, and its net free for the tree below it
set_dont_touch [get_cells [lmap inst $::clock_spine_insts { if { [$inst getName] eq "clk_tap_top" } continue; $inst getName }]]
set_dont_touch [get_nets [lmap net $::clock_spine_nets { if { [$net getName] eq "clk_tap_top_net" } continue; $net getName }]]
