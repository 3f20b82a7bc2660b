# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area as signoff does: no fill, decap or tap in the cell figures
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match TAPCELL* [$master getName]] } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match DFF* [$master getName]] } { incr flops }
    if { [string match SDF* [$master getName]] } { incr scan_flops }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

# Write the worst setup endpoints with their start and logic depth, one path each
# The search returns the count for each path group, so the ends of all groups are sorted
# and cut to the count. Cells between the two registers are counted, buffers and inverters
# apart.
proc write_endpoints { file count } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    lappend ends [list [$path_end slack] $path_end]
  }
  set out [open $file w]
  puts $out "slack_ps\tendpoint\tstartpoint\tlogic\trepeaters"
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr { $count - 1 }]] {
    set path_end [lindex $item 1]
    set pins [[$path_end path] pins]
    set start [$path_end startpoint]
    set end_pin [lindex $pins 0]
    set end_inst [$end_pin instance]
    set start_inst [$start instance]
    set seen {}
    set logic 0
    set repeaters 0
    foreach pin $pins {
      if { $pin eq $start } { break }
      set inst [$pin instance]
      if { $inst eq "NULL" || $inst eq $end_inst || $inst eq $start_inst || [dict exists $seen $inst] } { continue }
      dict set seen $inst 1
      set cell [get_name [$inst cell]]
      if { $cell eq $::env(DESIGN_NAME) } { continue }
      if { [regexp {^(BUF|INV|HB|CKINV)} $cell] } { incr repeaters } else { incr logic }
    }
    puts $out [format "%.1f\t%s\t%s\t%d\t%d" [expr { [$path_end slack] * 1e12 }] \
      [get_full_name $end_pin] [get_full_name $start] $logic $repeaters]
  }
  close $out
}

# Time the placed design with estimated wires
set timed [expr { [string index $stage 0] >= 3 }]
if { $timed } {
  estimate_parasitics -placement
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} > $reports/$stage.setup.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $reports/$stage.setup_ends.rpt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap input fanout} > $reports/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  write_endpoints $reports/$stage.endpoints.tsv 200
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
} else {
  set wns ""
  set tns ""
  set hold ""
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } { puts "stage report: $net grid: $message" }
}

write_def $::env(RESULTS_DIR)/$stage.def

# Write the summary
set summary [open $reports/$stage.json w]
puts $summary "{"
puts $summary "  \"design\": \"$::env(DESIGN_NAME)\", \"stage\": \"$stage\","
puts $summary "  \"cells\": $cells, \"flops\": $flops, \"scan_flops\": $scan_flops, \"taps\": $taps,"
puts $summary "  \"cell_area_um2\": [format %.1f $cell_area], \"macro_area_um2\": [format %.1f $macro_area],"
puts $summary "  \"core_area_um2\": [format %.1f $core_area], \"utilization_pct\": [format %.2f $utilization],"
if { $timed } {
  puts $summary "  \"wns_ps\": [format %.1f $wns], \"tns_ps\": [format %.1f $tns], \"hold_ps\": [format %.1f $hold]"
} else {
  puts $summary "  \"wns_ps\": null, \"tns_ps\": null, \"hold_ps\": null"
}
puts $summary "}"
close $summary
puts "stage report: $stage cells $cells, flops $flops, scan flops $scan_flops, utilization [format %.2f $utilization]%"
if { $timed } { puts "stage report: $stage setup WNS $wns TNS $tns, hold WNS $hold (ps)" }
