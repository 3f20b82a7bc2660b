# Bank partition, functional mode

# Create the clock at the south-edge pin
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros harder because their Liberty has a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Drive and load the edges
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the own lane, launched with 40% of the period
set own_lane_in [get_ports wi_l0_*]
set_input_delay {*}$outside -max 285.6 $own_lane_in
set_input_delay {*}$outside -min 0 $own_lane_in

# Budget the foreign lanes into the edge stations, which take the last 35%
set station_in [get_ports {wi_l1_* wi_l2_* wi_l3_* ei_l0_* ei_l1_* ei_l2_*}]
set_input_delay {*}$outside -max 464.1 $station_in
set_input_delay {*}$outside -min 0 $station_in

# Budget the next bank's own lane, which keeps 60% for itself
set own_lane_out [get_ports eo_l0_*]
set_output_delay {*}$outside -max 428.4 $own_lane_out
set_output_delay {*}$outside -min 0 $own_lane_out

# Budget the lanes into the next station or the top's registers
set station_out [get_ports {eo_l1_* eo_l2_* wo_l0_* wo_l1_* wo_l2_* wo_l3_*}]
set_output_delay {*}$outside -max 249.9 $station_out
set_output_delay {*}$outside -min 0 $station_out

# Budget the test ports
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 285.6 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 285.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Hold or relax the test controls
set test_controls [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold both low in sign-off, as in functional operation. The flow leaves them free so that
  # placement and repair also see the shift paths.
  set_case_analysis 0 $test_controls
} else {
  # They change only in test, where clk runs at 10 ns, so they have 14 clk periods to settle.
  set_multicycle_path 14 -setup -from $test_controls
  # Keep their hold check at the launching edge.
  set_multicycle_path 13 -hold -from $test_controls
}
