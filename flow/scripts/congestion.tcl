# Congestion at placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports

# Route globally on the placed cells and keep only the report
# The overflow that remains after the congestion iterations tells whether the floorplan
# leaves room for the wires, before any clock tree is built.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/3_place.congestion.rpt
