# Clock tree preparation

set block [ord::get_db_block]

# Price the tree's wires at M5, on which its trunks run
# The platform's clock estimate is 51 ohm/um, near three times M5's, and the tree built on
# it comes out deeper than it needs to be.
set_wire_rc -clock -layer M5

# Collect the nets of the register and clock gate clock pins
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDF|DFF|ICG)} $master] } { continue }
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" } { dict set clock_nets [$net getName] 1 }
}

# Take the macros' clock pins off their nets until the tree stands
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, and hold repair then pads every macro input. They are hung on the register
# tree after it is built.
set ::cts_macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![dict exists $clock_nets [$net getName]] } { continue }
    lappend ::cts_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::cts_macro_pins] macro clock pins held off the tree"

# Create the clock rule at twice the width and spacing
create_ndr -name clock_double -width *2 -spacing *2
