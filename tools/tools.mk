# Tool set

# Executables
GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= $(shell command -v poppy)
EQCHECK ?= $(shell command -v eqcheck)

# Place and route
# The stock flow runs unchanged on the router, which takes OpenROAD's command line and Tcl.
export OPENROAD_EXE := $(LAYPNR)

# Layer range of single nets, for the clock spine
export NET_LAYERS_TCL := $(abspath $(TOOLS_DIR)/net_layers.tcl)

# Synthesis
# The script reads its settings from the environment that the Makefile sets per level.
SYNTH_SCRIPT_FILE := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT_FILE)
SYNTH_TOOL_INPUTS := $(SYNTH_SCRIPT_FILE) $(TOOLS_DIR)/tools.mk

# Simulation
# The hook takes a file list, a top and plusargs, and runs in four states from X.
export POPPY
SIM_RUN := $(TOOLS_DIR)/sim_run.sh
SIM_TOOL_INPUTS := $(SIM_RUN) $(TOOLS_DIR)/tools.mk

# Netlist simulation
# The hook takes a file list, a top and a thread count, and runs the cells without their
# specify blocks.
NETLIST_SIM_RUN := $(TOOLS_DIR)/netlist_sim_run.sh

# Versions for run records
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# Equivalence
include $(TOOLS_DIR)/equiv.mk
