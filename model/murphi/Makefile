# Caracara-SLC protocol models

BUILD ?= $(abspath ../../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
CC ?= cc
CFLAGS := -O2 -mcx16 -std=gnu11

RUMUR := rumur --threads $(THREADS) --deadlock-detection off --colour off

# Configurations of the message model, as edits of its constants. The full
# spill line needs a third line, so the other two drop that case.
NO_FULL_SPILL := /room made in a full spill line/d
MESSAGES_BASE := $(NO_FULL_SPILL)
MESSAGES_AGENTS3 := s/^  AGENT_COUNT: 2;/  AGENT_COUNT: 3;/; s/^  REQUEST_BUDGET: 3;/  REQUEST_BUDGET: 2;/; $(NO_FULL_SPILL)
MESSAGES_LINES3 := s/^  LINE_COUNT: 2;/  LINE_COUNT: 3;/; s/^  REQUEST_BUDGET: 3;/  REQUEST_BUDGET: 2;/

RUNS := slc_messages slc_messages_agents3 slc_messages_lines3 slc_pipeline

.PHONY: model $(addprefix run-,$(RUNS)) clean

model: $(addprefix run-,$(RUNS))
	@echo "model: all models pass"

# Generate and compile one verifier (name, source, sed edits)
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
	elif grep -q 'not hit' $(BUILD)/$(1).log; then \
	  grep 'not hit' $(BUILD)/$(1).log | sed 's/^[[:space:]]*/model:   /'; \
	  echo "model: $(1) FAIL, a case was never reached, $$states"; exit 1; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  grep 'cover "' $(BUILD)/$(1).log | sed 's/^[[:space:]]*/model:   /'; \
	  echo "model: $(1) PASS, $$states"; \
	else \
	  grep -E -m1 'Assertion failed|invariant .* failed|liveness property|read of undefined' $(BUILD)/$(1).log \
	    | sed 's/^[[:space:]]*/model:   /'; \
	  echo "model: $(1) FAIL, $$states, trace in $(BUILD)/$(1).log"; exit 1; \
	fi
endef

run-slc_messages:
	$(call build,slc_messages,slc_messages.m,$(MESSAGES_BASE))
	$(call check,slc_messages)

run-slc_messages_agents3:
	$(call build,slc_messages_agents3,slc_messages.m,$(MESSAGES_AGENTS3))
	$(call check,slc_messages_agents3)

run-slc_messages_lines3:
	$(call build,slc_messages_lines3,slc_messages.m,$(MESSAGES_LINES3))
	$(call check,slc_messages_lines3)

run-slc_pipeline:
	$(call build,slc_pipeline,slc_pipeline.m,)
	$(call check,slc_pipeline)

# Seeded faults. Each one switches a rule off in the base configuration, and
# its target is expected to fail with the trace in the log.
FAULTS := ignore-pending early-free late-join write-order miss-past-victim \
          no-inflight short-inflight no-bypass no-forward drain-under-lookup early-credit

.PHONY: $(addprefix fault-,$(FAULTS))

define fault
	$(call build,$(1)_$(2),$(1).m,s/^  $(2): false;/  $(2): true;/; $(3))
	@grep -q '^  $(2): true;' $(BUILD)/$(1)_$(2).m || { echo "model: no switch $(2)"; exit 1; }
	$(call check,$(1)_$(2))
endef

fault-ignore-pending: ; $(call fault,slc_messages,FAULT_IGNORE_PENDING,$(MESSAGES_BASE))
fault-early-free: ; $(call fault,slc_messages,FAULT_EARLY_FREE,$(MESSAGES_BASE))
fault-late-join: ; $(call fault,slc_messages,FAULT_LATE_JOIN,$(MESSAGES_BASE))
fault-write-order: ; $(call fault,slc_messages,FAULT_WRITE_ORDER,$(MESSAGES_BASE))
fault-miss-past-victim: ; $(call fault,slc_messages,FAULT_MISS_PAST_VICTIM,$(MESSAGES_BASE))
fault-no-inflight: ; $(call fault,slc_pipeline,FAULT_NO_INFLIGHT,)
fault-short-inflight: ; $(call fault,slc_pipeline,FAULT_SHORT_INFLIGHT,)
fault-no-bypass: ; $(call fault,slc_pipeline,FAULT_NO_BYPASS,)
fault-no-forward: ; $(call fault,slc_pipeline,FAULT_NO_FORWARD,)
fault-drain-under-lookup: ; $(call fault,slc_pipeline,FAULT_DRAIN_UNDER_LOOKUP,)
fault-early-credit: ; $(call fault,slc_pipeline,FAULT_EARLY_CREDIT,)

clean:
	rm -rf $(BUILD)
