# Top tap padding

# The top's registers sit a tree below clk_tap_top_net, which the clk port feeds at the first
# node. Pad stages of the spine's inverter go in between until the registers' mean arrival
# meets bank 3's registers at the slow corner, which lie BANK_CLOCK_LATENCY behind its pin.
# The pad runs east from the first node and back, in an even number of stages, and the length
# of each run is tuned to the remainder.
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
set scene [lindex [clock_scenes] 0]
set ::clock_tree_built 1

proc top_tree_insertion { scene } {
  set registers [dict get [::clock_arrival::sinks clk] $scene]
  return [expr { [::clock_arrival::mean $registers] - [clock_pin_mean clk_tap_top/A $scene] }]
}

# Measure the target, the tree below the tap and one spine stage
set target [expr { [clock_pin_mean u_bank3/clk $scene] + $::env(BANK_CLOCK_LATENCY) }]
set insertion [top_tree_insertion $scene]
set stage [expr { ([clock_pin_mean clk_spine_6/A $scene] - [clock_pin_mean clk_spine_0/A $scene]) / 6 }]
set need [expr { $target - $insertion - [clock_pin_mean clk_tap_top/A $scene] }]
puts [format "top tap pad: bank 3 registers at %.1f ps, top tree %.1f ps, one stage %.1f ps, %.1f ps to pad" $target $insertion $stage $need]

if { $need > $stage } {
  set pads [expr { 2 * int(ceil($need / (2 * $stage))) }]
  set first [$block findInst clk_spine_0]
  set home_x [lindex [$first getLocation] 0]
  set run_max [expr { [lindex $nodes 1] - [lindex $nodes 0] }]
  set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
  set slot_width [expr { [$stage_master getWidth] + 2 * $pitch }]

  # Insert the pad stages between the port and the tap
  set tap_input [[$block findInst clk_tap_top] findITerm A]
  set input $clock_net
  for { set pad 0 } { $pad < $pads } { incr pad } {
    set buffer [stage_buffer clk_pad_top_$pad [lindex $nodes 0] $input]
    set input [stage_net clk_pad_top_$pad $buffer]
    assign_ndr -ndr clock_spine -net clk_pad_top_${pad}_net
    keep_net_layers M5-M6 [get_nets clk_pad_top_${pad}_net]
  }
  $tap_input disconnect
  $tap_input connect $input

  # Place the far end of each run, then tune the run length to the remainder
  set run [expr { $run_max * $need / ($pads * $stage) }]
  for { set round 0 } { $round < 4 } { incr round } {
    set run [expr { min($run_max, max(0.0, $run)) }]
    foreach buffer [lrange $::clock_spine_insts end-[expr { $pads - 1 }] end] {
      set index [lindex [split [$buffer getName] _] end]
      if { $index % 2 == 0 } { continue }
      set x [expr { $home_x + $run + ($index / 2) * $slot_width }]
      $buffer setLocation [expr { round($x / double($pitch)) * $pitch }] [lindex [$buffer getLocation] 1]
    }
    estimate_parasitics -placement
    set error [expr { $target - $insertion - [clock_pin_mean clk_tap_top/A $scene] }]
    puts [format "top tap pad: %d stages, runs of %.1f um, %.1f ps short of bank 3's registers" $pads [expr { $run / double($dbu) }] $error]
    if { abs($error) < 2.0 } { break }
    set run [expr { $run + $run_max * $error / ($pads * $stage) }]
  }
  detailed_placement
  foreach buffer [lrange $::clock_spine_insts end-[expr { $pads - 1 }] end] { $buffer setPlacementStatus FIRM }
  set_dont_touch [get_cells clk_pad_top_*]
  set_dont_touch [get_nets clk_pad_top_*_net]
}
set_dont_touch [get_cells clk_tap_top]
