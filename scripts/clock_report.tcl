# Clock insertion and skew of both levels

set flat_tag clock_report
source [file dirname [info script]]/flat_design.tcl

set insertion_limit [flat_setting CLOCK_INSERTION_LIMIT 650]
set skew_limit [flat_setting CLOCK_SKEW_LIMIT 120]

# Collect the register clock pins of clk by level
set clock_pins [all_registers -clock_pins -clock [get_clocks clk]]
if { [llength $clock_pins] == 0 } {
  flat_fail "clk reaches no register clock pin"
}
foreach level [concat top $banks] {
  set earliest($level) ""
  set latest($level) ""
  set pins($level) 0
  set unclocked($level) 0
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if { $level ni $banks } {
    set level top
  }
  incr pins($level)
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival >= 1e20 } {
    incr unclocked($level)
    continue
  }
  if { $earliest($level) eq "" || $arrival < $earliest($level) } {
    set earliest($level) $arrival
  }
  if { $latest($level) eq "" || $arrival > $latest($level) } {
    set latest($level) $arrival
    set latest_pin($level) $name
  }
}

# Report each level, then both
# Arrivals are the rising edge's latest, with the constraints' late derate, from the clk port.
set failures 0
set overall_min ""
set overall_max ""
foreach level [concat top $banks] {
  if { $pins($level) == 0 } {
    puts "$flat_tag: FAIL $corner $level has no register clocked by clk"
    incr failures
    continue
  }
  if { $unclocked($level) > 0 } {
    puts "$flat_tag: FAIL $corner $level has $unclocked($level) of $pins($level) register clock pins with no arrival of clk"
    incr failures
  }
  if { $latest($level) eq "" } {
    continue
  }
  puts [format "%s: %s %-7s %6d clock pins, insertion %7.1f to %7.1f ps, latest at %s" $flat_tag $corner $level \
          $pins($level) $earliest($level) $latest($level) $latest_pin($level)]
  if { $overall_min eq "" || $earliest($level) < $overall_min } {
    set overall_min $earliest($level)
  }
  if { $overall_max eq "" || $latest($level) > $overall_max } {
    set overall_max $latest($level)
  }
}
if { $overall_max eq "" } {
  flat_fail "$corner no register clock pin has an arrival of clk"
}
set skew [expr { $overall_max - $overall_min }]
set insertion_verdict [expr { $overall_max <= $insertion_limit ? "pass" : "FAIL" }]
set skew_verdict [expr { $skew <= $skew_limit ? "pass" : "FAIL" }]
puts [format "%s: %s %s insertion %.1f ps, limit %s ps" $flat_tag $insertion_verdict $corner $overall_max $insertion_limit]
puts [format "%s: %s %s skew %.1f ps over %d clock pins, limit %s ps" $flat_tag $skew_verdict $corner $skew \
        [llength $clock_pins] $skew_limit]
if { $insertion_verdict ne "pass" } {
  incr failures
}
if { $skew_verdict ne "pass" } {
  incr failures
}

# Show the timer's skew between related registers
report_clock_skew -clock [get_clocks clk] -digits 1

if { $failures > 0 } {
  puts "$flat_tag: $corner failed $failures checks"
  exit 1
}
puts "$flat_tag: $corner passed"
exit 0
