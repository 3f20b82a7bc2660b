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
BANK_ABSTRACT := $(CURDIR)/$(BANK_RESULTS)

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
  SYNTH_THREADS=8 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(2) SYNTH_SOURCES="$(3)" \
  SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" SYNTH_BLACKBOXES="$(6)"

BANK_SYNTH_LIBS := $(CELL_LIBS) $(foreach m,$(BANK_MACROS),$(LIB_DIR)/$(m).lib)
BANK_SYNTH_LEFS := $(CELL_LEFS) $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
# Placement also uses SLVT buffers and inverters (flow/slc_bank/config.mk).
BANK_PLACE_LEFS := $(BANK_SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_SYNTH_LIBS := $(CELL_LIBS) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(BANK_RESULTS)/slc_bank_typ.lib
TOP_SYNTH_LEFS := $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BANK_RESULTS)/slc_bank.lef

.PHONY: bank-synth do-bank-synth top-synth do-top-synth
bank-synth: | $(BUILD)
	@$(STAGE) --name bank-synth --stamp $(BANK_DIR)/stamps/synth.json \
	  --inputs $(BANK_RTL) $(BANK_SDC) $(SYNTH_TOOL_INPUTS) $(BANK_SYNTH_LIBS) flow/slc_bank/config.mk \
	  --values "$(SYNTH_DONT_USE)" --outputs $(BANK_RESULTS)/1_synth.odb -- $(MAKE) --no-print-directory do-bank-synth

do-bank-synth:
	@mkdir -p $(BANK_DIR)
	@$(call synth_env,slc_bank,$(BANK_SDC),$(BANK_RTL),$(BANK_SYNTH_LIBS),$(BANK_SYNTH_LEFS),) \
	  $(SYNTH_CMD) > $(BANK_DIR)/synth.log 2>&1 || { tail -30 $(BANK_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^area" $(BANK_DIR)/synth.log
	@$(call orfs,slc_bank) do-yosys do-1_synth > $(BANK_DIR)/synth_odb.log 2>&1 || { tail -30 $(BANK_DIR)/synth_odb.log; exit 1; }

top-synth: bank-abstract | $(BUILD)
	@$(STAGE) --name top-synth --stamp $(TOP_DIR)/stamps/synth.json \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(SYNTH_TOOL_INPUTS) $(TOP_SYNTH_LIBS) flow/slc_top/config.mk \
	  --values "$(SYNTH_DONT_USE)" --outputs $(TOP_RESULTS)/1_synth.odb -- $(MAKE) --no-print-directory do-top-synth

do-top-synth:
	@mkdir -p $(TOP_DIR)
	@$(call synth_env,slc_top,$(TOP_SDC),$(TOP_RTL),$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),slc_bank) \
	  $(SYNTH_CMD) > $(TOP_DIR)/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^cells|^area" $(TOP_DIR)/synth.log
	@$(call orfs,slc_top) do-yosys do-1_synth > $(TOP_DIR)/synth_odb.log 2>&1 || { tail -30 $(TOP_DIR)/synth_odb.log; exit 1; }

# Floorplan: outline, macros, taps, grid, pins and the scan flop swap
.PHONY: bank-floorplan do-bank-floorplan top-floorplan do-top-floorplan
bank-floorplan: bank-synth
	@$(STAGE) --name bank-floorplan --stamp $(BANK_DIR)/stamps/floorplan.json \
	  --inputs $(BANK_RESULTS)/1_synth.odb $(BANK_SDC) flow/floorplan $(BANK_FLOW_INPUTS) \
	  $(FLOORPLAN_SCRIPTS) flow/scripts/pdn_bank.tcl \
	  --outputs $(BANK_RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory do-bank-floorplan

do-bank-floorplan:
	@$(PYTHON) flow/floorplan/bank.py $(BANK_DIR)/floorplan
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
	  --inputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_FLOW_INPUTS) $(PLACE_SCRIPTS) flow/scripts/rc_top.tcl \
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
	@$(call picture,$(TOP_SYNTH_LEFS),$(TOP_RESULTS)/3_place.def,$(TOP_DIR)/reports/slc_top_place.png,2400) \
	  > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	@$(call picture,$(TOP_SYNTH_LEFS),$(TOP_RESULTS)/3_place.def,$(TOP_DIR)/reports/slc_top_place_west.png,800,0 0 120 $(DIE_HEIGHT)) \
	  >> $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-check:
	@$(PYTHON) scripts/check_floorplan.py --level slc_top --def $(TOP_RESULTS)/3_place.def \
	  --lef $(TOP_SYNTH_LEFS) --config flow/slc_top/config.mk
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

# Partition abstract for the top, from the placed database
.PHONY: bank-abstract do-bank-abstract
bank-abstract: bank-place
	@$(STAGE) --name bank-abstract --stamp $(BANK_DIR)/stamps/abstract.json \
	  --inputs $(BANK_RESULTS)/3_place.odb $(BANK_SDC) \
	  --outputs $(BANK_RESULTS)/slc_bank.lef $(BANK_RESULTS)/slc_bank_typ.lib -- $(MAKE) --no-print-directory do-bank-abstract

do-bank-abstract:
	@$(call orfs,slc_bank) do-generate_abstract ABSTRACT_SOURCE=3_place > $(BANK_DIR)/abstract.log 2>&1 \
	  || { tail -30 $(BANK_DIR)/abstract.log; exit 1; }

# Floorplan and SLVT checks on bad inputs
.PHONY: check-floorplan-fails check-vt-fails
check-floorplan-fails:
	@$(PYTHON) scripts/check_floorplan.py --self-test

check-vt-fails:
	@$(PYTHON) scripts/check_vt_share.py --self-test

# Checks that CI runs; the model, testbench and signoff folders add theirs to CI_TARGETS
CI_TARGETS += check-floorplan-fails check-vt-fails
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
