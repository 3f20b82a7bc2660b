# Caracara-SLC protocol models

MODELS := slc_messages slc_pipeline
BUILD ?= $(abspath ../../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
CC ?= cc
CFLAGS := -O2 -mcx16 -std=gnu11

RUMUR := rumur --threads $(THREADS) --deadlock-detection off --colour off

.PHONY: model $(addprefix run-,$(MODELS)) clean

model: $(addprefix run-,$(MODELS))

# Build one model, or one copy of it with a seeded fault
# (verifier name, source, sed expression that switches the fault on)
define build
	@mkdir -p $(BUILD)
	@echo "model: generating $(1)"
	@sed -e '$(3)' $(2) > $(BUILD)/$(1).m
	@$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@echo "model: compiling $(1)"
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# Run a verifier under the time limit and print its verdict and state count
define check
	@echo "model: checking $(1), at most $(TIME_LIMIT) s on $(THREADS) threads"
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) TIMEOUT after $(TIME_LIMIT) s"; exit 1; \
	elif grep -q 'hit 0 times' $(BUILD)/$(1).log; then \
	  grep 'hit 0 times' $(BUILD)/$(1).log; \
	  echo "model: $(1) FAIL, a case was never reached, $$states"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  grep 'cover "' $(BUILD)/$(1).log | sed 's/^[[:space:]]*/model:   /'; \
	  echo "model: $(1) PASS, $$states"; \
	else \
	  grep -A2 'error trace for the error' $(BUILD)/$(1).log | grep -v '^[[:space:]]*$$' | tail -1; \
	  echo "model: $(1) FAIL, $$states, trace in $(BUILD)/$(1).log"; exit 1; \
	fi
endef

run-slc_messages:
	$(call build,slc_messages,slc_messages.m,)
	$(call check,slc_messages)

run-slc_pipeline:
	$(call build,slc_pipeline,slc_pipeline.m,)
	$(call check,slc_pipeline)

# Seeded faults. Each target must fail, and the trace shows the case.
FAULTS := ignore-pending early-free late-join write-order \
          no-inflight short-inflight no-bypass no-forward drain-under-lookup early-credit

fault-ignore-pending: ; $(call fault,slc_messages,FAULT_IGNORE_PENDING)
fault-early-free: ; $(call fault,slc_messages,FAULT_EARLY_FREE)
fault-late-join: ; $(call fault,slc_messages,FAULT_LATE_JOIN)
fault-write-order: ; $(call fault,slc_messages,FAULT_WRITE_ORDER)
fault-no-inflight: ; $(call fault,slc_pipeline,FAULT_NO_INFLIGHT)
fault-short-inflight: ; $(call fault,slc_pipeline,FAULT_SHORT_INFLIGHT)
fault-no-bypass: ; $(call fault,slc_pipeline,FAULT_NO_BYPASS)
fault-no-forward: ; $(call fault,slc_pipeline,FAULT_NO_FORWARD)
fault-drain-under-lookup: ; $(call fault,slc_pipeline,FAULT_DRAIN_UNDER_LOOKUP)
fault-early-credit: ; $(call fault,slc_pipeline,FAULT_EARLY_CREDIT)

define fault
	$(call build,$(1)_$(2),$(1).m,s/^  $(2): false;/  $(2): true;/)
	@grep -q '^  $(2): true;' $(BUILD)/$(1)_$(2).m || { echo "model: no switch $(2)"; exit 1; }
	$(call check,$(1)_$(2))
endef

.PHONY: $(addprefix fault-,$(FAULTS))

clean:
	rm -rf $(BUILD)
