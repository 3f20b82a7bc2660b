# Later stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Take wires from the stage: placement estimates, global routes or extraction
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] && [string index $stage 0] >= 6 } {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  set wires extracted
} elseif { [string index $stage 0] >= 5 } {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Report each corner on its own
set summary [open $reports/$stage.json w]
puts $summary "{\n  \"design\": \"$::env(DESIGN_NAME)\", \"stage\": \"$stage\", \"wires\": \"$wires\","
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap input fanout} \
    > $reports/$stage.$corner.setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap input fanout} \
    > $reports/$stage.$corner.hold.rpt
  set wns [worst_slack -max -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]

  # Read insertion and skew at the register clock pins
  with_output_to_variable latency { report_clock_latency -clock clk -corner $corner -digits 1 }
  regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} $latency -> early late
  with_output_to_variable skew { report_clock_skew -setup -clock clk -corner $corner -digits 1 }
  regexp {([-\d.]+) setup skew} $skew -> setup_skew
  puts $summary [format "  \"%s\": {\"wns_ps\": %.1f, \"tns_ps\": %.1f, \"hold_ps\": %.1f, \"hold_tns_ps\": %.1f,\
    \"latency_ps\": \[%s, %s\], \"setup_skew_ps\": %s}," $corner $wns $tns $hold $hold_tns $early $late $setup_skew]
  puts [format "stage report: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps, %s)" \
    $stage $corner $wns $tns $hold $hold_tns $wires]
  puts "stage report: $stage $corner clock latency $early to $late, setup skew $setup_skew (ps)"
}

# Count cells, buffers and the tree
set cells 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
  incr cells
  if { [string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] } { incr clock_buffers }
  if { [string match hold* [$inst getName]] } { incr hold_buffers }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
puts $summary "  \"cells\": $cells, \"clock_buffers\": $clock_buffers, \"hold_buffers\": $hold_buffers\n}"
close $summary
puts "stage report: $stage cells $cells, clock buffers $clock_buffers, hold buffers $hold_buffers"
