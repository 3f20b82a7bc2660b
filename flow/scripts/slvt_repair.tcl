# Setup repair with SLVT

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# Free the SLVT cells for the paths that still miss
# Placement and its first repair see LVT and RVT only. Were SLVT free from the start, repair
# would take it on paths that meet anyway, and a third of the cells would end up SLVT.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
