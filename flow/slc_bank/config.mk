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
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/cell_choice.tcl
export PORT_LIMITS = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_bank.tcl
# Soft keep-out around each macro for pin access and the hold buffers at the macro inputs;
# the default of 10 um left the cells 85% of the free rows.
export MACRO_PLACE_HALO = 4 4
export ROW_MIN_WIDTH = 4

# Placement
export PLACE_DENSITY = 0.62
# Free SLVT for buffers and inverters alone, which make up the lane crossings and the long
# nets of the lookup logic. SLVT for every cell took 31% of the cells (run 025).
export ASAP7_USE_VT = LVT RVT SLVT
override DONT_USE_CELLS += A*_ASAP7_75t_SL C*_ASAP7_75t_SL D*_ASAP7_75t_SL F*_ASAP7_75t_SL H*_ASAP7_75t_SL \
  M*_ASAP7_75t_SL N*_ASAP7_75t_SL O*_ASAP7_75t_SL S*_ASAP7_75t_SL T*_ASAP7_75t_SL X*_ASAP7_75t_SL
# Plan the station crossings as chains of SLVT inverters about 60 um apart, before repair
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/lane_repeaters.tcl
export LANE_REPEATER_PORTS = eo_l0_* eo_l1_* eo_l2_* wo_l1_* wo_l2_* wo_l3_*
export LANE_REPEATER_CELL = INVx6_ASAP7_75t_SL
export LANE_REPEATER_SPACING = 60
# Price area low in setup repair, which reported 22,000 um2 free and stopped short of the lanes
export PNR_AREA_PER_PERIOD = 10
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/cell_choice.tcl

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
