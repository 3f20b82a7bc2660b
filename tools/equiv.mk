# Equivalence checking

# Run one check
# The wrapper writes the reference and the job, runs eqcheck in a resolved folder and
# passes only on exit 0. Threads and the wall budget are pinned so that runs repeat.
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_MEMORY ?= 9
EQUIV_SCRIPT := $(TOOLS_DIR)/equiv.py
EQUIV_CMD = $(PYTHON) $(EQUIV_SCRIPT) --checker $(EQCHECK) --synthesis $(GATESYN) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY)
EQUIV_TOOL_INPUTS := $(EQUIV_SCRIPT) $(TOOLS_DIR)/equiv_job.yaml $(TOOLS_DIR)/equiv.mk
