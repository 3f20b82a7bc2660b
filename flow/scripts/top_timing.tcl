# Top routed timing, one corner a session

# Read the layout without the flow's written constraints, which name the slow library
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Extract the routed wires
# A layout with shorts is still extracted, so that its timing can be read, and says so.
if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
  puts "top timing: extraction stopped ($message), extracted again with the faults kept"
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
}
set spef $::env(RESULTS_DIR)/6_final.[string tolower $::env(CORNERS)].spef
write_spef $spef
read_spef $spef

# Read the committed constraints against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
report_clock_arrivals routed

set corner [string tolower $::env(CORNERS)]
report_net clk_spine_3_net
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/6_final.$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/6_final.$corner.hold.rpt
report_clock_skew -digits 1 > $reports/6_final.$corner.skew.rpt
puts [format "top timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
