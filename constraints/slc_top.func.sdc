# Top level, functional mode

# Create the main clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Create the register port clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 21 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# Count the port budgets from the registers' clock in synthesis as well
if {![info exists ::env(SIGNOFF_MODE)]} {
  # Synthesis takes the port delays of a clock without a latency from its source, so that
  # every input arrives the estimated depth of the tree early, and it left the reads taken
  # at the pins seven gates deep (run 064). The budgets count from the mean arrival at the
  # registers, as the ideal clocks of placement do.
  set_clock_latency 0 [get_clocks {clk apb_pclk}]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the writeback buffer harder because its Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 5 [get_ports {axi_* apb_*} -filter "direction == output"]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Budget the upstream ports
set upstream_in [get_ports {up0_* up1_*} -filter "direction == input"]
set upstream_out [get_ports {up0_* up1_*} -filter "direction == output"]
set_input_delay {*}$outside -max 390 $upstream_in
set_input_delay {*}$outside -min 0 $upstream_in
set_output_delay {*}$outside -max 390 $upstream_out
set_output_delay {*}$outside -min 0 $upstream_out

# Budget the snoop channel
set_input_delay {*}$outside -max 320 [get_ports snp_ready]
set_input_delay {*}$outside -min 0 [get_ports snp_ready]
set_output_delay {*}$outside -max 320 [get_ports {snp_valid snp_payload*}]
set_output_delay {*}$outside -min 0 [get_ports {snp_valid snp_payload*}]

# Budget the memory port
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 250 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 250 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Budget the register port
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Budget the chains, eighteen on clk and one on apb_pclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 285.6 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 285.6 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]

# Release the partitions' chains from setup in func
set bank_scan_in {}
set bank_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend bank_scan_in [get_ports "scan_in\[$chain\]"]
  lappend bank_scan_out [get_ports "scan_out\[$chain\]"]
}
# Chains 0 to 15 run from the west end to pins on each partition's south edge, up to 1 mm
# away. Their data moves only while scan_en is high, which the shift mode times at 10 ns, and
# in func the scan muxes hold their functional inputs, so the equivalence proof with scan_en
# at 0 shows that these ports reach no register. Hold stays checked.
set_false_path -setup -from $bank_scan_in
# The partitions' scan outputs change only in shift for the same reason.
set_false_path -setup -to $bank_scan_out

# Budget the test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 285.6 $test_controls
set_input_delay {*}$outside -min 0 $test_controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold both low in sign-off, as in functional operation, so that the reset bypass and the
  # scan muxes select their functional inputs.
  set_case_analysis 0 $test_controls
} else {
  # Leave both free in the flow so that placement and repair see the shift paths. They reach
  # registers of both clocks, so each register samples them against its own clock.
  set_input_delay {*}$apb_outside -max 4000 -add_delay $test_controls
  set_input_delay {*}$apb_outside -min 0 -add_delay $test_controls
  # A launch on clk into an apb_pclk register is no real path, because both controls are static.
  set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks apb_pclk]
  # Nor is a launch on apb_pclk into a clk register.
  set_false_path -from [get_clocks apb_pclk] -through $test_controls -to [get_clocks clk]
  # They change only in test, where clk runs at 10 ns, so they have 14 clk periods to settle.
  set_multicycle_path 14 -setup -from $test_controls -to [get_clocks clk]
  # Keep their hold check at the launching edge.
  set_multicycle_path 13 -hold -from $test_controls -to [get_clocks clk]
}

# Find the handshake registers
set strobe_first_stages [get_pins {*u_request_sync*sync_stage1*/D *u_acknowledge_sync*sync_stage1*/D}]
set held_access [get_pins {*request_write*/CLK *request_addr*/CLK *request_wdata*/CLK}]
set held_response [get_pins {*response_rdata*/CLK *response_error*/CLK}]

# Bound the request and acknowledge into their synchronizers to one clk period.
set_max_delay 714 -ignore_clock_latency -to $strobe_first_stages
# A synchronizer's first stage has no hold relation to the launching clock.
set_false_path -hold -to $strobe_first_stages
# The access is held from the edge that raises the request, and clk reads it only after the
# second edge of the synchronizer, so it must settle within two clk periods.
set_max_delay 1428 -ignore_clock_latency -from $held_access -to [get_clocks clk]
# The held access does not change while clk reads it, so it has no hold relation.
set_false_path -hold -from $held_access -to [get_clocks clk]
# The response is held from the edge that raises the acknowledge, and apb_pclk reads it two
# of its own edges later, so two clk periods bound it with room to spare.
set_max_delay 1428 -ignore_clock_latency -from $held_response -to [get_clocks apb_pclk]
# The held response does not change while apb_pclk reads it, so it has no hold relation.
set_false_path -hold -from $held_response -to [get_clocks apb_pclk]

# Bound the crossing by clock in the flow as well
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The flow's scan swap rebuilds every flop after it has read this file, which drops the
  # exceptions on register pins above, so bound all access paths into clk alike.
  set_max_delay 1428 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  # Drop their hold check alike.
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
  # Bound all response paths into apb_pclk alike.
  set_max_delay 1428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  # Drop their hold check alike.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
}

# Find the resets
set resets [get_ports {rst_n apb_presetn}]

# Bound each asynchronous reset to its reset synchronizer and, in test mode, to its bypass.
set_max_delay 714 -ignore_clock_latency -from $resets
# The resets are asserted at any time and released through the synchronizers, so they
# have no hold relation.
set_false_path -hold -from $resets
