# Project checks on built netlists

.PHONY: scan-shift-resolver scan-shift-top four-state four-state-synth

BUILD_ROOT ?= build
CHECK_WORK = $(BUILD_ROOT)/checks
RESOLVER_FINAL = $(BUILD_ROOT)/mrr_resolver/final.odb
RESOLVER_CHAINS = $(BUILD_ROOT)/mrr_resolver/scan_chains.txt
TOP_FINAL = $(BUILD_ROOT)/mrr_top/final.odb
TOP_CHAINS = $(BUILD_ROOT)/mrr_top/scan_chains.txt

# Scan shift through every chain
scan-shift-resolver: $(RESOLVER_FINAL) $(RESOLVER_CHAINS)
	python3 scripts/scan_shift.py $(RESOLVER_FINAL) $(RESOLVER_CHAINS) --work $(CHECK_WORK)/scan_shift_resolver

scan-shift-top: $(TOP_FINAL) $(TOP_CHAINS) $(RESOLVER_FINAL) $(RESOLVER_CHAINS)
	python3 scripts/scan_shift.py $(TOP_FINAL) $(TOP_CHAINS) --partition $(RESOLVER_FINAL) $(RESOLVER_CHAINS) \
	  --work $(CHECK_WORK)/scan_shift_top

# No unknown control output after reset
four-state: $(TOP_FINAL) $(RESOLVER_FINAL)
	python3 scripts/four_state.py $(TOP_FINAL) $(RESOLVER_FINAL) --work $(CHECK_WORK)/four_state

four-state-synth: $(BUILD_ROOT)/mrr_top/synth.v $(BUILD_ROOT)/mrr_resolver/synth.v
	python3 scripts/four_state.py $^ --work $(CHECK_WORK)/four_state_synth
