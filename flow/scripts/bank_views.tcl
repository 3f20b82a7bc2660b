# Partition timing view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb $::env(VIEW_SDC)
estimate_parasitics -placement

# Leave the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
puts "bank views: wrote $::env(DESIGN_NAME)_$::env(CORNER).lib"

# Write the outline once, with the slow view
if { $::env(CORNER) eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  puts "bank views: wrote $::env(DESIGN_NAME).lef"
}
