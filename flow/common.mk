# Flow settings shared by both levels
# PROJECT_ROOT and LEVEL_BUILD come from the project's Makefile.

export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Threads, pinned so that runs repeat
export NUM_CORES = 8

# Libraries
# Setup is judged at the slow corner. LVT comes first, so flops, taps, ties and the tree's
# buffers are LVT, and RVT serves the rest. SLVT stays out, because setup repair with it
# made 30% of the partition's cells SLVT, over the limit that scripts/check_vt_share.py holds.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Floorplan
export FLOORPLAN_DIR = $(LEVEL_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export SCAN_ENABLE_NET = scan_en
export SCAN_EXCLUDE = *sync_stage*
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_PDN_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
