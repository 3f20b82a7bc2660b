# Clock arrival report

source /opt/signoff/sdc.tcl

# Read the early and late arrival of the rising clk edge at a pin, in ps
proc clock_pin_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "clock arrivals: no rising clk edge at $pin"
  }
  return [list $early $late]
}

proc clock_pin_mean { pin scene } {
  lassign [clock_pin_arrival $pin $scene] early late
  return [expr { ($early + $late) / 2 }]
}

proc clock_scenes { } {
  return [lmap scene [sta::scenes] { $scene name }]
}

# Print each partition pin's arrival, their spread and the top's registers, by corner
# Arrivals are the midpoint of early and late, as sign-off counts them, with late in brackets.
proc report_clock_arrivals { label } {
  set ::clock_tree_built 1
  set registers [::clock_arrival::sinks clk]
  foreach scene [clock_scenes] {
    set line {}
    set means {}
    for { set bank 0 } { $bank < 4 } { incr bank } {
      lassign [clock_pin_arrival u_bank$bank/clk $scene] early late
      set mean [expr { ($early + $late) / 2 }]
      lappend means $mean
      lappend line [format "bank%d %.1f (%.1f)" $bank $mean $late]
    }
    set spread [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
    set top "no registers"
    if { [dict exists $registers $scene] } {
      set times [dict values [dict get $registers $scene]]
      set top [format "top registers %.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [::clock_arrival::mean [dict get $registers $scene]]]
    }
    puts "clock arrivals: $label, $scene: [join $line {, }]; spread [format %.1f $spread]; $top (ps)"
  }
}
