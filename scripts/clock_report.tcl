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
  if { ![string is double -strict $arrival] || abs($arrival) >= 1e20 } {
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

# Count each level's registers and those that any clock reaches
# A register that no clock reaches sits behind a cell that stops the clock, and its arrival
# would be missing from the insertion and skew below.
foreach level [concat top $banks] {
  set registers($level) 0
  set reached($level) 0
  set other($level) 0
  set cut($level) {}
}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set level [lindex [split $name /] 0]
  if { $level ni $banks } {
    set level top
  }
  incr registers($level)
  set register_level($name) $level
}
foreach pin $clock_pins {
  set clocked([get_full_name [get_cells -of_objects $pin]]) clk
}
foreach clock [get_clocks -quiet *] {
  if { [get_name $clock] eq "clk" } {
    continue
  }
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { ![info exists clocked($cell)] } {
      set clocked($cell) [get_name $clock]
    }
  }
}
foreach { name level } [array get register_level] {
  if { ![info exists clocked($name)] } {
    lappend cut($level) $name
  } elseif { $clocked($name) eq "clk" } {
    incr reached($level)
  } else {
    incr other($level)
  }
}

# Name the first cell ahead of a register's clock pin that is not a buffer or an inverter
proc clock_driver { register } {
  set pin [get_pins -quiet $register/CLK]
  for { set depth 0 } { $depth < 64 && [llength $pin] == 1 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if { $driver eq "" } {
      return "no cell, from net [get_full_name $net]"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return "[get_full_name $cell] ($master)"
    }
    set pin [get_pins -quiet [get_full_name $cell]/A]
  }
  return "a chain of buffers that could not be followed"
}

# Report each level, then both
# Arrivals are the rising edge's latest, with the constraints' late derate, from the clk port.
set failures 0
set overall_min ""
set overall_max ""
foreach level [concat top $banks] {
  set missing [llength $cut($level)]
  puts [format "%s: %s %s %-7s %6d registers, %6d reached by clk, %4d by other clocks, %5d by none" $flat_tag \
          [expr { $missing == 0 ? "pass" : "FAIL" }] $corner $level $registers($level) $reached($level) $other($level) $missing]
  if { $missing > 0 } {
    set examples [lrange [lsort $cut($level)] 0 2]
    puts "$flat_tag: FAIL $corner $level has $missing registers that no clock reaches, such as [join $examples {, }]"
    foreach register $examples {
      puts "$flat_tag: note $corner $register takes its clock from [clock_driver $register]"
    }
    incr failures
  }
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
