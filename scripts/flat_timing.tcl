# Flat timing of both levels

set flat_tag flat_timing
source [file dirname [info script]]/flat_design.tcl

# Keep clocks ideal on a placed design
# Before the clock tree the clk net is one wire to every register, and its propagated
# arrival would swamp every path.
if { [flat_setting FLAT_IDEAL_CLOCKS 0] } {
  unset_propagated_clock [all_clocks]
  puts "$flat_tag: clocks ideal"
}

# Fail on registers that no clock times
# A register that no clock reaches has no checks at all, and OpenSTA gives no arrival behind a
# clock gate whose enable or test enable is held at 1, as the test controls are in shift.
set failures 0
set registers [all_registers -cells]
set clocked 0
set untimed {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  incr clocked
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) >= 1e20 } {
    lappend untimed [get_full_name $pin]
  }
}
set unclocked [expr { [llength $registers] - $clocked }]
puts "$flat_tag: $mode $corner [llength $registers] registers, $clocked clock pins reached, [llength $untimed] of them without an arrival"
if { $unclocked > 0 } {
  puts "$flat_tag: FAIL $mode $corner $unclocked registers are reached by no clock"
  incr failures
}
if { [llength $untimed] > 0 } {
  puts "$flat_tag: FAIL $mode $corner [llength $untimed] register clock pins have no clock arrival, such as [join [lrange $untimed 0 2] {, }]"
  incr failures
}

# Worst setup and hold of the whole
foreach { check delay } {setup max hold min} {
  set slack [worst_slack -$delay]
  if { ![string is double -strict $slack] || abs($slack) >= 1e20 } {
    puts "$flat_tag: FAIL $mode $corner $check has no timed path"
    incr failures
    continue
  }
  set verdict [expr { $slack >= 0 ? "pass" : "FAIL" }]
  puts [format "%s: %s %s %s worst %s slack %.1f ps" $flat_tag $verdict $mode $corner $check $slack]
  if { $slack < 0 } {
    incr failures
    report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# Hold across each station hop, eastbound and westbound
foreach west {u_bank0 u_bank1 u_bank2} east {u_bank1 u_bank2 u_bank3} {
  foreach { direction from to } [list east $west/eo_* $east/wi_* west $east/wo_* $west/ei_*] {
    set from_pins [get_pins -quiet $from]
    set to_pins [get_pins -quiet $to]
    if { [llength $from_pins] == 0 || [llength $to_pins] == 0 } {
      puts "$flat_tag: FAIL $mode $corner hop $from to $to has no pins"
      incr failures
      continue
    }
    set paths [find_timing_paths -path_delay min -through $from_pins -through $to_pins -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "$flat_tag: FAIL $mode $corner hop $from to $to has no timed path"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set verdict [expr { $slack >= 0 ? "pass" : "FAIL" }]
    puts [format "%s: %s %s %s hop %-14s to %-14s hold slack %7.1f ps, %s to %s" $flat_tag $verdict $mode $corner \
            $from $to $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if { $slack < 0 } {
      incr failures
    }
  }
}

if { $failures > 0 } {
  puts "$flat_tag: $mode $corner failed $failures checks"
  exit 1
}
puts "$flat_tag: $mode $corner passed"
exit 0
