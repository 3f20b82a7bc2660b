# Top level

export DESIGN_NAME = slc_top
export DESIGN_NICKNAME = slc_top
include $(PROJECT_ROOT)/flow/common.mk

# Constraints and wire parasitics
export SDC_FILE = $(TOP_SDC)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc_top.tcl

# Macros: the writeback buffer and the partition's abstract, timed by its slow view
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(BANK_ABSTRACT)/slc_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(BANK_ABSTRACT)/slc_bank_WC.lib

# Floorplan
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export MACRO_PLACE_HALO = 2 2
# The channels between partitions carry no rows.
export ROW_MIN_WIDTH = 6

# Placement
export PLACE_DENSITY = 0.60
# Placement and repair may use SLVT here. The top's paths start at the partitions' late
# outputs and at inputs with 55% of the period outside, and its share of SLVT stays far
# below the limit, unlike the partition's.
export ASAP7_USE_VT = LVT RVT SLVT
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/top_repair.tcl

# Routing: signals up to M7, supply on M7 to M9
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
