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

# Clock tree
# The spine and taps are laid by flow/scripts/clock_spine.tcl, and the tree builder works only
# below the top's own tap. LVT buffers only, as in the spine.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export HOLD_SLACK_MARGIN = 5
# The top's registers are padded to meet the partition's registers, which lie this far (ps)
# behind its clock pin. The Makefile takes it from the routed partition's slow view, and the
# placed abstract has an ideal clock, which gives 0.
export BANK_CLOCK_LATENCY = 0

# Corners from the clock tree on
# Hold is repaired at FF as well as SS, each corner on its own partition view.
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLOW_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FAST_LIBS)

# Routing
# Global routing repairs nothing. Its wire estimate prices the spine's 0.16 um M6 as a wire of
# the default width, which put every partition pin about 280 ps late at FF and had hold repair
# pad the partitions' inputs with 2,091 buffers (run 202). The routed top is timed on its
# extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -critical_nets_percentage 0 -verbose
# Keep vias on M4 pins inside them. The writeback register files' pins stand 24 nm from their
# supply rails, which a via's enclosure otherwise overlaps (run 102).
export VIA_IN_PIN_MIN_LAYER = M4
export VIA_IN_PIN_MAX_LAYER = M4
