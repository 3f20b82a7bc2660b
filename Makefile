# Caracara-SLC implementation flow

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3
OPENROAD_VIEWER ?= $(shell command -v openroad)
BUILD := build
CACHE := /var/cache/caracara/build
STAGE := $(PYTHON) scripts/stage.py

.PHONY: all place synth floorplan ci
all: place
synth: bank-synth top-synth
floorplan: bank-floorplan top-floorplan
place: bank-place top-place

# Build folder
$(BUILD):
	mkdir -p $(CACHE)
	ln -s $(CACHE) $(BUILD)

# Sources
# Until the partition and the top have their RTL, a port stub in the build folder stands in.
RTL_SHARED := $(filter-out rtl/slc_bank.sv rtl/slc_top.sv,$(wildcard rtl/*.sv))
BANK_RTL ?= $(if $(wildcard rtl/slc_bank.sv),rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(RTL_SHARED)) rtl/slc_bank.sv,$(BUILD)/slc_bank/stub/slc_bank.sv)
BANK_PORTS := $(firstword $(wildcard rtl/slc_bank.sv) $(BUILD)/slc_top/stub/slc_bank_box.sv)
TOP_RTL ?= $(if $(wildcard rtl/slc_top.sv),rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(RTL_SHARED)) $(BANK_PORTS) rtl/slc_top.sv,$(BUILD)/slc_top/stub/slc_top.sv $(BUILD)/slc_top/stub/slc_bank_box.sv)
BANK_SDC ?= $(firstword $(wildcard constraints/slc_bank.func.sdc) $(BUILD)/slc_bank/minimal.sdc)
TOP_SDC ?= $(firstword $(wildcard constraints/slc_top.func.sdc) $(BUILD)/slc_top/minimal.sdc)

# Libraries at the slow corner, LVT first
VTS := LVT RVT
CELL_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
BANK_MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
TOP_MACROS := fakeregfile_128x64

# Cells kept out of the netlist
# Plain Q flops have no scan twin, scan flops come in after the floorplan, and clock gates
# come only from the RTL's own instances.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Levels
BANK_DIR := $(BUILD)/slc_bank
TOP_DIR := $(BUILD)/slc_top
BANK_RESULTS := $(BANK_DIR)/results/asap7/slc_bank/base
TOP_RESULTS := $(TOP_DIR)/results/asap7/slc_top/base

# Partition views that the top is built on
# routed takes the hand-off views of the routed partition (make bank-views), with a Liberty
# view for each corner. placed takes the abstract of its placement, for a top that starts
# before the partition is routed, and times both corners on its slow view.
TOP_BANK_VIEWS ?= routed
ifeq ($(TOP_BANK_VIEWS),routed)
BANK_ABSTRACT := $(CURDIR)/$(BANK_DIR)/views
TOP_BANK_SOURCE := bank-views
else ifeq ($(TOP_BANK_VIEWS),placed)
BANK_ABSTRACT := $(CURDIR)/$(BANK_RESULTS)
TOP_BANK_SOURCE := bank-abstract
else
$(error TOP_BANK_VIEWS must be routed or placed, not $(TOP_BANK_VIEWS))
endif

# The stock flow, one level at a time
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  PROJECT_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/$(BUILD)/$(1) \
  BANK_SDC=$(abspath $(BANK_SDC)) TOP_SDC=$(abspath $(TOP_SDC)) BANK_ABSTRACT=$(BANK_ABSTRACT) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" OPENROAD_EXE=$(OPENROAD_EXE)

report = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl REPORT_STAGE=$(2) \
  RUN_LOG_NAME_STEM=$(2)_report

# Pictures come from OpenROAD's viewer, since the router draws none.
DIE_HEIGHT := $(shell cd flow/floorplan && $(PYTHON) -c 'import plan; print(plan.fmt(plan.DIE_HEIGHT))')
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_WIDTH=$(4) PICTURE_AREA="$(5)" \
  $(OPENROAD_VIEWER) -exit -no_splash flow/scripts/picture.tcl

FLOW_INPUTS := flow/common.mk $(TOOLS_DIR)/tools.mk
BANK_FLOW_INPUTS := $(FLOW_INPUTS) flow/slc_bank/config.mk
TOP_FLOW_INPUTS := $(FLOW_INPUTS) flow/slc_top/config.mk
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,macro_place.tcl pin_place.tcl post_floorplan.tcl scan_swap.tcl port_limits.tcl cell_choice.tcl \
  regions.tcl tapcell.tcl stage_report.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl cell_choice.tcl lane_repeaters.tcl stage_report.tcl picture.tcl) scripts/endpoint_groups.py

# Synthesis
synth_env = SYNTH_TOP=$(1) SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v SYNTH_REPORTS=$(BUILD)/$(1)/synth/reports \
  SYNTH_STAGES=$(BUILD)/$(1)/synth/stages SYNTH_THREADS=8 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(2) SYNTH_SOURCES="$(3)" \
  SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" SYNTH_BLACKBOXES="$(6)"

BANK_SYNTH_LIBS := $(CELL_LIBS) $(foreach m,$(BANK_MACROS),$(LIB_DIR)/$(m).lib)
BANK_SYNTH_LEFS := $(CELL_LEFS) $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
# Placement also uses SLVT buffers and inverters (flow/slc_bank/config.mk).
BANK_PLACE_LEFS := $(BANK_SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_SYNTH_LIBS := $(CELL_LIBS) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(BANK_ABSTRACT)/slc_bank_WC.lib
TOP_SYNTH_LEFS := $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BANK_ABSTRACT)/slc_bank.lef
# The top's placement may add SLVT cells, which its picture and check must know
TOP_LAYOUT_LEFS := $(TOP_SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: bank-synth do-bank-synth top-synth do-top-synth
bank-synth: | $(BUILD)
	@$(STAGE) --name bank-synth --stamp $(BANK_DIR)/stamps/synth.json \
	  --inputs $(BANK_RTL) $(BANK_SDC) $(SYNTH_TOOL_INPUTS) $(BANK_SYNTH_LIBS) flow/slc_bank/config.mk \
	  --values "$(SYNTH_DONT_USE)" --outputs $(BANK_RESULTS)/1_synth.odb $(BANK_DIR)/synth/stages/hints.lec -- $(MAKE) --no-print-directory do-bank-synth

do-bank-synth:
	@mkdir -p $(BANK_DIR)
	@$(call synth_env,slc_bank,$(BANK_SDC),$(BANK_RTL),$(BANK_SYNTH_LIBS),$(BANK_SYNTH_LEFS),) \
	  $(SYNTH_CMD) > $(BANK_DIR)/synth.log 2>&1 || { tail -30 $(BANK_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^area" $(BANK_DIR)/synth.log
	@$(call orfs,slc_bank) do-yosys do-1_synth > $(BANK_DIR)/synth_odb.log 2>&1 || { tail -30 $(BANK_DIR)/synth_odb.log; exit 1; }

top-synth: $(TOP_BANK_SOURCE) | $(BUILD)
	@$(STAGE) --name top-synth --stamp $(TOP_DIR)/stamps/synth.json \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(SYNTH_TOOL_INPUTS) $(TOP_SYNTH_LIBS) flow/slc_top/config.mk \
	  --values "$(SYNTH_DONT_USE)" --outputs $(TOP_RESULTS)/1_synth.odb $(TOP_DIR)/synth/stages/hints.lec -- $(MAKE) --no-print-directory do-top-synth

do-top-synth:
	@mkdir -p $(TOP_DIR)
	@$(call synth_env,slc_top,$(TOP_SDC),$(TOP_RTL),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),slc_bank) \
	  $(SYNTH_CMD) > $(TOP_DIR)/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^area" $(TOP_DIR)/synth.log
	@$(call orfs,slc_top) do-yosys do-1_synth > $(TOP_DIR)/synth_odb.log 2>&1 || { tail -30 $(TOP_DIR)/synth_odb.log; exit 1; }

# Floorplan: outline, macros, taps, grid, pins and the scan flop swap
.PHONY: bank-floorplan do-bank-floorplan top-floorplan do-top-floorplan
# BANK_DATA_LAYOUT=rows puts the low half of every data way in the north row and the high half
# in the south row (flow/floorplan/bank.py); pairs keeps both halves of a way side by side.
BANK_DATA_LAYOUT ?= pairs
bank-floorplan: bank-synth
	@$(STAGE) --name bank-floorplan --stamp $(BANK_DIR)/stamps/floorplan.json \
	  --inputs $(BANK_RESULTS)/1_synth.odb $(BANK_SDC) flow/floorplan $(BANK_FLOW_INPUTS) \
	  $(FLOORPLAN_SCRIPTS) flow/scripts/pdn_bank.tcl --values $(BANK_DATA_LAYOUT) \
	  --outputs $(BANK_RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory do-bank-floorplan

do-bank-floorplan:
	@BANK_DATA_LAYOUT=$(BANK_DATA_LAYOUT) $(PYTHON) flow/floorplan/bank.py $(BANK_DIR)/floorplan
	@$(call orfs,slc_bank) do-floorplan > $(BANK_DIR)/floorplan.log 2>&1 || { tail -40 $(BANK_DIR)/floorplan.log; exit 1; }
	@grep -E "^(scan swap|pin placement|macro placement):" $(BANK_DIR)/floorplan.log
	@$(call report,slc_bank,2_floorplan) > $(BANK_DIR)/floorplan_report.log 2>&1 || { tail -30 $(BANK_DIR)/floorplan_report.log; exit 1; }
	@grep -E "^stage report|PSM-" $(BANK_DIR)/floorplan_report.log

top-floorplan: top-synth
	@$(STAGE) --name top-floorplan --stamp $(TOP_DIR)/stamps/floorplan.json \
	  --inputs $(TOP_RESULTS)/1_synth.odb $(TOP_SDC) flow/floorplan $(TOP_FLOW_INPUTS) \
	  $(FLOORPLAN_SCRIPTS) flow/scripts/pdn_top.tcl flow/scripts/rc_top.tcl \
	  --outputs $(TOP_RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory do-top-floorplan

do-top-floorplan:
	@$(PYTHON) flow/floorplan/top.py $(TOP_DIR)/floorplan
	@$(call orfs,slc_top) do-floorplan > $(TOP_DIR)/floorplan.log 2>&1 || { tail -40 $(TOP_DIR)/floorplan.log; exit 1; }
	@grep -E "^(scan swap|pin placement|macro placement):" $(TOP_DIR)/floorplan.log
	@$(call report,slc_top,2_floorplan) > $(TOP_DIR)/floorplan_report.log 2>&1 || { tail -30 $(TOP_DIR)/floorplan_report.log; exit 1; }
	@grep -E "^stage report|PSM-" $(TOP_DIR)/floorplan_report.log

# Timing-driven placement and setup repair, then the endpoint table and the picture;
# bank-check and top-check hold the result to the floorplan and the SLVT limit. The repaired
# database replaces the stock flow's 3_place.odb, so later stages start from it.
.PHONY: bank-place do-bank-place top-place do-top-place bank-check top-check
bank-place: bank-floorplan
	@$(STAGE) --name bank-place --stamp $(BANK_DIR)/stamps/place.json \
	  --inputs $(BANK_RESULTS)/2_floorplan.odb $(BANK_SDC) $(BANK_FLOW_INPUTS) $(PLACE_SCRIPTS) \
	  --outputs $(BANK_RESULTS)/3_place.odb -- $(MAKE) --no-print-directory do-bank-place

do-bank-place:
	@$(call orfs,slc_bank) do-place > $(BANK_DIR)/place.log 2>&1 || { tail -40 $(BANK_DIR)/place.log; exit 1; }
	@$(call orfs,slc_bank) do-3_6_place_repair_timing > $(BANK_DIR)/place_repair.log 2>&1 \
	  || { tail -40 $(BANK_DIR)/place_repair.log; exit 1; }
	@cp $(BANK_RESULTS)/3_6_place_repair_timing.odb $(BANK_RESULTS)/3_place.odb
	@$(call report,slc_bank,3_place) > $(BANK_DIR)/place_report.log 2>&1 || { tail -30 $(BANK_DIR)/place_report.log; exit 1; }
	@grep -E "^stage report" $(BANK_DIR)/place_report.log
	@$(PYTHON) scripts/endpoint_groups.py $(BANK_DIR)/reports/3_place.endpoints.tsv \
	  --output $(BANK_DIR)/reports/3_place.endpoint_groups.rst | grep -E "^endpoint groups"
	@$(call picture,$(BANK_PLACE_LEFS),$(BANK_RESULTS)/3_place.def,$(BANK_DIR)/reports/slc_bank_place.png,1400) \
	  > $(BANK_DIR)/picture.log 2>&1 || { tail -20 $(BANK_DIR)/picture.log; exit 1; }

bank-check:
	@$(PYTHON) scripts/check_floorplan.py --level slc_bank --def $(BANK_RESULTS)/3_place.def \
	  --lef $(BANK_PLACE_LEFS) --config flow/slc_bank/config.mk $(if $(findstring stub,$(BANK_RTL)),--stub)
	@$(PYTHON) scripts/check_vt_share.py $(BANK_RESULTS)/3_place.def

top-place: top-floorplan
	@$(STAGE) --name top-place --stamp $(TOP_DIR)/stamps/place.json \
	  --inputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_FLOW_INPUTS) $(PLACE_SCRIPTS) flow/scripts/rc_top.tcl flow/scripts/top_repair.tcl \
	  --outputs $(TOP_RESULTS)/3_place.odb -- $(MAKE) --no-print-directory do-top-place

do-top-place:
	@$(call orfs,slc_top) do-place > $(TOP_DIR)/place.log 2>&1 || { tail -40 $(TOP_DIR)/place.log; exit 1; }
	@$(call orfs,slc_top) do-3_6_place_repair_timing > $(TOP_DIR)/place_repair.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/place_repair.log; exit 1; }
	@cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	@$(call report,slc_top,3_place) > $(TOP_DIR)/place_report.log 2>&1 || { tail -30 $(TOP_DIR)/place_report.log; exit 1; }
	@grep -E "^stage report" $(TOP_DIR)/place_report.log
	@$(PYTHON) scripts/endpoint_groups.py $(TOP_DIR)/reports/3_place.endpoints.tsv \
	  --output $(TOP_DIR)/reports/3_place.endpoint_groups.rst | grep -E "^endpoint groups"
	@$(call picture,$(TOP_LAYOUT_LEFS),$(TOP_RESULTS)/3_place.def,$(TOP_DIR)/reports/slc_top_place.png,2400) \
	  > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	@$(call picture,$(TOP_LAYOUT_LEFS),$(TOP_RESULTS)/3_place.def,$(TOP_DIR)/reports/slc_top_place_west.png,800,0 0 120 $(DIE_HEIGHT)) \
	  >> $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-check:
	@$(PYTHON) scripts/check_floorplan.py --level slc_top --def $(TOP_RESULTS)/3_place.def \
	  --lef $(TOP_LAYOUT_LEFS) --config flow/slc_top/config.mk
	@$(PYTHON) scripts/check_vt_share.py $(TOP_RESULTS)/3_place.def

# Global routing on the placed database, for its congestion only
.PHONY: bank-congestion top-congestion
bank-congestion: bank-place
	@$(call orfs,slc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_congestion \
	  > $(BANK_DIR)/congestion.log 2>&1 || { tail -30 $(BANK_DIR)/congestion.log; exit 1; }
	@grep -E "overflow|GRT-0(096|097|101|103|116)" $(BANK_DIR)/congestion.log | tail -12

top-congestion: top-place
	@$(call orfs,slc_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=3_congestion \
	  > $(TOP_DIR)/congestion.log 2>&1 || { tail -30 $(TOP_DIR)/congestion.log; exit 1; }
	@grep -E "overflow|GRT-0(096|097|101|103|116)" $(TOP_DIR)/congestion.log | tail -12

# Later stages of the partition: clock tree, routing, finish and views
# Hold is repaired at the slow and the fast corner from the clock tree on, and every report
# of these stages times both.
LATE_CORNERS := CORNERS="slow fast"
late_report = $(call orfs,slc_bank) $(LATE_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/late_report.tcl \
  REPORT_STAGE=$(1) RUN_LOG_NAME_STEM=$(1)_report
CTS_SCRIPTS := flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl
BANK_ROUTE_SCRIPTS := flow/scripts/global_route_layers.tcl

.PHONY: bank-cts do-bank-cts
bank-cts: bank-place
	@$(STAGE) --name bank-cts --stamp $(BANK_DIR)/stamps/cts.json \
	  --inputs $(BANK_RESULTS)/3_place.odb $(BANK_SDC) $(BANK_FLOW_INPUTS) $(CTS_SCRIPTS) \
	  --outputs $(BANK_RESULTS)/4_cts.odb -- $(MAKE) --no-print-directory do-bank-cts

do-bank-cts:
	@$(call orfs,slc_bank) $(LATE_CORNERS) do-cts > $(BANK_DIR)/cts.log 2>&1 || { tail -40 $(BANK_DIR)/cts.log; exit 1; }
	@grep -E "^clock tree: [0-9]" $(BANK_DIR)/cts.log
	@$(call late_report,4_cts) > $(BANK_DIR)/cts_report.log 2>&1 || { tail -30 $(BANK_DIR)/cts_report.log; exit 1; }
	@grep -E "^stage report" $(BANK_DIR)/cts_report.log

# Global routing, which stops on any overflow, then repair on its wires
# BANK_ROUTE_OVERFLOW=allow routes on past overflow and caps detailed routing at
# BANK_ROUTE_ITERATIONS, for a first pass whose GDS, parasitics and views are known to be
# dirty. CI sets it while signoff/pending lists the overflow. At 3 iterations the router
# left 603,433 violations after 2 minutes; at 24 it stops itself once the count falls too
# slowly, which left 24,027 after 35 minutes (run 245).
BANK_ROUTE_OVERFLOW ?= stop
BANK_ROUTE_ITERATIONS ?= 24
BANK_ROUTE_DIRTY := $(if $(filter allow,$(BANK_ROUTE_OVERFLOW)),\
  GLOBAL_ROUTE_ARGS="-congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose" \
  DETAILED_ROUTE_END_ITERATION=$(BANK_ROUTE_ITERATIONS) POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/route_keep.tcl)

.PHONY: bank-grt do-bank-grt
bank-grt: bank-cts
	@$(STAGE) --name bank-grt --stamp $(BANK_DIR)/stamps/grt.json \
	  --inputs $(BANK_RESULTS)/4_cts.odb $(BANK_FLOW_INPUTS) $(BANK_ROUTE_SCRIPTS) --values $(BANK_ROUTE_OVERFLOW) $(BANK_ROUTE_ITERATIONS) \
	  --outputs $(BANK_RESULTS)/5_1_grt.odb -- $(MAKE) --no-print-directory do-bank-grt

do-bank-grt:
	@$(call orfs,slc_bank) $(LATE_CORNERS) $(BANK_ROUTE_DIRTY) do-grt > $(BANK_DIR)/grt.log 2>&1 \
	  || { grep -E "GRT-0(096|101|103|116|118)|overflow|Overflow" $(BANK_DIR)/grt.log | tail -12; exit 1; }
	@grep -E "GRT-9038|GRT-0018" $(BANK_DIR)/grt.log | tail -3
	@$(call late_report,5_1_grt) > $(BANK_DIR)/grt_report.log 2>&1 || { tail -30 $(BANK_DIR)/grt_report.log; exit 1; }
	@grep -E "^stage report" $(BANK_DIR)/grt_report.log

# Detailed routing and fill cells, then the finish: final database, DEF, netlist, SPEF and GDS
.PHONY: bank-route do-bank-route bank-final do-bank-final
bank-route: bank-grt
	@$(STAGE) --name bank-route --stamp $(BANK_DIR)/stamps/route.json \
	  --inputs $(BANK_RESULTS)/5_1_grt.odb $(BANK_FLOW_INPUTS) flow/scripts/route_keep.tcl \
	  --values $(BANK_ROUTE_OVERFLOW) $(BANK_ROUTE_ITERATIONS) --outputs $(BANK_RESULTS)/5_route.odb -- $(MAKE) --no-print-directory do-bank-route

do-bank-route:
	@$(call orfs,slc_bank) $(LATE_CORNERS) $(BANK_ROUTE_DIRTY) do-5_2_route > $(BANK_DIR)/route.log 2>&1 \
	  || $(if $(BANK_ROUTE_DIRTY),echo "bank route: the route is left with violations or open nets and goes on dirty",\
	  { tail -40 $(BANK_DIR)/route.log; exit 1; })
	@$(call orfs,slc_bank) $(LATE_CORNERS) $(BANK_ROUTE_DIRTY) do-5_3_fillcell do-5_route do-5_route.sdc \
	  >> $(BANK_DIR)/route.log 2>&1 || { tail -40 $(BANK_DIR)/route.log; exit 1; }
	@grep -E "DRT-0199|DRT-0198|violations" $(BANK_DIR)/route.log | tail -3

bank-final: bank-route
	@$(STAGE) --name bank-final --stamp $(BANK_DIR)/stamps/final.json \
	  --inputs $(BANK_RESULTS)/5_route.odb $(BANK_FLOW_INPUTS) \
	  --outputs $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.spef \
	  -- $(MAKE) --no-print-directory do-bank-final

do-bank-final:
	@$(call orfs,slc_bank) $(LATE_CORNERS) do-finish > $(BANK_DIR)/final.log 2>&1 \
	  || $(if $(BANK_ROUTE_DIRTY),{ grep -q RCX-0577 $(BANK_DIR)/final.log && $(MAKE) --no-print-directory bank-extract; },\
	  { tail -40 $(BANK_DIR)/final.log; exit 1; })
	@$(call orfs,slc_bank) do-gds > $(BANK_DIR)/gds.log 2>&1 || { tail -30 $(BANK_DIR)/gds.log; exit 1; }
	@$(call late_report,6_final) > $(BANK_DIR)/final_report.log 2>&1 || { tail -30 $(BANK_DIR)/final_report.log; exit 1; }
	@grep -E "^stage report" $(BANK_DIR)/final_report.log
	@$(call picture,$(BANK_PLACE_LEFS),$(BANK_RESULTS)/6_final.def,$(BANK_DIR)/reports/slc_bank_route.png,700) \
	  > $(BANK_DIR)/picture_route.log 2>&1 || { tail -20 $(BANK_DIR)/picture_route.log; exit 1; }

# Parasitics of a dirty route
# The finish's extraction refuses a layout with shorts (RCX-0577), so for a route taken past
# overflow OpenROAD's own extraction writes 6_final.spef from the final DEF.
.PHONY: bank-extract
bank-extract:
	@mkdir -p $(BANK_DIR)/extract
	@echo "bank final: the finish kept no parasitics of the dirty route; OpenROAD's extraction stands in"
	@EXTRACT_LEFS="$(BANK_PLACE_LEFS)" EXTRACT_DEF=$(BANK_RESULTS)/6_final.def EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$(BANK_RESULTS)/6_final.spef $(OPENROAD_VIEWER) -exit -no_splash -threads $(or $(NUM_CORES),8) \
	  flow/scripts/extract_spef.tcl > $(BANK_DIR)/extract/extract.log 2>&1 || { tail -20 $(BANK_DIR)/extract/extract.log; exit 1; }
	@grep -E "^extract:" $(BANK_DIR)/extract/extract.log

# Hand-off views: LEF, a Liberty view for each corner, netlist, SPEF and SDC
# Each corner's view is written in a session with that corner alone, since with several
# loaded the fast view takes the slow clock-to-output. VIEW_SOURCE=4_cts gives views of the
# tree for a top that starts before the partition is routed.
VIEW_SOURCE ?= 6_final
BANK_VIEW_DIR := $(BANK_DIR)/views
views = $(call orfs,slc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl CORNER=$(1) VIEW_SOURCE=$(VIEW_SOURCE) \
  VIEW_DIR=$(CURDIR)/$(BANK_VIEW_DIR) RUN_LOG_NAME_STEM=views_$(1)

.PHONY: bank-views do-bank-views
bank-views: $(if $(filter 6_final,$(VIEW_SOURCE)),bank-final,bank-cts)
	@$(STAGE) --name bank-views --stamp $(BANK_DIR)/stamps/views.json \
	  --inputs $(BANK_RESULTS)/$(VIEW_SOURCE).odb $(BANK_SDC) flow/scripts/views.tcl --values $(VIEW_SOURCE) \
	  --outputs $(foreach corner,WC TC BC,$(BANK_VIEW_DIR)/slc_bank_$(corner).lib) $(BANK_VIEW_DIR)/slc_bank.lef \
	  -- $(MAKE) --no-print-directory do-bank-views

do-bank-views:
	@mkdir -p $(BANK_VIEW_DIR)
	@grep -v "^set_driving_cell" $(BANK_SDC) > $(BANK_RESULTS)/views.sdc
	@$(foreach corner,WC TC BC,$(call views,$(corner)) > $(BANK_DIR)/views_$(corner).log 2>&1 \
	  || { tail -30 $(BANK_DIR)/views_$(corner).log; exit 1; }; grep -E "^views:" $(BANK_DIR)/views_$(corner).log;)
	@$(PYTHON) scripts/check_scan_chains.py $(BANK_VIEW_DIR)/slc_bank.v | grep -E "chain [0-9]:|chains,"

# Lane buses of the partition: layers, repeaters and the worst stage of each lane's worst bit
BUS_PLAN_BUSES := wi_l0_ wi_l1_ wi_l2_ wi_l3_ eo_l0_ eo_l1_ eo_l2_ eo_l0_data eo_l1_data eo_l2_data \
  ei_l0_ ei_l1_ ei_l2_ wo_l0_ wo_l1_ wo_l2_ wo_l3_ wo_l1_rsp_data wo_l2_rsp_data wo_l3_rsp_data
BUS_PLAN_STAGE ?= 6_final

.PHONY: bank-bus-plan
bank-bus-plan:
	@$(call orfs,slc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/bus_plan.tcl REPORT_STAGE=$(BUS_PLAN_STAGE) CORNERS=slow \
	  BUS_PLAN_BUSES="$(BUS_PLAN_BUSES)" BUS_PLAN_REPORT=$(CURDIR)/$(BANK_DIR)/reports/bus_plan.tsv \
	  RUN_LOG_NAME_STEM=bus_plan > $(BANK_DIR)/bus_plan.log 2>&1 || { tail -20 $(BANK_DIR)/bus_plan.log; exit 1; }
	@grep -E "^bus plan:" $(BANK_DIR)/bus_plan.log

# Scan chains of the routed netlists, and the check on a cut chain
# The top traces its own chains alone, since the partitions' chains pass through their boxes.
TOP_CHAINS := 16 17 18
.PHONY: bank-scan-check top-scan-check check-scan-fails
bank-scan-check:
	@$(PYTHON) scripts/check_scan_chains.py $(BANK_RESULTS)/6_final.v

top-scan-check:
	@$(PYTHON) scripts/check_scan_chains.py $(TOP_RESULTS)/6_final.v --chains $(TOP_CHAINS)

check-scan-fails:
	@$(PYTHON) scripts/check_scan_chains.py --self-test

# Congestion map of the last global route, over the macros
.PHONY: bank-congestion-map
bank-congestion-map:
	@$(PYTHON) scripts/congestion_map.py $(BANK_DIR)/reports/asap7/slc_bank/base/congestion.rpt \
	  --def $(BANK_RESULTS)/3_place.def --lef $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
	  --png $(BANK_DIR)/reports/slc_bank_congestion.png --bin 15

# What-if builds of the partition up to global routing after the clock tree
# A patch in flow/whatif applies to a copy of the RTL, and the copy is built in a folder of
# its own with the flow's reserves, past any overflow, so that its congestion can be read.
WHATIF ?= shared_buses
WHATIF_DIR := $(BUILD)/whatif/$(WHATIF)$(if $(filter rows,$(BANK_DATA_LAYOUT)),_rows)
whatif_make = $(MAKE) --no-print-directory BUILD=$(WHATIF_DIR)/build BANK_DATA_LAYOUT=$(BANK_DATA_LAYOUT) \
  BANK_RTL="$(patsubst rtl/%,$(WHATIF_DIR)/rtl/%,$(BANK_RTL))" BANK_ROUTE_OVERFLOW=allow
.PHONY: bank-whatif
bank-whatif: | $(BUILD)
	@rm -rf $(WHATIF_DIR)/rtl && mkdir -p $(WHATIF_DIR)/rtl $(WHATIF_DIR)/build
	@cp rtl/*.sv $(WHATIF_DIR)/rtl/
	@cd $(WHATIF_DIR)/rtl && patch -s -p1 < $(CURDIR)/flow/whatif/$(WHATIF).patch
	@$(whatif_make) bank-grt
	@$(whatif_make) bank-congestion-map

# Top clock tree, routing and finish
# On the routed partition's views, the slow corner reads its slow view and the fast corner its
# fast one, and the top's registers are padded to the partition registers' mean clock arrival
# that its slow view records. On the placed abstract, whose clock pin is replaced by one tree
# buffer's load (flow/scripts/bank_clock_view.py), both corners read the slow view and the
# partition's registers count as clocked at its pin. The GDS merge takes the partition's own
# GDS for all four copies once it exists.
BANK_GDS := $(BANK_RESULTS)/6_final.gds
ifeq ($(TOP_BANK_VIEWS),routed)
TOP_BANK_SLOW := $(BANK_ABSTRACT)/slc_bank_WC.lib
TOP_BANK_FAST := $(BANK_ABSTRACT)/slc_bank_BC.lib
TOP_BANK_LATENCY = $$(cat $(BANK_ABSTRACT)/slc_bank_WC.latency)
else
TOP_BANK_SLOW := $(CURDIR)/$(TOP_DIR)/views/slc_bank_typ.lib
TOP_BANK_FAST := $(TOP_BANK_SLOW)
TOP_BANK_LATENCY = 0
endif
TOP_LATE_INPUTS = TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_SLOW_LIBS="$(LIB_DIR)/fakeregfile_128x64.lib $(TOP_BANK_SLOW)" \
  TOP_FAST_LIBS="$(LIB_DIR)/fakeregfile_128x64.lib $(TOP_BANK_FAST)" \
  ADDITIONAL_LIBS="$(LIB_DIR)/fakeregfile_128x64.lib $(TOP_BANK_SLOW)"
TOP_LATE = CORNERS="ss ff" $(TOP_LATE_INPUTS)
TOP_CTS_SCRIPTS := $(addprefix flow/scripts/,top_cts.tcl top_tie_pins.tcl clock_spine.tcl top_tap_pad.tcl \
  clock_arrivals.tcl bank_clock_view.py) $(NET_LAYERS_TCL)
TOP_ROUTE_SCRIPTS := $(addprefix flow/scripts/,top_route_layers.tcl top_timing.tcl clock_arrivals.tcl)

.PHONY: top-cts do-top-cts top-route do-top-route top-final do-top-final
top-cts: top-place
	@$(STAGE) --name top-cts --stamp $(TOP_DIR)/stamps/cts.json \
	  --inputs $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_FLOW_INPUTS) $(TOP_CTS_SCRIPTS) $(BANK_ABSTRACT)/slc_bank_WC.lib \
	  --outputs $(TOP_RESULTS)/4_cts.odb -- $(MAKE) --no-print-directory do-top-cts

do-top-cts:
	@$(if $(filter placed,$(TOP_BANK_VIEWS)),$(PYTHON) flow/scripts/bank_clock_view.py $(BANK_RESULTS)/slc_bank_WC.lib $(TOP_BANK_SLOW))
	@$(call orfs,slc_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts.tcl RUN_LOG_NAME_STEM=4_1_cts $(TOP_LATE) \
	  BANK_CLOCK_LATENCY=$(TOP_BANK_LATENCY) \
	  > $(TOP_DIR)/cts.log 2>&1 || { tail -40 $(TOP_DIR)/cts.log; exit 1; }
	@grep -E "^(partition ties|clock spine|top tap pad|clock arrivals|top clock stage):" $(TOP_DIR)/cts.log

# Global routing must end with at most TOP_ROUTE_OVERFLOW tracks over capacity, or detailed
# routing does not start. The M7 straps' via stacks narrow M2 to M6 in their columns, and the
# columns about 10 um west of u_bank0, where the top's wires to its own-lane pins cross, were
# left one track over on one or two edges whatever the reserves (runs 256 and 262 to 264). A
# detour of one gcell cured that in detailed routing (run 265), which must leave no violation.
TOP_ROUTE_OVERFLOW ?= 4
top-route: top-cts
	@$(STAGE) --name top-route --stamp $(TOP_DIR)/stamps/route.json \
	  --inputs $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_INPUTS) $(TOP_ROUTE_SCRIPTS) \
	  --outputs $(TOP_RESULTS)/5_route.odb -- $(MAKE) --no-print-directory do-top-route

# The router writes a congestion report only when some edge is over, so the old reports go
# first, and the final table of the full route must be in the log and show none.
TOP_REPORTS := $(TOP_DIR)/reports/asap7/slc_top/base
do-top-route:
	@rm -f $(TOP_REPORTS)/congestion*.rpt
	@$(call orfs,slc_top) do-5_1_grt $(TOP_LATE) > $(TOP_DIR)/grt.log 2>&1 || { tail -40 $(TOP_DIR)/grt.log; exit 1; }
	@total=$$(grep -A12 "GRT-0096" $(TOP_DIR)/grt.log | awk '$$1 == "Total" { print $$NF; exit }'); \
	  if [ -z "$$total" ]; then echo "top route: no final congestion table in $(TOP_DIR)/grt.log"; exit 1; fi; \
	  echo "top route: global route, $$total tracks over capacity"; \
	  if [ "$$total" -gt $(TOP_ROUTE_OVERFLOW) ]; then echo "top route: global routing overflows, detailed routing not started"; exit 1; fi
	@for report in congestion congestion_post_repair_design congestion_post_repair_timing congestion_post_recover_power; do \
	  count=$$(grep -c "violation type" $(TOP_REPORTS)/$$report.rpt 2>/dev/null); \
	  echo "top route: $$report, $${count:-0} gcell edges over capacity"; \
	  if [ "$${count:-0}" -gt $(TOP_ROUTE_OVERFLOW) ]; then echo "top route: global routing overflows, detailed routing not started"; exit 1; fi; \
	done
	@$(call orfs,slc_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_LATE) \
	  > $(TOP_DIR)/route.log 2>&1 || { tail -40 $(TOP_DIR)/route.log; exit 1; }
	@grep -E "DRT-0199|Total wire length|Total number of vias" $(TOP_DIR)/route.log | tail -4
	@count=$$(grep -E "DRT-0199" $(TOP_DIR)/route.log | tail -1 | awk '{ gsub(/[^0-9]/, "", $$NF); print $$NF }'); \
	  if [ -z "$$count" ]; then echo "top route: no violation count in $(TOP_DIR)/route.log"; exit 1; fi; \
	  echo "top route: $$count router violations"; \
	  if [ "$$count" -gt 0 ]; then echo "top route: the router left violations"; exit 1; fi

# Routed clock and hold ECO on the top, ahead of the final report and GDS
# It reads and writes 6_1_fill.odb, which the flow copies from the route when it adds no fill.
TOP_ECO_SCRIPTS := flow/scripts/top_eco.tcl flow/scripts/clock_arrivals.tcl flow/scripts/gds_merge.py
# GDS of the top
# The merge reads the kit's cell GDS and then the partition's, and KLayout adds a later cell's
# shapes to the cell of the same name: the partition's own copies of the kit's cells drew them
# twice, and its via cells joined the top's of the same names. The partition's GDS therefore
# goes in with the kit's cells left empty and its own cells renamed, and the merged GDS is
# checked against both sources (flow/scripts/gds_merge.py).
TOP_MERGE_KIT := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_MERGE_GDS := $(TOP_RESULTS)/slc_bank_merge.gds
GDS_MERGE = $(or $(KLAYOUT_CMD),klayout) -zz -r flow/scripts/gds_merge.py -rd partition=$(BANK_GDS) -rd cell=slc_bank \
  -rd kit="$(TOP_MERGE_KIT)"

.PHONY: do-top-gds
do-top-gds:
ifeq ($(wildcard $(BANK_GDS)),)
	@echo "top final: no partition GDS at $(BANK_GDS), so the top's GDS leaves slc_bank empty"
	@$(call orfs,slc_top) do-gds $(TOP_LATE) GDS_ALLOW_EMPTY="fake.*|slc_bank" > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/gds.log; exit 1; }
else
	@$(GDS_MERGE) -rd mode=prepare -rd out=$(BANK_MERGE_GDS) > $(TOP_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds_merge.log; exit 1; }
	@$(call orfs,slc_top) do-gds $(TOP_LATE) ADDITIONAL_GDS=$(abspath $(BANK_MERGE_GDS)) > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/gds.log; exit 1; }
	@$(GDS_MERGE) -rd mode=check -rd merged=$(TOP_RESULTS)/6_final.gds >> $(TOP_DIR)/gds_merge.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds merge:" $(TOP_DIR)/gds_merge.log
endif
	@ls -l $(TOP_RESULTS)/6_final.gds

.PHONY: do-top-eco
do-top-eco:
	@$(call orfs,slc_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_eco $(TOP_LATE) \
	  TOP_BANK_LATENCY_FILES="$(BANK_ABSTRACT)/slc_bank_WC.latency $(BANK_ABSTRACT)/slc_bank_BC.latency" \
	  > $(TOP_DIR)/eco.log 2>&1 || { tail -40 $(TOP_DIR)/eco.log; exit 1; }
	@grep -E "^top eco:|^clock arrivals:" $(TOP_DIR)/eco.log

top-final: top-route
	@$(STAGE) --name top-final --stamp $(TOP_DIR)/stamps/final.json \
	  --inputs $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_INPUTS) $(TOP_ROUTE_SCRIPTS) $(TOP_ECO_SCRIPTS) $(wildcard $(BANK_GDS)) \
	  --outputs $(TOP_RESULTS)/6_final.gds -- $(MAKE) --no-print-directory do-top-final

# The finish's report refuses a layout with shorts (RCX-0577). When the ECO's route leaves some,
# the top goes on without that report, since the timing below extracts with the faults kept and
# make top-routed-check holds the ECO's violation count to its row in signoff/pending.
do-top-final:
	@$(call orfs,slc_top) do-6_1_fill $(TOP_LATE) > $(TOP_DIR)/final.log 2>&1 || { tail -40 $(TOP_DIR)/final.log; exit 1; }
	@$(MAKE) --no-print-directory do-top-eco
	@$(call orfs,slc_top) do-6_1_fill.sdc do-6_final.sdc $(TOP_LATE) >> $(TOP_DIR)/final.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/final.log; exit 1; }
	@$(call orfs,slc_top) do-6_report elapsed $(TOP_LATE) >> $(TOP_DIR)/final.log 2>&1 \
	  || { grep -q RCX-0577 $(TOP_DIR)/final.log && echo "top final: the ECO's route has shorts, so the finish wrote no report" \
	       && rm -f $(TOP_RESULTS)/6_final.spef; } \
	  || { tail -40 $(TOP_DIR)/final.log; exit 1; }
	@for corner in ss ff; do \
	  $(call orfs,slc_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing.tcl RUN_LOG_NAME_STEM=6_timing_$$corner \
	    CORNERS=$$corner $(TOP_LATE_INPUTS) > $(TOP_DIR)/timing_$$corner.log 2>&1 || { tail -40 $(TOP_DIR)/timing_$$corner.log; exit 1; }; \
	  grep -E "^(clock arrivals|top timing):" $(TOP_DIR)/timing_$$corner.log; \
	done
	@test -s $(TOP_RESULTS)/6_final.spef || { cp $(TOP_RESULTS)/6_final.ss.spef $(TOP_RESULTS)/6_final.spef \
	  && echo "top final: 6_final.spef is the slow timing's extraction, with the faults kept"; }
	@$(MAKE) --no-print-directory do-top-gds
	@$(PYTHON) scripts/check_scan_chains.py $(TOP_RESULTS)/6_final.v --chains $(TOP_CHAINS) | grep -E "chain [0-9]+:|chains,|FAIL"
	@$(call picture,$(TOP_LAYOUT_LEFS),$(TOP_RESULTS)/6_final.def,$(TOP_DIR)/reports/slc_top_route.png,2400) \
	  > $(TOP_DIR)/picture_route.log 2>&1 || { tail -20 $(TOP_DIR)/picture_route.log; exit 1; }
	@$(call picture,$(TOP_LAYOUT_LEFS),$(TOP_RESULTS)/6_final.def,$(TOP_DIR)/reports/slc_top_route_west.png,800,0 0 120 $(DIE_HEIGHT)) \
	  >> $(TOP_DIR)/picture_route.log 2>&1 || { tail -20 $(TOP_DIR)/picture_route.log; exit 1; }

# Partition abstract for the top, from the placed database: the outline and a Liberty view
# for each corner. Each view is written in a session with only its corner loaded, since with
# several loaded the fast view takes the slow clock-to-output. The SDC loses its
# set_driving_cell lines, because the view would count the clock pin's driver into every arc.
BANK_CORNERS := WC TC BC
BANK_VIEWS := $(foreach corner,$(BANK_CORNERS),$(BANK_RESULTS)/slc_bank_$(corner).lib)

.PHONY: bank-abstract do-bank-abstract
bank-abstract: bank-place
	@$(STAGE) --name bank-abstract --stamp $(BANK_DIR)/stamps/abstract.json \
	  --inputs $(BANK_RESULTS)/3_place.odb $(BANK_SDC) flow/scripts/bank_views.tcl \
	  --values "$(BANK_CORNERS)" --outputs $(BANK_RESULTS)/slc_bank.lef $(BANK_VIEWS) \
	  -- $(MAKE) --no-print-directory do-bank-abstract

do-bank-abstract:
	@grep -v '^set_driving_cell' $(BANK_RESULTS)/3_place.sdc > $(BANK_RESULTS)/3_place_views.sdc
	@rm -f $(BANK_RESULTS)/slc_bank.lef $(BANK_VIEWS)
	@for corner in $(BANK_CORNERS); do \
	  $(call orfs,slc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/bank_views.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNER=$$corner VIEW_SDC=3_place_views.sdc > $(BANK_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(BANK_DIR)/abstract_$$corner.log; exit 1; }; \
	  grep -E "^bank views:" $(BANK_DIR)/abstract_$$corner.log; \
	done

# Die outline that 62% partition utilization gives for the placed netlists
.PHONY: derive-outline
derive-outline:
	@cd flow/floorplan && $(PYTHON) derive_outline.py $(CURDIR)/$(BANK_DIR)/reports/3_place.json \
	  $(CURDIR)/$(TOP_DIR)/reports/3_place.json

# Routed slack and router violations, which must stand in signoff/pending when they are not 0
.PHONY: bank-routed-check top-routed-check check-routed-fails
bank-routed-check:
	@$(PYTHON) scripts/check_routed.py --level slc_bank --report $(BANK_DIR)/reports/6_final.json \
	  --route-log $(BANK_DIR)/route.log

top-routed-check:
	@$(PYTHON) scripts/check_routed.py --level slc_top --log $(TOP_DIR)/timing_ss.log --log $(TOP_DIR)/timing_ff.log \
	  --route-log $(TOP_DIR)/route.log --route-log $(TOP_DIR)/eco.log

check-routed-fails:
	@$(PYTHON) scripts/check_routed.py --self-test

# SLVT share of the final layouts, after the clock tree, hold repair and the top's ECO
.PHONY: bank-vt-check top-vt-check
bank-vt-check:
	@$(PYTHON) scripts/check_vt_share.py $(BANK_RESULTS)/6_final.def

top-vt-check:
	@$(PYTHON) scripts/check_vt_share.py $(TOP_RESULTS)/6_final.def

# Cells named as nets of their module, which the sign-off's netlist readers refuse
.PHONY: bank-names-check top-names-check check-names-fails
bank-names-check:
	@$(PYTHON) scripts/check_netlist_names.py $(BANK_RESULTS)/6_final.v $(BANK_VIEW_DIR)/slc_bank.v

top-names-check:
	@$(PYTHON) scripts/check_netlist_names.py $(TOP_RESULTS)/6_final.v

check-names-fails:
	@$(PYTHON) scripts/check_netlist_names.py --self-test

# The GDS merge check on written layouts
.PHONY: check-gds-merge-fails
check-gds-merge-fails:
	@$(or $(KLAYOUT_CMD),klayout) -zz -r flow/scripts/gds_merge.py -rd mode=self-test

# Floorplan and SLVT checks on bad inputs
.PHONY: check-floorplan-fails check-vt-fails
check-floorplan-fails:
	@$(PYTHON) scripts/check_floorplan.py --self-test

check-vt-fails:
	@$(PYTHON) scripts/check_vt_share.py --self-test

# Project checks beside sign-off
# Each has a -fails twin that shows it failing on a bad input. CHECK_THREADS pins the
# testbench build and the timer.
CHECK_THREADS ?= 4

# Reset from X in the four-state simulator
.PHONY: reset-sim reset-sim-fails
reset-sim: | $(BUILD)
	@$(PYTHON) scripts/reset_sim.py --simulator $(SIM_RUN) --out $(BUILD)/reset_sim

reset-sim-fails: | $(BUILD)
	@$(PYTHON) scripts/reset_sim.py --self-test --simulator $(SIM_RUN)

# Hit latency of every bank from the workload run
.PHONY: hit-latency hit-latency-fails
hit-latency: | $(BUILD)
	@$(PYTHON) scripts/hit_latency.py --out $(BUILD)/hit_latency --threads $(CHECK_THREADS) \
	  $(if $(HIT_LATENCY_LOG),--log $(HIT_LATENCY_LOG))

hit-latency-fails:
	@$(PYTHON) scripts/hit_latency.py --self-test

# Testbench runs at 12, 39 and 40 transaction entries
.PHONY: bench-sizes bench-sizes-fails
bench-sizes: | $(BUILD)
	@$(PYTHON) scripts/bench_sizes.py --out $(BUILD)/bench_sizes --threads $(CHECK_THREADS)

bench-sizes-fails: | $(BUILD)
	@mkdir -p $(BUILD)/bench_sizes_fails
	@sed 's/TRANSACTION_ENTRIES =/TRANSACTION_SLOTS =/' rtl/slc_pkg.sv > $(BUILD)/bench_sizes_fails/slc_pkg.sv
	@if $(PYTHON) scripts/bench_sizes.py --out $(BUILD)/bench_sizes_fails --threads $(CHECK_THREADS) \
	  --package $(BUILD)/bench_sizes_fails/slc_pkg.sv --run 12:size_slots:1 > $(BUILD)/bench_sizes_fails/package.log; then \
	  echo "bench_sizes: -fails FAILED: a package without its size line passed"; exit 1; fi
	@grep -q "^bench_sizes: FAIL .*has no TRANSACTION_ENTRIES line" $(BUILD)/bench_sizes_fails/package.log \
	  || { echo "bench_sizes: -fails FAILED: the failure does not name the size line"; exit 1; }
	@echo "bench_sizes: -fails: a package without its size line fails"
	@if $(PYTHON) scripts/bench_sizes.py --out $(BUILD)/bench_sizes_fails --threads $(CHECK_THREADS) \
	  --run 12:no_such_test:1 > $(BUILD)/bench_sizes_fails/unknown.log; then \
	  echo "bench_sizes: -fails FAILED: an unknown test passed"; exit 1; fi
	@grep -q "^bench_sizes: FAIL 12 entries +test=no_such_test .*unknown test" $(BUILD)/bench_sizes_fails/unknown.log \
	  || { echo "bench_sizes: -fails FAILED: the failure does not name the unknown test"; exit 1; }
	@echo "bench_sizes: -fails: an unknown test fails"

# Static drop of both levels, from the sign-off runs' ir reports
IR_BANK_REPORT ?= $(BUILD)/signoff/slc_bank/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/slc_top/report.json
.PHONY: ir-sum ir-sum-fails
ir-sum:
	@$(PYTHON) scripts/ir_sum.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_REPORT)

ir-sum-fails:
	@$(PYTHON) scripts/ir_sum.py --self-test

# Static drop of the routed top with the partitions drawn as loads, their current drawn at
# the centre of each supply pin as written and spread along the pins (doc/checks.rst).
# TOP_IR_BANK_MW is the partition's power from its whole sign-off run.
TOP_IR_BANK_MW ?= 248.5
TOP_IR_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(BANK_ABSTRACT)/slc_bank_TC.lib
.PHONY: top-ir-spread top-ir-spread-fails
top-ir-spread:
	@$(PYTHON) scripts/top_ir_spread.py --def $(TOP_RESULTS)/6_final.def \
	  --lefs $(filter-out $(BANK_ABSTRACT)/slc_bank.lef,$(TOP_LAYOUT_LEFS)) --bank-lef $(BANK_ABSTRACT)/slc_bank.lef \
	  --libs $(TOP_IR_LIBS) --sdc $(TOP_RESULTS)/6_final.sdc --spef $(TOP_RESULTS)/6_final.spef \
	  --bank-mw $(TOP_IR_BANK_MW) --platform $(PLATFORM_DIR) --openroad $(OPENROAD_VIEWER) \
	  --threads $(CHECK_THREADS) --out $(BUILD)/top_ir_spread

top-ir-spread-fails:
	@$(PYTHON) scripts/top_ir_spread.py --self-test

# Flat views of both levels, the final ones unless FLAT_VIEWS names a folder of others
ifdef FLAT_VIEWS
FLAT_TOP_NETLIST := $(FLAT_VIEWS)/slc_top.v
FLAT_BANK_NETLIST := $(FLAT_VIEWS)/slc_bank.v
FLAT_TOP_SPEF := $(FLAT_VIEWS)/slc_top.spef
FLAT_BANK_SPEF := $(FLAT_VIEWS)/slc_bank.spef
endif
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_BANK_SPEF ?= $(BANK_RESULTS)/6_final.spef
FLAT_IDEAL_CLOCKS ?= 0

# One timer session for a script, corner and mode, with its log and its verdict lines
flat_session = FLAT_TOP_NETLIST=$(1) FLAT_BANK_NETLIST=$(2) FLAT_TOP_SPEF=$(3) FLAT_BANK_SPEF=$(4) \
  FLAT_CORNER=$(5) FLAT_MODE=$(6) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/$(7).tcl > $(8) 2>&1

# Each -fails twin spoils one input and passes only when the script fails and names it: a cut
# bank SPEF or the top's SPEF at the banks, the Liberty of SLVT cells left out, and a bank
# netlist whose first clock gate takes 1'b0 for its clock or for both its enables.
.PHONY: clock-report clock-report-fails flat-timing flat-timing-fails
clock-report: | $(BUILD)
	@mkdir -p $(BUILD)/clock_report
	@status=0; for corner in SS TT FF; do \
	  $(call flat_session,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),$$corner,func,clock_report,$(BUILD)/clock_report/$$corner.log) || status=1; \
	  grep -E "^clock_report: (pass|FAIL|note|SS|TT|FF)" $(BUILD)/clock_report/$$corner.log; \
	done; exit $$status

clock-report-fails: | $(BUILD)
	@mkdir -p $(BUILD)/clock_report
	@head -c 4000000 $(FLAT_BANK_SPEF) > $(BUILD)/clock_report/cut.spef
	@if $(call flat_session,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(BUILD)/clock_report/cut.spef,SS,func,clock_report,$(BUILD)/clock_report/cut.log); then \
	  echo "clock_report: -fails FAILED: a cut bank SPEF passed"; exit 1; fi
	@grep -E "^clock_report: FAIL" $(BUILD)/clock_report/cut.log
	@grep -Eq "^clock_report: FAIL .*(bank SPEF|parasitics)" $(BUILD)/clock_report/cut.log \
	  || { echo "clock_report: -fails FAILED: the failure does not name the bank SPEF"; exit 1; }
	@echo "clock_report: -fails: a cut bank SPEF fails"
	@if FLAT_VTS="LVT RVT" $(call flat_session,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),SS,func,clock_report,$(BUILD)/clock_report/no_slvt.log); then \
	  echo "clock_report: -fails FAILED: the design passed without the Liberty of SLVT cells"; exit 1; fi
	@grep -E "^clock_report: FAIL" $(BUILD)/clock_report/no_slvt.log
	@grep -Eq "^clock_report: FAIL .*have no Liberty" $(BUILD)/clock_report/no_slvt.log \
	  || { echo "clock_report: -fails FAILED: the failure does not name the cells without Liberty"; exit 1; }
	@echo "clock_report: -fails: the design without the Liberty of SLVT cells fails"
	@$(PYTHON) scripts/cut_clock_gate.py $(FLAT_BANK_NETLIST) $(BUILD)/clock_report/gate_cut.v
	@if $(call flat_session,$(FLAT_TOP_NETLIST),$(BUILD)/clock_report/gate_cut.v,$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),SS,func,clock_report,$(BUILD)/clock_report/gate_cut.log); then \
	  echo "clock_report: -fails FAILED: a clock gate tied low passed"; exit 1; fi
	@grep -E "^clock_report: FAIL" $(BUILD)/clock_report/gate_cut.log
	@grep -Eq "^clock_report: FAIL .*registers that no clock reaches" $(BUILD)/clock_report/gate_cut.log \
	  || { echo "clock_report: -fails FAILED: the failure does not name the registers cut from the clock"; exit 1; }
	@echo "clock_report: -fails: a clock gate tied low fails"
	@$(PYTHON) scripts/cut_clock_gate.py --enables $(FLAT_BANK_NETLIST) $(BUILD)/clock_report/gate_off.v
	@if $(call flat_session,$(FLAT_TOP_NETLIST),$(BUILD)/clock_report/gate_off.v,$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),SS,func,clock_report,$(BUILD)/clock_report/gate_off.log); then \
	  echo "clock_report: -fails FAILED: a clock gate held off passed"; exit 1; fi
	@grep -Eq "^clock_report: FAIL .*clock pins with no arrival" $(BUILD)/clock_report/gate_off.log \
	  || { echo "clock_report: -fails FAILED: the failure does not name the clock pins without an arrival"; exit 1; }
	@echo "clock_report: -fails passed: a cut bank SPEF, the SLVT Liberty left out, a clock gate tied low and one held off fail"

flat-timing: | $(BUILD)
	@mkdir -p $(BUILD)/flat_timing
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(call flat_session,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),$$corner,$$mode,flat_timing,$(BUILD)/flat_timing/$$mode.$$corner.log) || status=1; \
	  grep -E "^flat_timing: (pass|FAIL|clocks)" $(BUILD)/flat_timing/$$mode.$$corner.log; \
	done; done; exit $$status

flat-timing-fails: | $(BUILD)
	@mkdir -p $(BUILD)/flat_timing
	@if $(call flat_session,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF),SS,func,flat_timing,$(BUILD)/flat_timing/wrong_spef.log); then \
	  echo "flat_timing: -fails FAILED: the top's SPEF passed as the bank's"; exit 1; fi
	@grep -E "^flat_timing: FAIL" $(BUILD)/flat_timing/wrong_spef.log
	@grep -Eq "^flat_timing: FAIL .*(bank SPEF|parasitics)" $(BUILD)/flat_timing/wrong_spef.log \
	  || { echo "flat_timing: -fails FAILED: the failure does not name the bank SPEF"; exit 1; }
	@echo "flat_timing: -fails: the top's SPEF read at the banks fails"
	@if FLAT_VTS="LVT RVT" $(call flat_session,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),SS,func,flat_timing,$(BUILD)/flat_timing/no_slvt.log); then \
	  echo "flat_timing: -fails FAILED: the design passed without the Liberty of SLVT cells"; exit 1; fi
	@grep -E "^flat_timing: FAIL" $(BUILD)/flat_timing/no_slvt.log
	@grep -Eq "^flat_timing: FAIL .*have no Liberty" $(BUILD)/flat_timing/no_slvt.log \
	  || { echo "flat_timing: -fails FAILED: the failure does not name the cells without Liberty"; exit 1; }
	@echo "flat_timing: -fails: the design without the Liberty of SLVT cells fails"
	@$(PYTHON) scripts/cut_clock_gate.py $(FLAT_BANK_NETLIST) $(BUILD)/flat_timing/gate_cut.v
	@if $(call flat_session,$(FLAT_TOP_NETLIST),$(BUILD)/flat_timing/gate_cut.v,$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),SS,func,flat_timing,$(BUILD)/flat_timing/gate_cut.log); then \
	  echo "flat_timing: -fails FAILED: a clock gate tied low passed"; exit 1; fi
	@grep -E "^flat_timing: FAIL .*(registers|clock pins)" $(BUILD)/flat_timing/gate_cut.log
	@grep -Eq "^flat_timing: FAIL .*registers are reached by no clock" $(BUILD)/flat_timing/gate_cut.log \
	  || { echo "flat_timing: -fails FAILED: the failure does not name the registers cut from the clock"; exit 1; }
	@echo "flat_timing: -fails: a clock gate tied low fails"
	@$(PYTHON) scripts/cut_clock_gate.py --enables $(FLAT_BANK_NETLIST) $(BUILD)/flat_timing/gate_off.v
	@if $(call flat_session,$(FLAT_TOP_NETLIST),$(BUILD)/flat_timing/gate_off.v,$(FLAT_TOP_SPEF),$(FLAT_BANK_SPEF),SS,func,flat_timing,$(BUILD)/flat_timing/gate_off.log); then \
	  echo "flat_timing: -fails FAILED: a clock gate held off passed"; exit 1; fi
	@grep -Eq "^flat_timing: FAIL .*clock pins have no clock arrival" $(BUILD)/flat_timing/gate_off.log \
	  || { echo "flat_timing: -fails FAILED: the failure does not name the clock pins without an arrival"; exit 1; }
	@echo "flat_timing: -fails passed: the top's SPEF read at the banks, the SLVT Liberty left out, a clock gate tied low and one held off fail"

# Placed netlists and estimated SPEFs, which stand in for the final views until routing
PLACED_VIEWS := $(BUILD)/placed_views
placed_views = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_ODB=$(1)/3_place.odb VIEWS_LIBS="$(2)" VIEWS_RC=$(3) VIEWS_SPEF=$(PLACED_VIEWS)/$(4).spef \
  VIEWS_NETLIST=$(PLACED_VIEWS)/$(4).v $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/placed_views.tcl
.PHONY: placed-views
placed-views: | $(BUILD)
	@mkdir -p $(PLACED_VIEWS)
	@$(call placed_views,$(BANK_RESULTS),$(SLVT_LIBS) $(BANK_SYNTH_LIBS),$(PLATFORM_DIR)/setRC.tcl,slc_bank) \
	  > $(PLACED_VIEWS)/slc_bank.log 2>&1 || { tail -20 $(PLACED_VIEWS)/slc_bank.log; exit 1; }
	@$(call placed_views,$(TOP_RESULTS),$(SLVT_LIBS) $(CELL_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib,flow/scripts/rc_top.tcl,slc_top) \
	  > $(PLACED_VIEWS)/slc_top.log 2>&1 || { tail -20 $(PLACED_VIEWS)/slc_top.log; exit 1; }
	@grep -h "^placed views:" $(PLACED_VIEWS)/slc_bank.log $(PLACED_VIEWS)/slc_top.log

# Equivalence of each level's netlists with its RTL
# The synthesized netlist is compared at every port. The placed one holds scan_en at 0 and
# leaves out the scan outputs, which the stitched chains will drive. The top takes slc_bank
# as a box compared at its pins, since the partition is proved at its own level. Each -fails
# twin swaps two outputs in a copy of the netlist and passes only when the check finds them
# different. EQUIV_BANK_ODB and EQUIV_TOP_ODB name the last database of the flow.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BANK_ODB ?= $(BANK_RESULTS)/3_place.odb
EQUIV_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
BANK_CLOCKS := clk
TOP_CLOCKS := clk apb_pclk
SCAN_HOLD := scan_en=0
SCAN_OUTPUTS := scan_out
BANK_SWAP := wo_l0_rsp_valid eo_l0_cmd_valid
TOP_SWAP := up0_rd_valid axi_arvalid

# Placement and repair take SLVT buffers and inverters, so the netlists after synthesis need
# those libraries too.
SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
bank_equiv = $(EQUIV_CMD) --name $(1) --top slc_bank --sources "$(BANK_RTL)" --libs "$(SLVT_LIBS) $(BANK_SYNTH_LIBS)" \
  --stages $(BANK_DIR)/synth/stages --clocks "$(BANK_CLOCKS)" --out $(EQUIV_DIR)/$(1) --netlist $(2) $(3)
top_equiv = $(EQUIV_CMD) --name $(1) --top slc_top --sources "$(TOP_RTL)" --libs "$(SLVT_LIBS) $(TOP_SYNTH_LIBS)" --blackboxes slc_bank \
  --stages $(TOP_DIR)/synth/stages --clocks "$(TOP_CLOCKS)" --out $(EQUIV_DIR)/$(1) --netlist $(2) $(3)
scan_equiv = --constants "$(SCAN_HOLD)" --scan-outputs "$(SCAN_OUTPUTS)"
placed_netlist = mkdir -p $(EQUIV_DIR) && NETLIST_ODB=$(1) NETLIST_FILE=$(EQUIV_DIR)/$(2).v \
  $(OPENROAD_EXE) -exit -no_init -threads $(EQUIV_THREADS) scripts/placed_netlist.tcl > $(EQUIV_DIR)/$(2).log 2>&1 \
  || { tail -20 $(EQUIV_DIR)/$(2).log; exit 1; }; grep "^netlist:" $(EQUIV_DIR)/$(2).log

.PHONY: bank-equiv-synth bank-equiv-synth-fails top-equiv-synth top-equiv-synth-fails
bank-equiv-synth: | $(BUILD)
	@$(call bank_equiv,bank-synth,$(BANK_DIR)/synth/slc_bank.v)

bank-equiv-synth-fails: | $(BUILD)
	@$(call bank_equiv,bank-synth-fails,$(BANK_DIR)/synth/slc_bank.v,--swap "$(BANK_SWAP)")

top-equiv-synth: | $(BUILD)
	@$(call top_equiv,top-synth,$(TOP_DIR)/synth/slc_top.v)

top-equiv-synth-fails: | $(BUILD)
	@$(call top_equiv,top-synth-fails,$(TOP_DIR)/synth/slc_top.v,--swap "$(TOP_SWAP)")

.PHONY: bank-equiv-place bank-equiv-place-fails top-equiv-place top-equiv-place-fails
bank-equiv-place: | $(BUILD)
	@$(call placed_netlist,$(EQUIV_BANK_ODB),slc_bank_placed)
	@$(call bank_equiv,bank-place,$(EQUIV_DIR)/slc_bank_placed.v,$(scan_equiv))

bank-equiv-place-fails: | $(BUILD)
	@$(call placed_netlist,$(EQUIV_BANK_ODB),slc_bank_placed)
	@$(call bank_equiv,bank-place-fails,$(EQUIV_DIR)/slc_bank_placed.v,$(scan_equiv) --swap "$(BANK_SWAP)")

top-equiv-place: | $(BUILD)
	@$(call placed_netlist,$(EQUIV_TOP_ODB),slc_top_placed)
	@$(call top_equiv,top-place,$(EQUIV_DIR)/slc_top_placed.v,$(scan_equiv))

top-equiv-place-fails: | $(BUILD)
	@$(call placed_netlist,$(EQUIV_TOP_ODB),slc_top_placed)
	@$(call top_equiv,top-place-fails,$(EQUIV_DIR)/slc_top_placed.v,$(scan_equiv) --swap "$(TOP_SWAP)")

# Scan shift through every chain of both levels
# Each netlist is written from its level's placed database unless SCAN_BANK_NETLIST or
# SCAN_TOP_NETLIST names another, such as 6_final.v. The top links the partition's netlist.
# The -fails twin cuts two chains of each level in copies and passes only when both fail.
SCAN_SIM_DIR := $(BUILD)/scan_sim
ifndef SCAN_BANK_NETLIST
SCAN_BANK_NETLIST := $(SCAN_SIM_DIR)/slc_bank_placed.v
SCAN_BANK_ODB := $(BANK_RESULTS)/3_place.odb
endif
ifndef SCAN_TOP_NETLIST
SCAN_TOP_NETLIST := $(SCAN_SIM_DIR)/slc_top_placed.v
SCAN_TOP_ODB := $(TOP_RESULTS)/3_place.odb
endif
scan_sim = $(PYTHON) scripts/scan_sim.py --simulator $(NETLIST_SIM_RUN) --threads $(CHECK_THREADS) \
  --kit $(PLATFORM_DIR)/verilog
scan_netlist = mkdir -p $(SCAN_SIM_DIR) && NETLIST_ODB=$(1) NETLIST_FILE=$(2) \
  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/placed_netlist.tcl > $(2:.v=.log) 2>&1 \
  || { tail -20 $(2:.v=.log); exit 1; }; grep "^netlist:" $(2:.v=.log)

.PHONY: scan-sim scan-sim-fails
scan-sim: | $(BUILD)
	@$(if $(SCAN_BANK_ODB),$(call scan_netlist,$(SCAN_BANK_ODB),$(SCAN_BANK_NETLIST)))
	@$(if $(SCAN_TOP_ODB),$(call scan_netlist,$(SCAN_TOP_ODB),$(SCAN_TOP_NETLIST)))
	@status=0; \
	$(scan_sim) --top slc_bank --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_SIM_DIR)/slc_bank || status=1; \
	$(scan_sim) --top slc_top --netlist $(SCAN_TOP_NETLIST) --bank-netlist $(SCAN_BANK_NETLIST) \
	  --out $(SCAN_SIM_DIR)/slc_top || status=1; \
	exit $$status

scan-sim-fails: | $(BUILD)
	@$(if $(SCAN_BANK_ODB),$(call scan_netlist,$(SCAN_BANK_ODB),$(SCAN_BANK_NETLIST)))
	@$(if $(SCAN_TOP_ODB),$(call scan_netlist,$(SCAN_TOP_ODB),$(SCAN_TOP_NETLIST)))
	@status=0; \
	$(scan_sim) --fails --top slc_bank --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_SIM_DIR)/slc_bank_fails || status=1; \
	$(scan_sim) --fails --top slc_top --netlist $(SCAN_TOP_NETLIST) --bank-netlist $(SCAN_BANK_NETLIST) \
	  --out $(SCAN_SIM_DIR)/slc_top_fails || status=1; \
	exit $$status

# Whole sign-off runs, one level at a time
# The top's run adds a swap file of SIGNOFF_TOP_SWAP_GB for its length and removes it after.
SIGNOFF_JOBS ?= 8
SIGNOFF_TOP_SWAP_GB ?= 48
.PHONY: signoff-bank signoff-top
signoff-bank:
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_SWAP_GB=0 bash scripts/signoff_level.sh slc_bank

signoff-top:
	@SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_SWAP_GB=$(SIGNOFF_TOP_SWAP_GB) bash scripts/signoff_level.sh slc_top

# Hand-off of the cluster to the SoC
# The router writes the top's abstract and one Liberty view a corner from the final database,
# each corner in a session of its own with the partition's view of that corner, and extracts
# the wires of any corner that the flow did not time. The views are timed with the functional
# SDC without its set_driving_cell lines, as the partition's are. scripts/handoff.py then
# collects every view into build/handoff, traces the scan chains, reads the supplies and the
# clock report, and writes MANIFEST.json. It fails on a missing, empty or foreign view.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_views
HANDOFF_CORNERS := SS TT FF
handoff_bank_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
handoff_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/fakeregfile_128x64.lib $(BANK_ABSTRACT)/slc_bank_$(call handoff_bank_corner,$(1)).lib
handoff_spef = $(firstword $(wildcard $(TOP_RESULTS)/6_final.$(subst F,f,$(subst T,t,$(subst S,s,$(1)))).spef) \
  $(HANDOFF_WORK)/slc_top_$(1).spef)
handoff_session = HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_WORK) HANDOFF_LIBS="$(call handoff_libs,$(1))" \
  HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_WORK)/slc_top.views.sdc HANDOFF_RC=flow/scripts/rc_top.tcl \
  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
  HANDOFF_LEF=$(if $(filter SS,$(1)),$(HANDOFF_WORK)/slc_top.lef) \
  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1).log 2>&1
handoff_collect = $(PYTHON) scripts/handoff.py --top-results $(TOP_RESULTS) --bank-results $(BANK_RESULTS) \
  --bank-views $(BANK_ABSTRACT) --work $(HANDOFF_WORK) --constraints constraints --signoff $(BUILD)/signoff \
  --clock-report $(BUILD)/clock_report --out $(HANDOFF_DIR)

.PHONY: handoff handoff-fails
handoff: | $(BUILD)
	@rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK)
	@grep -v "^set_driving_cell" $(TOP_SDC) > $(HANDOFF_WORK)/slc_top.views.sdc
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),echo "handoff: views of slc_top at $(corner), log $(HANDOFF_WORK)/$(corner).log"; \
	  $(call handoff_session,$(corner)) || { tail -20 $(HANDOFF_WORK)/$(corner).log; status=1; }; \
	  grep -E "^handoff views:" $(HANDOFF_WORK)/$(corner).log;) \
	$(handoff_collect) || status=1; exit $$status

handoff-fails: | $(BUILD)
	@$(handoff_collect) --fails

# Hit latency and read rate on the routed netlists
# The workload runs on the top's final netlist with the partition's under all four copies, the
# kit's cell models and the macro models of rtl/macros, in the netlist simulation hook unless
# ROUTED_LATENCY_SIM=verilator. ROUTED_LATENCY_LOG judges the log of an earlier run.
ROUTED_LATENCY_SIM ?= $(NETLIST_SIM_RUN)
.PHONY: routed-latency routed-latency-fails
routed-latency: | $(BUILD)
	@$(PYTHON) scripts/routed_latency.py --top-netlist $(TOP_RESULTS)/6_final.v --bank-netlist $(BANK_RESULTS)/6_final.v \
	  --kit $(PLATFORM_DIR)/verilog --out $(BUILD)/routed_latency --threads $(CHECK_THREADS) \
	  --simulator "$(ROUTED_LATENCY_SIM)" $(if $(ROUTED_LATENCY_LOG),--log $(ROUTED_LATENCY_LOG))

routed-latency-fails: | $(BUILD)
	@$(PYTHON) scripts/routed_latency.py --self-test --top-netlist $(TOP_RESULTS)/6_final.v \
	  --bank-netlist $(BANK_RESULTS)/6_final.v --kit $(PLATFORM_DIR)/verilog

# Checks that CI runs; the model, testbench and signoff folders add theirs to CI_TARGETS
CI_TARGETS += check-floorplan-fails check-vt-fails
CI_TARGETS += check-scan-fails check-routed-fails check-names-fails check-gds-merge-fails
-include model/model.mk tb/tb.mk signoff/signoff.mk
# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi model

ci: $(CI_TARGETS)
	bash scripts/ci.sh

.PHONY: clean-bank clean-top
clean-bank:
	rm -rf $(BANK_DIR)/results $(BANK_DIR)/logs $(BANK_DIR)/objects $(BANK_DIR)/reports $(BANK_DIR)/stamps
clean-top:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/objects $(TOP_DIR)/reports $(TOP_DIR)/stamps
