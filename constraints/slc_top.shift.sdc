# Top level, scan shift mode

# Create both shift clocks at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 21 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# Hold the scan enable and test mode high so that every chain shifts and the clock gates
# pass the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Budget the register port and its chain at 40% of apb_pclk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[18]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[18]}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Budget every other port and chain at 40% of clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set clk_in [concat [get_ports {up0_* up1_* snp_* axi_*} -filter "direction == input"] $clk_scan_in]
set clk_out [concat [get_ports {up0_* up1_* snp_* axi_*} -filter "direction == output"] $clk_scan_out]
set_input_delay {*}$outside -max 4000 $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max 4000 $clk_out
set_output_delay {*}$outside -min 0 $clk_out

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

# Find the resets
set resets [get_ports {rst_n apb_presetn}]

# Bound each reset to its reset synchronizer and to the bypass that test mode selects.
set_max_delay 714 -ignore_clock_latency -from $resets
# The resets are asserted at any time and released through the synchronizers, so they
# have no hold relation.
set_false_path -hold -from $resets
