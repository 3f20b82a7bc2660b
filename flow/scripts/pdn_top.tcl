# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M7 to M9 mesh
# M7 takes the rails by stacked vias, so M3 to M6 carry no straps at this level.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# Keep the rail stacks to two cuts, with their M3 to M6 landings on tracks. A stack stands
# on every rail under each M7 strap, and at the strap's full width the stacks took the
# global router's M3 and M5 capacity in every strap column, where all the top's overflow
# stood (run 203).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts, which the deck's wire check fails at the default pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps
# Space the M6 to M7 cuts, which break V6 spacing at the default pitch.
set partitions {}
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } { continue }
  if { [string match fake* [$master getName]] } {
    lappend buffers [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Reach the buffer macros' M4 supply pins through M5 and M6 straps of their own
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells [lsort -unique $buffers] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
