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

# Routing: signals up to M6, which also holds the supply pins
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
