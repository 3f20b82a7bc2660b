# Bank partition

export DESIGN_NAME = slc_bank
export DESIGN_NICKNAME = slc_bank
include $(PROJECT_ROOT)/flow/common.mk

# Constraints
export SDC_FILE = $(BANK_SDC)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
export PORT_LIMITS = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_bank.tcl
# Soft keep-out around each macro for pin access and the hold buffers at the macro inputs;
# the default of 10 um left the cells 85% of the free rows.
export MACRO_PLACE_HALO = 4 4
export ROW_MIN_WIDTH = 4

# Placement
export PLACE_DENSITY = 0.62

# Corners of the later stages
# The Makefile's clock tree, routing and finish targets set CORNERS = slow fast, so that hold
# is repaired at both ends while placement stays at the slow corner alone. The macros have a
# typical view only, which both corners take.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LEVEL_SDC = $(BANK_SDC)

# Clock tree
# The two largest buffers drive the trunk from the south-edge pin across the 270 um height,
# which took 36 ps off the insertion delay against a tree of BUFx12 and smaller.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                      BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Keep 10 ps of hold in hand, since hold inside the partition reads 4 to 6 ps worse in flat
# timing at the top than alone.
export HOLD_SLACK_MARGIN = 10

# Routing: signals up to M6, which also holds the supply pins
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
# Global routing stops on overflow, so that no detailed routing starts from it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
