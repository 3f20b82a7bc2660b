# Top clock and hold ECO

# Read the routed top against the committed constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl

set block [ord::get_db_block]
set scenes [clock_scenes]

# Extract the routed wires
proc extract_routed { } {
  if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
    puts "top eco: extraction stopped ($message), extracted again with the faults kept"
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  }
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_spef $::env(RESULTS_DIR)/6_eco.spef
}
extract_routed
report_clock_arrivals "routed"
puts [format "top eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Note every cell's place and master, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# Follow a clock pin back to the spine: the stages that drive only this path, nearest the spine first
proc own_stages { pin } {
  set stages {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { break }
    set stages [linsert $stages 0 $driver]
    set net [[$driver findITerm A] getNet]
    if { [llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0 } { break }
  }
  return $stages
}

proc free_stages { stages } {
  foreach inst $stages {
    lappend ::held [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      lappend ::held [list $net [$net isDoNotTouch]]
      $net setDoNotTouch 0
    }
  }
}

proc hold_stages { } {
  foreach entry [lreverse $::held] {
    lassign $entry object value
    if { [catch { $object setDoNotTouch $value }] } { continue }
  }
  set ::held {}
}

# Swap a stage to another flavor of its cell
proc set_flavor { inst flavor } {
  set name [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $name _$flavor name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

# List the flavor choices, the first k stages in RVT or in SLVT and the rest in LVT
proc flavor_options { count } {
  set options [list [lrepeat $count L]]
  foreach flavor { R SL } {
    for { set k 1 } { $k <= $count } { incr k } {
      lappend options [concat [lrepeat $k $flavor] [lrepeat [expr { $count - $k }] L]]
    }
  }
  return $options
}

# Bypass the turnaround pair of a pad chain, or restore it
# The pads run out along the spine and back, so the middle two stages are the far ones. The
# stage after them takes the net before them, which lies at the same node.
proc turnaround { stages } {
  set pads [expr { [llength $stages] - 1 }]
  if { $pads < 2 } { return {} }
  set first [expr { $pads / 2 - 1 }]
  return [lrange $stages $first [expr { $first + 1 }]]
}

proc bypass { stages cut } {
  set pair [turnaround $stages]
  set after [lindex $stages [expr { [lsearch -exact $stages [lindex $pair 1]] + 1 }]]
  set input [$after findITerm A]
  $input disconnect
  if { $cut } {
    $input connect [[[lindex $pair 0] findITerm A] getNet]
  } else {
    $input connect [[[lindex $pair 1] findITerm Y] getNet]
  }
}

proc kept_stages { stages cut } {
  if { !$cut } { return $stages }
  return [lmap inst $stages { if { [lsearch -exact [turnaround $stages] $inst] >= 0 } continue; set inst }]
}

# Measure a path's arrival at each corner over its options
# Each option is a cut (0 or 1) and a flavor list for the stages that remain.
proc measure_options { stages pin { cuts { 0 1 } } } {
  global scenes
  set results {}
  foreach cut $cuts {
    if { $cut && [llength [turnaround $stages]] == 0 } { continue }
    if { $cut } { bypass $stages 1 }
    set kept [kept_stages $stages $cut]
    foreach flavors [flavor_options [llength $kept]] {
      foreach inst $kept flavor $flavors { set_flavor $inst $flavor }
      set times [lmap scene $scenes { clock_pin_mean $pin $scene }]
      lappend results [list $cut $flavors $times]
    }
    foreach inst $kept { set_flavor $inst L }
    if { $cut } { bypass $stages 0 }
  }
  return $results
}

proc apply_option { stages option } {
  lassign $option cut flavors
  if { $cut } { bypass $stages 1 }
  foreach inst [kept_stages $stages $cut] flavor $flavors { set_flavor $inst $flavor }
}

# Gather the partition paths and the top's tap path
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "slc_bank" } { lappend banks [$inst getName] }
}
set banks [lsort $banks]
set last [lindex $banks end]
set paths [dict create]
foreach bank [lrange $banks 0 end-1] {
  dict set paths $bank [own_stages $bank/clk]
}
set top_stages [own_stages clk_tap_top/A]
lappend top_stages [$block findInst clk_tap_top]
set ::held {}
foreach stages [concat [dict values $paths] [list $top_stages]] { free_stages $stages }

proc pair_text { cuts option } {
  if { [llength $cuts] < 2 } { return "" }
  return [expr { [lindex $option 0] ? "pad pair cut, " : "pad pair kept, " }]
}

# Place the partition pins
# Every pin must arrive within the spine's band of bank 3's pin at both corners, here with a
# guard of 5 ps against the new wires. Within that, the westward hops between neighbors hold
# best when each pin comes a little before its east neighbor's at the fast corner, so the
# choice that gives the largest smallest such lead wins.
set band 25.0
set near [dict keys $paths]
proc choose_banks { cuts } {
  global paths near last scenes band
  set reference [lmap scene $scenes { clock_pin_mean $last/clk $scene }]
  set choices [dict create]
  foreach bank $near {
    set inside {}
    set options [measure_options [dict get $paths $bank] $bank/clk $cuts]
    foreach option $options {
      set fits 1
      foreach time [lindex $option 2] ref $reference {
        if { abs($time - $ref) > $band } { set fits 0 }
      }
      if { $fits } { lappend inside $option }
    }
    puts "top eco: $bank, [llength $options] options, [llength $inside] within $band ps of $last"
    dict set choices $bank [expr { [llength $inside] ? $inside : $options }]
  }

  # Search the combinations, scoring the smallest westward lead at the fast corner
  set fast [expr { [llength $scenes] - 1 }]
  set best ""
  set best_score -1e9
  foreach option0 [dict get $choices [lindex $near 0]] {
    foreach option1 [dict get $choices [lindex $near 1]] {
      foreach option2 [dict get $choices [lindex $near 2]] {
        set options [list $option0 $option1 $option2]
        set times [concat [lmap option $options { lindex $option 2 $fast }] [lindex $reference $fast]]
        set score 1e9
        for { set index 0 } { $index < 3 } { incr index } {
          set score [expr { min($score, [lindex $times [expr { $index + 1 }]] - [lindex $times $index]) }]
        }
        set worst 0
        foreach option $options {
          foreach time [lindex $option 2] ref $reference { set worst [expr { max($worst, abs($time - $ref)) }] }
        }
        if { $worst > $band } { set score [expr { -1000 - $worst }] }
        if { $score > $best_score } {
          set best_score $score
          set best $options
        }
      }
    }
  }
  foreach bank $near option $best {
    apply_option [dict get $paths $bank] $option
    puts "top eco: $bank [pair_text $cuts $option]stages [join [lindex $option 1] {}],\
      pin at [join [lmap time [lindex $option 2] { format %.1f $time }] { and }] ps"
  }
  puts [format "top eco: the smallest westward lead at the fast corner is %.1f ps" $best_score]
}

# Place the top's own registers
# They were padded to meet bank 3's registers, which lie the partition's latency behind its pin.
set latency [lmap file $::env(TOP_BANK_LATENCY_FILES) { string trim [read [open $file]] }]
proc top_register_mean { scene } {
  return [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] $scene]]
}
proc choose_top { cuts } {
  global top_stages scenes latency last
  set targets [lmap scene $scenes lat $latency { expr { [clock_pin_mean $last/clk $scene] + $lat } }]
  set best ""
  set best_error 1e9
  foreach option [measure_options $top_stages clk_tap_top/A $cuts] {
    apply_option $top_stages $option
    set error 0
    foreach scene $scenes target $targets {
      set error [expr { max($error, abs([top_register_mean $scene] - $target)) }]
    }
    if { $error < $best_error } {
      set best_error $error
      set best $option
    }
    foreach inst $top_stages { set_flavor $inst L }
    if { [lindex $option 0] } { bypass $top_stages 0 }
  }
  apply_option $top_stages $best
  puts [format "top eco: top tap %sstages %s, registers within %.1f ps of bank 3's" \
    [pair_text $cuts $best] [join [lindex $best 1] {}] $best_error]
}

