# Lane bus report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

# Read the stage's parasitics, or estimate from the global routes
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef -corner $corner $spef
  set wires extracted
} else {
  estimate_parasitics -global_routing
  set wires "global routes"
}

# Sum a net's routed wire length by layer
proc layer_lengths { net lengths_name } {
  upvar $lengths_name lengths
  set wire [$net getWire]
  if { $wire eq "NULL" } { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getLayer] getName]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [$decoder getPoint]
      if { [llength $last] } {
        set length [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        dict incr lengths $layer $length
      }
      set last $point
    }
  }
  return 1
}

# Report each bus: layers of its nets, repeaters and the worst stage on its worst bit
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(BUS_PLAN_REPORT) w]
puts $report "bus\tdirection\tbits\tlayers_um\trepeaters\tworst_stage_ps\tstage_from\tpath_ps\tslack_ps"
foreach bus $::env(BUS_PLAN_BUSES) {
  set ports [get_ports -quiet ${bus}*]
  if { [llength $ports] == 0 } {
    puts "bus plan: FAIL $bus matches no port"
    exit 1
  }
  set direction [get_property [lindex $ports 0] direction]

  # Follow each bit from its port through the repeaters to the station register
  set lengths [dict create]
  foreach port $ports {
    set net [$block findNet [get_full_name $port]]
    while { $net ne "NULL" } {
      layer_lengths $net lengths
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm getIoType] eq "OUTPUT" && $direction eq "output" || [$iterm getIoType] eq "INPUT" && $direction eq "input" } {
          if { [string match lane_repeater* [$inst getName]] || [regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
            foreach other [$inst getITerms] {
              if { [$other getIoType] ne [$iterm getIoType] && [$other getSigType] eq "SIGNAL" } { set next [$other getNet] }
            }
          }
        }
      }
      set net $next
    }
  }
  set layer_text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend layer_text [format "%s:%.0f" $layer [expr { double([dict get $lengths $layer]) / $dbu }]]
  }

  # Walk the worst path and time each stage between cell inputs
  if { $direction eq "output" } {
    set paths [find_timing_paths -path_delay max -to $ports -group_path_count 1 -corner $corner]
  } else {
    set paths [find_timing_paths -path_delay max -from $ports -group_path_count 1 -corner $corner]
  }
  if { [llength $paths] == 0 } {
    puts "bus plan: FAIL $bus has no timed path"
    exit 1
  }
  set path [lindex $paths 0]
  set repeaters 0
  set worst 0.0
  set worst_from ""
  set previous_time ""
  set previous_pin ""
  set start_time ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if { $start_time eq "" } { set start_time $time }
    set name [get_full_name $pin]
    if { [get_property $pin is_port] || [get_property $pin direction] eq "input" } {
      if { $previous_time ne "" && $time - $previous_time > $worst } {
        set worst [expr { $time - $previous_time }]
        set worst_from $previous_pin
      }
      set previous_time $time
      set previous_pin $name
      if { [string match lane_repeater* $name] } { incr repeaters }
    }
  }
  set path_time [expr { $previous_time - $start_time }]
  puts $report [format "%s\t%s\t%d\t%s\t%d\t%.1f\t%s\t%.1f\t%.1f" $bus $direction [llength $ports] [join $layer_text " "] \
    $repeaters $worst $worst_from $path_time [get_property $path slack]]
  puts [format "bus plan: %-16s %3d bits, %2d repeaters on the worst bit, worst stage %6.1f ps, path %6.1f ps, slack %6.1f ps" \
    $bus [llength $ports] $repeaters $worst $path_time [get_property $path slack]]
}
close $report
puts "bus plan: $corner, $wires, wrote $::env(BUS_PLAN_REPORT)"
