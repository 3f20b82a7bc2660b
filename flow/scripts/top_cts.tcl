# Top clock stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Clear a strip along u_bank0's west edge of cells
# Its 2,896 lane pins stand about 15 to the micron there, and with the top's cells packed up to
# the edge, global routing overflowed at the pin field (run 103). The blockage binds placement
# only, so the wires still use the strip. It stops a micron short of the rows' ends, which
# hold fixed end caps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge [[$block findInst u_bank0] getBBox]
set row_end 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= [$edge xMin] && [$box yMin] >= [$edge yMin] } { set row_end [expr { max($row_end, [$box xMax]) }] }
}
odb::dbBlockage_create $block [expr { $row_end - 5 * $dbu }] [$edge yMin] [expr { $row_end - $dbu }] [$edge yMax]
detailed_placement

# Estimate clock wires as M5, where the tree is routed, not by the platform's far higher figure
set_wire_rc -clock -layer M5

# Tie the partitions' unused inputs from the ends of the channels
source $::env(FLOW_SCRIPTS)/top_tie_pins.tcl

# Lay the spine and the partition taps
source $::env(FLOW_SCRIPTS)/clock_spine.tcl

# Build the trees behind the top's clock gates, then the tree below the top's tap and the
# one on apb_pclk. The tap's tree is built second, so that it is balanced against the gated
# trees below its sinks.
set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set cts_args [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none]
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_args
clock_tree_synthesis -clk_nets {clk_tap_top_net apb_pclk} {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the top's tap until its registers meet the partition pins
source $::env(FLOW_SCRIPTS)/top_tap_pad.tcl

# Take the port budgets from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl
report_clock_arrivals "tree built"

# Repair setup, then hold at both corners, and legalize
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals "repaired"
puts "top clock stage: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
file copy -force $::env(RESULTS_DIR)/4_1_cts.odb $::env(RESULTS_DIR)/4_cts.odb