choose_banks { 0 1 }
choose_top { 0 1 }
report_clock_arrivals "balanced"
puts [format "top eco: balanced, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Remove the cut pairs with their nets and wires
set changed {}
set removed 0
foreach stages [concat [dict values $paths] [list $top_stages]] {
  set pair [turnaround $stages]
  if { [llength $pair] == 0 } { continue }
  set after [lindex $stages [expr { [lsearch -exact $stages [lindex $pair 1]] + 1 }]]
  set net [[$after findITerm A] getNet]
  if { $net eq [[[lindex $pair 1] findITerm Y] getNet] } { continue }
  lappend changed $net
  foreach inst $pair {
    set out [[$inst findITerm Y] getNet]
    set ::held [lsearch -all -inline -not -index 0 -exact $::held $inst]
    set ::held [lsearch -all -inline -not -index 0 -exact $::held $out]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "top eco: $removed pad stages removed"

# Find the paths again without the removed stages
foreach bank $near { dict set paths $bank [own_stages $bank/clk] }
set top_stages [concat [own_stages clk_tap_top/A] [$block findInst clk_tap_top]]

# Repair the hold misses that remain, placing only the new and resized cells
repair_timing_helper -hold
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}
check_placement -verbose

# Take up the wires of every net whose cells are new, resized or moved
set added 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] location master
    # A cell that only changed flavor keeps its footprint and its wires
    regsub {_(L|R|SL)$} $master {} base
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} new_base
    if { $location eq [$inst getLocation] && $base eq $new_base } { continue }
  } else {
    incr added
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { lappend changed $net }
  }
}
set changed [lsort -unique $changed]
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
puts "top eco: $added cells added, $touched placed or changed, [llength $changed] nets to route again"

# Route the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] } { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] } { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "top eco: the design has unrouted nets"
}

# Trim the flavors once more on the new wires, with the cuts kept
extract_routed
choose_banks 0
choose_top 0
hold_stages
report_clock_arrivals "eco"
puts [format "top eco: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
