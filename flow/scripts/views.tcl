# Partition views

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_SOURCE)
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
load_design $stage.odb views.sdc
set_propagated_clock [all_clocks]

# Take the wires from extraction once routed, else from the placement estimate
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Read the budgets again against this corner's tree
# The SDC has no set_driving_cell lines, because the model would count the clock port's
# driver into every arc and the top would read hold from the partition too well.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/views.sdc
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner, alone in its session
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "views: $::env(DESIGN_NAME)_$corner.lib from $stage, setup WNS [format %.1f [worst_slack -max]],\
  hold WNS [format %.1f [worst_slack -min]] (ps)"

# Record where the registers take the clock, which the top pads its own registers to meet
set latency [mean_clock_arrival clk]
if { $latency <= 0 } {
  error "views: no register clock arrival at $corner"
}
set file [open $views/$::env(DESIGN_NAME)_$corner.latency w]
puts $file [format %.1f $latency]
close $file
puts "views: registers take clk at a mean of [format %.1f $latency] ps ($corner)"

# Write the corner-free views once
if { $corner eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
  write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc
  if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
    file copy -force $::env(RESULTS_DIR)/$stage.spef $views/$::env(DESIGN_NAME).spef
  }
  puts "views: $::env(DESIGN_NAME).lef, .v, .sdc[expr { [file exists $views/$::env(DESIGN_NAME).spef] ? " and .spef" : "" }] from $stage"
}
