# Top hand-off views, one corner a session

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
file mkdir $views

# Read the corner's libraries and the final layout
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
source $::env(HANDOFF_RC)

# Take the flow's extracted wires, or extract them as the top's routed timing does
# The flow times the top at SS and FF only, so the TT session writes its own SPEF from
# the kit's one set of extraction rules.
set spef $::env(HANDOFF_SPEF)
if { [file exists $spef] && [file size $spef] > 0 } {
  puts "handoff views: $corner wires from $spef"
} else {
  define_process_corner -ext_model_index 0 X
  if { [catch { extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES) } message] } {
    puts "handoff views: extraction stopped ($message), extracted again with the faults kept"
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES) -allow_connection_faults
  }
  write_spef $spef
  puts "handoff views: $corner wires extracted into $spef"
}
read_spef $spef

# Read the constraints against the built tree
# The SDC has no set_driving_cell lines, because the model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view of this corner, alone in its session
write_timing_model -library_name slc_top_$corner $views/slc_top_$corner.lib
puts [format "handoff views: slc_top_%s.lib, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract once
if { $::env(HANDOFF_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff views: [file tail $::env(HANDOFF_LEF)] from [file tail $::env(HANDOFF_ODB)]"
}
