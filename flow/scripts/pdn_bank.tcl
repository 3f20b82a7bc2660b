# Bank power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid on M1, M2, M5 and M6, with the supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Start the M5 straps a few microns inside the side edges, since their via stacks would
# otherwise take half of the M4 tracks that the lane pins use.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(BANK_M5_OFFSET)
# Keep the M6 straps narrow and sparse, because M6 is the only horizontal layer over the macro
# rows and the lanes need its tracks. The top feeds them from M7 every 10.8 um, and the M5
# straps run no further than 5.4 um to the nearest one.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros' M4 supply pins from the core's M5 straps, which cross every macro
# at least once per net. Straps of the macros' own shadow the core's and leave rails
# without a way up.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } { lappend masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
